import os
import shlex
import signal
import subprocess
import time
from pathlib import Path

LOG_LIMIT = 200 * 1024 * 1024


# the simulator writes straight into its log, which is watched, so a run that stalls or floods its output is stopped
def simulate(template, top, files, log, timeout):
    command = shlex.split(template.replace("{top}", top).replace("{files}", str(files)))
    log = Path(log)
    try:
        with log.open("w") as stream:
            process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, start_new_session=True)
            start = time.monotonic()
            while process.poll() is None:
                if time.monotonic() - start > timeout:
                    stop(process)
                    return f"a time-out after {timeout} s"
                if log.stat().st_size > LOG_LIMIT:
                    stop(process)
                    return f"a log over {LOG_LIMIT // (1024 * 1024)} MB"
                time.sleep(0.2)
    except OSError as error:
        return f"cannot start: {error}"
    return process.returncode


def stop(process):
    try:
        os.killpg(process.pid, signal.SIGKILL)
    except ProcessLookupError:
        pass
    process.wait()


def read_log(log):
    with Path(log).open(errors="replace") as stream:
        return stream.read(LOG_LIMIT)

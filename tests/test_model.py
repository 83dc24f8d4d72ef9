import json
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import fcam_model as fm  # noqa: E402

CASES = ROOT / "tests" / "cases" / "model"


def number(value):
    if isinstance(value, str):
        return int(value, 0)
    return int(value)


def load(kind):
    found = []
    for path in sorted(CASES.glob("*.json")):
        case = json.loads(path.read_text())
        if case["kind"] == kind:
            found.append(pytest.param(case, id=path.stem))
    if not found:
        raise FileNotFoundError("no %s cases in %s" % (kind, CASES))
    return found


def make_write(fields):
    return fm.Write(op=number(fields["op"]), tile=number(fields["tile"]), addr=number(fields["addr"]),
                    table=number(fields.get("table", 0)), key=number(fields.get("key", 0)),
                    mask=number(fields.get("mask", 0)), data=number(fields.get("data", 0)))


def check_result(result, expect, label):
    assert result.valid == 1, label
    for field in ("hit", "index", "data"):
        if field in expect:
            assert getattr(result, field) == number(expect[field]), "%s %s" % (label, field)


def apply_step(engine, step, label, busy_tiles=0):
    if "apb_write" in step:
        access = step["apb_write"]
        error = engine.apb_write(number(access["addr"]), number(access["data"]), busy_tiles)
        if "expect_error" in step:
            assert error == step["expect_error"], label
    elif "apb_read" in step:
        data, error = engine.apb_read(number(step["apb_read"]["addr"]))
        assert error == step.get("expect_error", 0), label
        assert data == number(step["expect"]), label
    elif "write" in step:
        applied = engine.write(make_write(step["write"]))
        if "expect_applied" in step:
            assert applied == bool(step["expect_applied"]), label
    elif "search" in step:
        result = engine.search(number(step["search"]["table"]), number(step["search"]["key"]))
        check_result(result, step["expect"], label)
    else:
        raise ValueError("unknown step %s" % label)


@pytest.mark.parametrize("case", load("hashes"))
def test_hashes(case):
    for item in case["cases"]:
        key = number(item["key"])
        table = number(item["table"])
        assert fm.hash0(key, table) == number(item["h0"]), item
        assert fm.hash1(key, table) == number(item["h1"]), item


@pytest.mark.parametrize("case", load("transactions"))
def test_transactions(case):
    engine = fm.Engine(case["tiles"], case.get("read_first", False))
    for position, step in enumerate(case["steps"]):
        apply_step(engine, step, "step %d" % position)


def run_cycles(case):
    engine = fm.Engine(case["tiles"], case.get("read_first", False))
    for position, step in enumerate(case["setup"]):
        apply_step(engine, step, "setup %d" % position)
    frontend = fm.Frontend(engine, case.get("alternate_ports", False))
    if "reset_fall_edge" in case:
        frontend.assert_core_reset(case["reset_fall_edge"])

    by_edge = {}
    for item in case["edges"]:
        by_edge.setdefault(item["edge"], []).append(item)

    accepted = {}
    for edge in range(case["run_to"] + 1):
        items = by_edge.get(edge, [])
        searches = {}
        write = None
        releases = []
        for item in items:
            for offer in item.get("search", []):
                searches[offer["port"]] = (offer["name"], number(offer["table"]), number(offer["key"]))
            if "write" in item:
                write = (item["write"]["name"], make_write(item["write"]))
            releases.extend(item.get("release", []))
            if item.get("release_reset"):
                frontend.release_core_reset()
        accepted.update(frontend.step(searches, write, tuple(releases)))
        for item in items:
            label = "edge %d" % edge
            if "readback_start" in item:
                frontend.start_readback(item["readback_start"])
            if item.get("readback_end"):
                frontend.end_readback()
            if "apb_write" in item:
                access = item["apb_write"]
                error = frontend.apb_write(number(access["addr"]), number(access["data"]))
                if "expect_error" in item:
                    assert error == item["expect_error"], label
            elif "apb_read" in item:
                data, error = frontend.apb_read(number(item["apb_read"]["addr"]))
                assert error == item.get("expect_error", 0), label
                assert data == number(item["expect"]), label
    return frontend, accepted


@pytest.mark.parametrize("case", load("cycles"))
def test_cycles(case):
    frontend, accepted = run_cycles(case)
    delivered = {}
    for delivery in frontend.delivered:
        assert delivery.name not in delivered, "result delivered twice: %s" % delivery.name
        delivered[delivery.name] = delivery

    for name, taken in accepted.items():
        if taken and name in frontend.log and "result_edge" in frontend.log[name]:
            lost = "lost" in frontend.log[name]
            assert lost != (name in delivered), "search %s neither delivered once nor lost" % name

    for name, expect in case["expect"].items():
        if expect.get("accepted") is False:
            assert accepted.get(name) is False, name
            continue
        assert accepted.get(name), "%s not accepted" % name
        record = frontend.log[name]
        for field in ("accept", "issue", "result_edge"):
            if field in expect:
                assert record.get(field) == expect[field], "%s %s" % (name, field)
        if expect.get("lost"):
            assert name not in delivered, name
            continue
        if {"hit", "index", "data"} & set(expect):
            assert name in delivered, "%s has no result" % name
            assert delivered[name].edge == record["result_edge"]
            check_result(delivered[name].result, expect, name)

    per_edge = {}
    for delivery in frontend.delivered:
        per_edge[delivery.edge] = per_edge.get(delivery.edge, 0) + 1
    for edge, count in case.get("results_per_edge", {}).items():
        assert per_edge.get(int(edge), 0) == count, "results at edge %s" % edge


def test_latency_constants():
    assert fm.LATENCY == 1 + fm.ISSUE_TO_RESULT
    assert fm.ISSUE_TO_RESULT == 2 + fm.TILE_LATENCY + 3


def test_bad_case_fails():
    engine = fm.Engine()
    with pytest.raises(AssertionError):
        apply_step(engine, {"search": {"table": 0, "key": 0}, "expect": {"hit": 1}}, "bad case")

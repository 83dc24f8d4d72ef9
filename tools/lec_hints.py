#!/usr/bin/env python3
"""B1's register map for eqcheck, with the instance names that the metal-only ECO kept.

The B1 netlist is the routed A0 netlist, so a register whose cell kind differs between the A0 and B1
syntheses keeps its A0 name, and eqcheck drops the whole ladder when a kept register is missing. Such
lines take the A0 instance; a register new in B1 sits in a spare flop and is left to the search. The
map is a hint only, which eqcheck does not believe.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*[A-Za-z_][A-Za-z0-9_$]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(")


def read_map(path):
    """Register lines of a ladder.txt: source -> fields, and every line in order."""
    registers = {}
    lines = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            lines.append(text)
            if not text or text.startswith("#") or text.startswith("stage\t"):
                continue
            fields = text.split("\t")
            if len(fields) != 6 or fields[1] not in ("kept", "removed"):
                raise ValueError(f"{path}:{number}: unparsed line: {text!r}")
            registers[fields[0]] = fields
    if not registers:
        raise ValueError(f"{path}: no register lines")
    return registers, lines


def read_instances(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match:
                name = match.group(1)
                names.add(name[1:] if name.startswith("\\") else name)
    if not names:
        raise ValueError(f"{path}: no instances")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ladder", required=True, help="B1 ladder.txt, rewritten in place")
    parser.add_argument("--base", required=True, help="A0 ladder.txt")
    parser.add_argument("--netlist", required=True, help="the B1 layout's netlist")
    args = parser.parse_args()

    try:
        registers, lines = read_map(args.ladder)
        base, _ = read_map(args.base)
        instances = read_instances(args.netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    renamed = []
    new = []
    missing = []
    for source, fields in registers.items():
        if fields[1] != "kept" or fields[2] in instances:
            continue
        old = base.get(source)
        if old is None:
            new.append(source)
        elif old[1] == "kept" and old[2] in instances:
            renamed.append((source, fields[2], old[2]))
            fields[2] = old[2]
        else:
            missing.append(source)

    if missing:
        print(f"FAIL {len(missing)} kept registers of both maps have no instance in the netlist: "
              + ", ".join(sorted(missing)[:8]), file=sys.stderr)
        return 1

    with open(args.ladder, "w") as handle:
        for text in lines:
            fields = text.split("\t")
            if len(fields) == 6 and fields[0] in registers:
                text = "\t".join(registers[fields[0]])
            handle.write(text + "\n")

    for source, was, now in renamed:
        print(f"renamed {source}: {was} -> {now}")
    for source in new:
        print(f"new in B1, left to the search: {source}")
    print(f"PASS {len(registers)} registers, {len(renamed)} renamed, {len(new)} new")
    return 0


if __name__ == "__main__":
    sys.exit(main())

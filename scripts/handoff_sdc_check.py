#!/usr/bin/env python3
# Hand-off constraints against sign-off

import argparse
import collections
import pathlib
import re
import sys

REFERENCE = re.compile(r" -reference_pin \[get_pins \{([^}]*)\}\]")


def lines_of(path):
    return path.read_text().splitlines()


def references(lines):
    found = collections.Counter()
    for line in lines:
        for pin in REFERENCE.findall(line):
            found[pin] += 1
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--sdc", required=True, type=pathlib.Path, help="hand-off constraints written in ns")
parser.add_argument("--signoff", required=True, type=pathlib.Path, help="sign-off timing folder of the mode")
parser.add_argument("--report", required=True, type=pathlib.Path)
args = parser.parse_args()

args.report.parent.mkdir(parents=True, exist_ok=True)
report = args.report.open("w")


def note(line):
    print(line)
    report.write(line + "\n")


def fail(message):
    note(f"FAIL constraints: {message}")
    report.close()
    sys.exit(1)


if not args.sdc.is_file() or args.sdc.stat().st_size == 0:
    fail(f"{args.sdc} is missing or empty")
ours = lines_of(args.sdc)
masked = [REFERENCE.sub(" -reference_pin REF", line) for line in ours]
if not references(ours):
    fail(f"{args.sdc.name} holds no reference pin, so the port budgets count from the clock edge alone")

# Compare with each corner, reference registers aside
for corner in ("SS", "TT", "FF"):
    effective = args.signoff / corner / "effective.sdc"
    if not effective.is_file():
        fail(f"sign-off wrote no {effective}")
    theirs = lines_of(effective)
    theirs_masked = [REFERENCE.sub(" -reference_pin REF", line) for line in theirs]
    if len(theirs_masked) != len(masked):
        fail(f"{args.sdc.name} has {len(masked)} lines and sign-off's {corner} constraints {len(theirs_masked)}")
    for number, (mine, other) in enumerate(zip(masked, theirs_masked), 1):
        if mine != other:
            fail(f"line {number} differs from sign-off's {corner}: '{mine}' against '{other}'")
    note(f"handoff_sdc_check: {args.sdc.name} matches {effective} on all {len(masked)} lines but the reference pins")
    mine_pins = references(ours)
    their_pins = references(theirs)
    for pin in sorted(set(mine_pins) | set(their_pins)):
        if mine_pins[pin] != their_pins[pin]:
            note(f"  reference {pin}: {mine_pins[pin]} budgets here, {their_pins[pin]} at {corner}")
note(f"reference registers: {', '.join(sorted(references(ours)))}")
report.close()

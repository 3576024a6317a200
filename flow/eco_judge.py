"""Compares an ECO round's sign-off figures after the round with those before it, in both modes, and fails
when any came out worse: a setup or hold miss that grew or appeared at any corner, or more slew or load
violations. Given the figures before a round alone, it says whether the round has anything to repair."""

import argparse
import re
import sys

SLACK = re.compile(r"^(?P<mode>func|shift) (?P<corner>\w+) setup (?P<setup>\S+) hold (?P<hold>\S+)$")
COUNTS = re.compile(r"^(?P<mode>func|shift) (?P<corner>\w+) slew (?P<slew>\d+) capacitance (?P<load>\d+)$")
CORNERS = ("slow", "typ", "fast")


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            found = SLACK.match(line) or COUNTS.match(line)
            if not found:
                sys.exit(f"{path}: unparsed line: {line}")
            if found.re is SLACK:
                # a check with no path has nothing to miss
                values = {check: 0.0 if found.group(check) == "none" else min(float(found.group(check)), 0.0) for check in ("setup", "hold")}
            else:
                values = {"slew": int(found.group("slew")), "load": int(found.group("load"))}
            for check, value in values.items():
                key = (found.group("mode"), found.group("corner"), check)
                # a session that ran twice into one report would hide the other's figure
                if key in figures:
                    sys.exit(f"{path}: {' '.join(key)} given twice")
                figures[key] = value
    # every mode and corner comes from a session of its own, and a missing one fails
    for mode in ("func", "shift"):
        for corner in CORNERS:
            for check in ("setup", "hold", "slew", "load"):
                if (mode, corner, check) not in figures:
                    sys.exit(f"{path}: no {mode} {corner} {check} figure")
    return figures


parser = argparse.ArgumentParser(description="an ECO round must not leave sign-off's figures worse")
parser.add_argument("before")
parser.add_argument("after", nargs="?")
arguments = parser.parse_args()

before = read_figures(arguments.before)

# with the figures before a round alone: whether it has anything to repair
if arguments.after is None:
    misses = [" ".join(key) for key, value in sorted(before.items()) if value < 0 or (key[2] in ("slew", "load") and value > 0)]
    if misses:
        print(f"ECO round NEEDED: {', '.join(misses)}")
    else:
        print("ECO round CLEAN: no slack, slew or load miss")
    sys.exit(0)

after = read_figures(arguments.after)
if set(before) != set(after):
    sys.exit(f"figures differ in kind: {sorted(set(before) ^ set(after))}")

worse = []
for key in sorted(before):
    mode, corner, check = key
    if check in ("setup", "hold"):
        got_worse = after[key] < before[key]
    else:
        got_worse = after[key] > before[key]
    status = "WORSE" if got_worse else "ok"
    print(f"{mode:5} {corner:4} {check:5} before {before[key]:>9} after {after[key]:>9}  {status}")
    if got_worse:
        worse.append(" ".join(key))

if worse:
    print(f"ECO round FAIL: worse in {', '.join(worse)}")
    sys.exit(1)
print("ECO round PASS: nothing worse")

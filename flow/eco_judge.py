"""Compares an ECO round's sign-off figures after the round with those before it, in both modes, and fails
when any came out worse: a setup or hold miss that grew or appeared at any corner, or more slew or load
violations. Given the figures before a round alone, it says whether the round has anything to repair."""

import argparse
import re
import sys

SLACK = re.compile(r"^(?P<mode>func|shift) (?P<corner>\w+) setup (?P<setup>\S+) hold (?P<hold>\S+)$")
COUNTS = re.compile(r"^(?P<mode>func|shift) slew (?P<slew>\d+) capacitance (?P<load>\d+)$")


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            slack = SLACK.match(line)
            counts = COUNTS.match(line)
            if slack:
                for check in ("setup", "hold"):
                    value = slack.group(check)
                    # a check with no path has nothing to miss
                    figures[(slack.group("mode"), slack.group("corner"), check)] = 0.0 if value == "none" else min(float(value), 0.0)
            elif counts:
                figures[(counts.group("mode"), "all", "slew")] = int(counts.group("slew"))
                figures[(counts.group("mode"), "all", "load")] = int(counts.group("load"))
            else:
                sys.exit(f"{path}: unparsed line: {line}")
    for mode in ("func", "shift"):
        for check in ("slew", "load"):
            if (mode, "all", check) not in figures:
                sys.exit(f"{path}: no {mode} {check} figure")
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

import argparse
import hashlib
import json
import os
import re
import sys

parser = argparse.ArgumentParser(description="compare the timing of the views with the sign-off run of the same database")
parser.add_argument("--signoff", required=True, help="folder of the sign-off run")
parser.add_argument("--odb", required=True, help="the database the views came from")
parser.add_argument("--digest", required=True, help="sha256sum of the database, taken before the views were written")
parser.add_argument("--timing", nargs="+", required=True, help="figures of the read-back in each mode and at each corner")
parser.add_argument("--models", nargs=3, required=True, metavar=("SLOW", "TYPICAL", "FAST"), help="figures of the func Liberty models")
parser.add_argument("--shift-models", nargs=3, required=True, metavar=("SLOW", "TYPICAL", "FAST"),
                    help="figures of the shift Liberty models")
parser.add_argument("--tolerance", type=float, default=2.0, help="percent")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()
if os.path.exists(arguments.report):
    os.remove(arguments.report)

failures = []
lines = []


def fail(message):
    failures.append(message)
    lines.append(f"FAIL {message}")


def read_figures(path):
    # '<mode> <corner> <role> wns <ns> tns <ns> ...' and '<mode> <corner> annotation ...' lines
    cases = set()
    figures = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) < 3 or len(words) % 2 == 0:
            sys.exit(f"{path}: unreadable line: {line.strip()}")
        cases.add(tuple(words[:2]))
        figures[words[2]] = {key: float(value) for key, value in zip(words[3::2], words[4::2])}
    if len(cases) != 1:
        sys.exit(f"{path}: expected the figures of one mode and corner, found {len(cases)}")
    return cases.pop(), figures


# the views and the sign-off run must have read this very database
report_path = os.path.join(arguments.signoff, "report.json")
if not os.path.isfile(report_path):
    sys.exit(f"{report_path}: no sign-off report")
with open(report_path) as handle:
    report = json.load(handle)
digest = hashlib.sha256(open(arguments.odb, "rb").read()).hexdigest()
recorded = open(arguments.digest).read().split()
if not recorded or recorded[0] != digest:
    sys.exit(f"{arguments.odb} has changed since the views were started ({arguments.digest})")
timed = {path: value for path, value in report.get("inputs", {}).items() if path.endswith(".odb")}
if not timed:
    sys.exit(f"{report_path}: names no database among its inputs")
if digest not in timed.values():
    sys.exit(f"{report_path} timed {', '.join(f'{path} {value[:12]}' for path, value in timed.items())}, not {arguments.odb} {digest[:12]}")
lines.append(f"database {arguments.odb} sha256 {digest[:12]}, as timed by {report_path}")

report_figures = report.get("figures", {})
items = {item["name"]: item for item in report.get("checks", {}).get("slack", {}).get("items", [])}


def signoff_figure(name):
    if name not in report_figures:
        sys.exit(f"{report_path}: no figure {name}")
    return float(report_figures[name])


def signoff_worst(check):
    # the worst slack of one slack item, from its text
    if check not in items:
        sys.exit(f"{report_path}: no slack item {check}")
    worst = re.match(r"([0-9.eE+-]+) ns", items[check]["text"])
    if not worst:
        sys.exit(f"{report_path}: cannot read the worst slack of {check}: {items[check]['text']}")
    return float(worst.group(1))


def signoff_total(check):
    # the total negative slack of one slack item, from its text
    if check not in items:
        sys.exit(f"{report_path}: no slack item {check}")
    text = items[check]["text"]
    missed = re.search(r"\d+ of \d+ endpoints miss, by ([0-9.eE+-]+) ns in all", text)
    if missed:
        return -float(missed.group(1))
    worst = re.match(r"([0-9.eE+-]+) ns", text)
    if items[check]["status"] == "pass" and worst and float(worst.group(1)) >= 0:
        return 0.0
    sys.exit(f"{report_path}: cannot read the total of {check}: {text}")


timing = dict(read_figures(path) for path in arguments.timing)
for case in (("func", "slow_1p08V_125C"), ("func", "fast_1p32V_m40C")):
    if case not in timing:
        fail(f"no read-back of {' '.join(case)}")

# parasitics: every loaded net annotated
for (mode, corner), figures in timing.items():
    annotation = figures.get("annotation")
    if annotation is None:
        fail(f"{mode} {corner}: no annotation figures")
    elif annotation["loaded_unannotated"] or annotation["partially_unannotated"]:
        fail(f"{mode} {corner}: {annotation['loaded_unannotated']:.0f} loaded nets without parasitics, "
             f"{annotation['partially_unannotated']:.0f} drivers partially annotated")


def combined(figures, roles, key):
    present = [figures[role][key] for role in roles if role in figures]
    if not present:
        sys.exit(f"no {' or '.join(roles)} figures")
    return min(present) if key == "wns" else sum(present)


# setup and hold in every mode and at every corner, register and port endpoints together
lines.append(f"{'mode':<7}{'corner':<18}{'figure':<18}{'views (ns)':>12}{'sign-off (ns)':>15}{'difference':>12}")
for (mode, corner), figures in timing.items():
    for check, roles in (("setup", ("setup", "output_setup")), ("hold", ("hold", "output_hold"))):
        comparisons = (
            ("WNS", combined(figures, roles, "wns"), signoff_figure(f"{check}_slack_{mode}_{corner}_ns")),
            ("TNS", combined(figures, roles, "tns"), sum(signoff_total(f"{role}/{mode}/{corner}") for role in roles)),
        )
        for name, views, signoff in comparisons:
            difference = abs(views - signoff)
            percent = f"{100 * difference / abs(signoff):.2f} %" if signoff else ("0 %" if views == signoff else "n/a")
            lines.append(f"{mode:<7}{corner:<18}{check + ' ' + name:<18}{views:>12.6f}{signoff:>15.6f}{percent:>12}")
            if difference > abs(signoff) * arguments.tolerance / 100:
                fail(f"{mode} {corner} {check} {name}: views {views:.6f} ns against sign-off {signoff:.6f} ns, "
                     f"beyond {arguments.tolerance} %")

# Output ports on their own, since a register path can hide them in the figures above. Sign-off's items
# give the worst slack to five digits.
for (mode, corner), figures in timing.items():
    for role in ("output_setup", "output_hold"):
        if role not in figures:
            fail(f"{mode} {corner}: no {role} figures")
            continue
        views = figures[role]["wns"]
        signoff = signoff_worst(f"{role}/{mode}/{corner}")
        difference = abs(views - signoff)
        percent = f"{100 * difference / abs(signoff):.2f} %" if signoff else ("0 %" if views == signoff else "n/a")
        lines.append(f"{mode:<7}{corner:<18}{role + ' WNS':<18}{views:>12.6f}{signoff:>15.6f}{percent:>12}")
        if difference > max(abs(signoff) * arguments.tolerance / 100, 1e-5):
            fail(f"{mode} {corner} {role} WNS: views {views:.6f} ns against sign-off {signoff:.6f} ns, "
                 f"beyond {arguments.tolerance} %")


# Liberty models of each mode: they load, carry every kind of arc, and get slower from fast to slow
def check_models(mode, paths, output_arc, input_arc):
    models = {}
    for corner, path in zip(("slow", "typical", "fast"), paths):
        figures = {}
        for line in open(path):
            words = line.split()
            if len(words) == 4 and words[1] == "arcs":
                figures[words[2]] = int(words[3])
            elif len(words) == 6 and words[1] in ("clock_to_output", "setup_time"):
                figures[words[1]] = float(words[5])
            elif words:
                sys.exit(f"{path}: unreadable line: {line.strip()}")
        for role in ("Reg_Clk_to_Q", "setup", "hold"):
            if not figures.get(role):
                fail(f"{mode} {corner} model: no {role} arc")
        if "clock_to_output" not in figures or "setup_time" not in figures:
            fail(f"{mode} {corner} model: no timed arcs in {path}")
            continue
        models[corner] = figures
        lines.append(f"{mode} {corner} model: {figures.get('Reg_Clk_to_Q', 0)} clock-to-output, {figures.get('setup', 0)} setup, "
                     f"{figures.get('hold', 0)} hold arcs; {output_arc} {figures['clock_to_output']:.4f} ns, "
                     f"{input_arc} setup {figures['setup_time']:.4f} ns")
    if len(models) == 3 and not models["slow"]["clock_to_output"] > models["typical"]["clock_to_output"] > models["fast"]["clock_to_output"]:
        fail(f"{mode} models: {output_arc} does not fall from the slow to the typical to the fast model")


check_models("func", arguments.models, "oclk to drv_valid", "pix_valid")
check_models("shift", arguments.shift_models, "scan_clk to scan_out[0]", "scan_in[0]")

lines.append(f"timing read-back {'FAIL' if failures else 'PASS'}: {len(failures)} failures")
print("\n".join(lines))
if failures:
    sys.exit(1)
with open(arguments.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")

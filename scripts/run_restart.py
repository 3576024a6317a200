import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from datetime import datetime
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
BENCH = REPOSITORY / "tests" / "restart" / "odp_restart_tb.sv"
CASE = REPOSITORY / "tests" / "cases" / "small"
NETLIST = REPOSITORY / "build" / "flow" / "final.v"
CLOCK_GATE = REPOSITORY / "tests" / "scan" / "sg13g2_slgcp_1.v"
TOP = "odp_restart_tb"
JOBS = 3

RESTARTS_LEAST = 10
STOPS_LEAST = 10
CYCLE_BUDGET = 50000
RELEASE_LIMIT = 300
DETECTION_LIMIT = 64

# bench port of each probe and the signal it reads, by its name in odp_slice
# Each probe names its RTL net and, for a netlist in which repair has merged that net into another,
# a pin of a flop that the net reaches with the same value while scan_mode is 0.
PROBES = [
    ("pclk_raw_rst_n", "pclk_raw_rst_n", "u_pclk_reset.u_reset_sync.meta", "RESET_B"),
    ("mclk_raw_rst_n", "mclk_raw_rst_n", "u_mclk_reset.u_reset_sync.meta", "RESET_B"),
    ("pclk_stage_rst_n", "pclk_stage_rst_n[0]", "u_pclk_reset.stage_q[0]", "Q"),
    ("mclk_port_rst_n", "mclk_port_rst_n", "u_read_port.ready", "RESET_B"),
    ("rclk_stage_rst_n", "rclk_stage_rst_n", "u_rclk_reset.stage_q", "Q"),
]

build_dir = REPOSITORY / "build" / "restart"
source_lines = []


def fail(message):
    print(f"run_restart: {message}", file=sys.stderr)
    build_dir.mkdir(parents=True, exist_ok=True)
    (build_dir / "summary.txt").write_text("\n".join(source_lines + [message, "RESTART FAIL"]) + "\n")
    print("RESTART FAIL")
    sys.exit(1)


def shown(path):
    try:
        return str(path.relative_to(REPOSITORY))
    except ValueError:
        return str(path)


def kit_root():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    return Path(root) / "ihp-sg13g2" / "libs.ref"


def require(paths):
    for path in paths:
        if not path.is_file():
            fail(f"missing {path}")
    return paths


def sram_models():
    kit = kit_root()
    return require([
        kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    ])


def rtl_models():
    kit = kit_root()
    return require([
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    ]) + sram_models()


def rtl_sources():
    sources = sorted((REPOSITORY / "rtl").glob("*.sv"))
    names = {source.stem for source in sources}
    for needed in ("odp_slice", "odp_pixel_path"):
        if needed not in names:
            fail(f"rtl/{needed}.sv is missing")
    return sources


def run_step(name, command, timeout):
    log = build_dir / f"{name}.log"
    started = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=REPOSITORY, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{name} timed out after {timeout} s, see {shown(log)}")
    if result.returncode != 0:
        sys.stdout.write("".join(log.read_text(errors="replace").splitlines(keepends=True)[-20:]))
        fail(f"{name} failed with exit code {result.returncode}, see {shown(log)}")
    return time.monotonic() - started


# Liberty gives no function for the clock gate, so its model comes from the scan bench.
def netlist_models():
    liberty = require([kit_root() / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"])[0]
    cells = build_dir / "sg13g2_stdcell.v"
    run_step("cells", ["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
             600)
    models = [cells]
    if not re.search(r"^module sg13g2_slgcp_1\b", cells.read_text(), re.MULTILINE):
        models += require([CLOCK_GATE])
    return models + sram_models()


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(errors="replace"), re.MULTILINE))
    return names


def netlist_masters(text):
    masters = set()
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", text, re.MULTILINE):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            masters.add(match.group(1))
    return masters


# A flattened netlist keeps a bit of a vector either as an escaped scalar or as a bit of the vector.
# The net must also reach at least one pin, so that a declared but dead name is not taken.
def netlist_reference(text, name):
    base, bracket, _ = name.partition("[")
    declared = r"^\s*(?:wire|input|output)\s+"
    reference = None
    if bracket and re.search(declared + re.escape("\\" + name + " ") + ";", text, re.MULTILINE):
        reference = "\\" + name + " "
    elif bracket and re.search(declared + r"\[\d+:\d+\]\s+" + re.escape(base) + r"\s*;", text, re.MULTILINE):
        reference = name
    elif not bracket and re.search(declared + re.escape(name) + r"\s*;", text, re.MULTILINE):
        reference = name
    if reference is None:
        return None
    if not re.search(r"\.\w+\(\s*" + re.escape(reference) + r"\s*\)", text):
        return None
    return reference


# the net on a pin of an instance of the flattened netlist
def pin_reference(text, instance, pin):
    found = re.search(r"^\s*\w+\s+" + re.escape("\\" + instance + " ") + r"\s*\((.*?)\);", text,
                      re.MULTILINE | re.DOTALL)
    if found is None:
        found = re.search(r"^\s*\w+\s+" + re.escape(instance) + r"\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    if found is None:
        return None
    net = re.search(r"\." + pin + r"\(\s*(\\\S+ |[A-Za-z_][\w\[\]]*)\s*\)", found.group(1))
    return net.group(1) if net else None


def write_probes(path, text):
    references = []
    for port, name, instance, pin in PROBES:
        if text is None:
            references.append((port, name))
            continue
        reference = netlist_reference(text, name)
        if reference is None:
            reference = pin_reference(text, instance, pin)
        if reference is None:
            fail(f"net {name} is not in the netlist or reaches no pin, and {instance} has no {pin} pin there")
        references.append((port, reference))
    lines = ["module odp_restart_probes ("]
    lines += [f"  output logic {port}{',' if index < len(references) - 1 else ''}"
              for index, (port, _) in enumerate(references)]
    lines += [");", ""]
    lines += [f"  assign {port} = {TOP}.dut.{reference};" for port, reference in references]
    lines += ["", "endmodule"]
    path.write_text("// generated by scripts/run_restart.py\n" + "\n".join(lines) + "\n")
    return references


# a copy of the case with one expected drive word changed, to show that the check fails
def corrupt_case(source):
    target = build_dir / "case_corrupted"
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    drive = target / "drv_fetched.hex"
    lines = drive.read_text().splitlines()
    if len(lines) < 100:
        fail(f"{drive} is too short to corrupt")
    word = int(lines[90], 16) ^ 0x1
    lines[90] = f"{word:010x}"
    drive.write_text("\n".join(lines) + "\n")
    return target


def commit_line(netlist):
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=REPOSITORY, capture_output=True,
                                text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "tests/restart", "tests/cases",
                                  "scripts/run_restart.py"], cwd=REPOSITORY, capture_output=True, text=True,
                                 check=True).stdout.split("\n")
    except (OSError, subprocess.CalledProcessError):
        fail("git cannot name the commit")
    changed = [line[3:] for line in changed if line.strip()]
    line = f"commit {commit}"
    if changed:
        line += f", with local changes to {' '.join(changed)}"
    if netlist is None:
        return [line, "design RTL (rtl/*.sv)"]
    digest = hashlib.sha256(netlist.read_bytes()).hexdigest()[:16]
    written = datetime.fromtimestamp(netlist.stat().st_mtime).strftime("%Y-%m-%d %H:%M")
    return [line, f"design netlist {shown(netlist)}, sha256 {digest}, written {written}"]


LOSS = r"loss detection: (\d+) losses, (\d+) to (\d+) OCLK cycles after the last edge \(limit (\d+)\)"
RELEASE = r"reset release: (\d+) returns, cycle (\d+) to (\d+) after the return \(limit (\d+)\)"
FIGURES = {
    "stops": r"stops: PCLK (\d+) \((\d+) long, (\d+) of them with OCLK stopped\), MCLK (\d+) \((\d+) long\), RCLK (\d+)",
    "words": r"words checked: drive (\d+), state (\d+);.*",
    "PCLK detection": "PCLK " + LOSS,
    "MCLK detection": "MCLK " + LOSS,
    "PCLK release": "PCLK " + RELEASE,
    "MCLK release": "MCLK " + RELEASE,
    "RCLK": r"RCLK: (\d+) returns, RCLK domain reset (\d+) times",
    "restart status": r"restart status: PCLK (\d+) releases after a loss \((\d+) with RCLK stopped\), (\d+) read once; "
                      r"MCLK (\d+) releases after a loss \((\d+) with RCLK stopped\), (\d+) read once; "
                      r"short stops (\d+), (\d+) reported; reg_irq checked in (\d+) STATUS reads, high in (\d+)",
    "configuration": r"configuration writes (\d+), the last acknowledged at (\d+) ns, first stop at (\d+) ns",
    "clears": r"link reset in an access: (\d+) accesses \((\d+) writes\), reset-tree skew (?:modelled in (\d+)|not modelled)",
    "traffic": r"traffic time (\d+) ns \((\d+) PCLK periods, budget (\d+)\)",
    "errors": r"errors (\d+)",
}


# The runner checks the figures again, so that a bench that prints a miss without counting it still fails.
def check_figures(summary, release_limit, detection_limit, skew):
    figures = {}
    for key, pattern in FIGURES.items():
        found = [re.fullmatch(pattern, line) for line in summary]
        found = [match for match in found if match]
        if len(found) != 1:
            return [f"summary line '{key}' found {len(found)} times"]
        figures[key] = [int(value) if value is not None else None for value in found[0].groups()]
    problems = []
    pclk, _, oclk_stopped, mclk, _, rclk = figures["stops"]
    long_stops = {"PCLK": figures["stops"][1], "MCLK": figures["stops"][4]}

    # a restart is a loss flagged and a reset released inside the slice, which a short stop never causes
    for name in ("PCLK", "MCLK"):
        restarts = min(figures[f"{name} detection"][0], figures[f"{name} release"][0])
        if restarts < RESTARTS_LEAST:
            problems.append(f"{restarts} restarts of {name}, at least {RESTARTS_LEAST} required")
    if rclk < STOPS_LEAST:
        problems.append(f"{rclk} stops of RCLK, at least {STOPS_LEAST} required")
    if oclk_stopped < 1:
        problems.append("no PCLK loss with OCLK stopped")
    if min(figures["words"]) == 0:
        problems.append("no drive or no state words checked")
    for name in ("PCLK", "MCLK"):
        losses, _, most, limit = figures[f"{name} detection"]
        if losses != long_stops[name]:
            problems.append(f"{losses} {name} losses flagged for {long_stops[name]} long stops")
        if limit != detection_limit or most > detection_limit:
            problems.append(f"{name} loss detection up to {most} OCLK cycles, limit {detection_limit}")
        returns, _, most, limit = figures[f"{name} release"]
        if returns != long_stops[name]:
            problems.append(f"{returns} {name} reset releases for {long_stops[name]} long stops")
        if limit != release_limit or most > release_limit:
            problems.append(f"{name} reset release up to cycle {most}, limit {release_limit}")
    if figures["RCLK"][1] != 0:
        problems.append(f"the RCLK domain was reset {figures['RCLK'][1]} times")
    restarts = figures["restart status"]
    for name, (releases, held, once) in (("PCLK", restarts[0:3]), ("MCLK", restarts[3:6])):
        if releases != long_stops[name] or once != releases:
            problems.append(f"{once} of {releases} {name} releases read once in STATUS, {long_stops[name]} long stops")
        if held < 1:
            problems.append(f"no {name} release with RCLK stopped")
    short_stops, short_reported, irq_reads, irq_high = restarts[6:]
    if short_stops != pclk + mclk - long_stops["PCLK"] - long_stops["MCLK"] or short_reported != 0:
        problems.append(f"{short_reported} restarts reported for {short_stops} short stops")
    if irq_reads == 0 or irq_high == 0:
        problems.append(f"reg_irq high in {irq_high} of {irq_reads} STATUS reads")
    # one access meets the link reset at every long PCLK stop with RCLK running
    accesses, clear_writes, skewed = figures["clears"]
    if accesses != long_stops["PCLK"] - restarts[1] or clear_writes == 0 or clear_writes == accesses:
        problems.append(f"{accesses} accesses ({clear_writes} writes) met the link reset, "
                        f"{long_stops['PCLK'] - restarts[1]} long PCLK stops with RCLK running")
    if skew and skewed != accesses:
        problems.append(f"reset-tree skew modelled in {skewed} of {accesses} accesses at the link reset")
    if not skew and skewed is not None:
        problems.append("reset-tree skew modelled on a netlist")
    writes, last_write, first_stop = figures["configuration"]
    if writes == 0 or last_write >= first_stop:
        problems.append("configuration not written once before the first stop")
    if figures["traffic"][1] > CYCLE_BUDGET:
        problems.append(f"traffic ran {figures['traffic'][1]} PCLK periods, budget {CYCLE_BUDGET}")
    if figures["errors"][0] != 0:
        problems.append(f"{figures['errors'][0]} errors")
    return problems


def lowered(limit):
    def parse(text):
        value = int(text)
        if not 0 < value <= limit:
            raise argparse.ArgumentTypeError(f"must lie in 1 to {limit}")
        return value
    return parse


def main():
    global build_dir, source_lines
    parser = argparse.ArgumentParser(description="Build and run the clock stop and restart simulation of odp_slice.")
    parser.add_argument("--netlist", nargs="?", type=Path, const=NETLIST,
                        help=f"simulate a gate netlist instead of the RTL, {shown(NETLIST)} if no file is given")
    parser.add_argument("--seed", type=int, default=1, help="seed of the stop schedule and the handshakes")
    parser.add_argument("--case", type=Path, default=CASE, help="vector case folder")
    parser.add_argument("--corrupt", action="store_true",
                        help="run against a copy of the case with one expected drive word changed")
    parser.add_argument("--reset-twice", action="store_true",
                        help="assert and release every reset once before the reset under test")
    parser.add_argument("--release-limit", type=lowered(RELEASE_LIMIT), default=RELEASE_LIMIT,
                        help="lower the reset release limit in cycles, to show that its check fails")
    parser.add_argument("--detection-limit", type=lowered(DETECTION_LIMIT), default=DETECTION_LIMIT,
                        help="lower the loss detection limit in OCLK cycles, to show that its check fails")
    parser.add_argument("--timeout", type=int, default=1200, help="limit of each tool run in seconds")
    arguments = parser.parse_args()

    netlist = arguments.netlist.absolute() if arguments.netlist else None
    if netlist is not None:
        build_dir = REPOSITORY / "build" / "restart_netlist"
    build_dir.mkdir(parents=True, exist_ok=True)
    for tool in ["verilator"] + (["yosys"] if netlist else []):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    require([BENCH] + ([netlist] if netlist else []))
    source_lines = commit_line(netlist)

    case = arguments.case.resolve()
    if not (case / "geometry.hex").is_file():
        fail(f"{case} is not a vector case")
    if arguments.corrupt:
        case = corrupt_case(case)

    # design, models and probes
    probes = build_dir / "odp_restart_probes.sv"
    if netlist is None:
        design = rtl_sources() + rtl_models()
        references = write_probes(probes, None)
    else:
        text = netlist.read_text(errors="replace")
        models = netlist_models()
        missing = netlist_masters(text) - defined_modules(models) - {"odp_slice"}
        if missing:
            fail(f"no model for {' '.join(sorted(missing))}")
        design = [netlist] + models
        references = write_probes(probes, text)
    source_lines.append("probes " + ", ".join(f"{port} = {reference.strip()}" for port, reference in references))

    # The skew model forces flops of the handshake by their RTL names, so a netlist runs without it.
    skew_note = None
    if netlist is not None:
        skew_note = ("reset-tree skew of the register handshake NOT RUN on a netlist: the skew model forces RTL flops, "
                     "so the accesses at the link reset run with every flop cleared at once")
        print(f"run_restart: {skew_note}")
        source_lines.append(skew_note)
    objects = build_dir / "obj_dir"
    command = [
        "verilator", "--binary", "--timing", "-j", str(JOBS),
        "--top-module", TOP, "--Mdir", str(objects), "-o", TOP,
        "--timescale", "1ns/1ps", "-DFUNCTIONAL",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
    ] + (["-DHANDSHAKE_SKEW"] if netlist is None else []) + [str(BENCH), str(probes)] + [str(path) for path in design]
    build_seconds = run_step("build", command, arguments.timeout)

    # run
    log = build_dir / "run.log"
    started = time.monotonic()
    command = [str(objects / TOP), f"+case={case}", f"+seed={arguments.seed}",
               f"+release_limit={arguments.release_limit}", f"+detection_limit={arguments.detection_limit}"]
    if arguments.reset_twice:
        command.append("+reset_twice")
    try:
        result = subprocess.run(command, cwd=REPOSITORY, capture_output=True, text=True, timeout=arguments.timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        output += f"\nrun_restart: time-out after {arguments.timeout} s\n"
        code = -1
    run_seconds = time.monotonic() - started
    log.write_text(output)
    sys.stdout.write(output)

    lines = output.splitlines()
    summary = [line[len("SUMMARY "):] for line in lines if line.startswith("SUMMARY ")]
    problems = check_figures(summary, arguments.release_limit, arguments.detection_limit, netlist is None)
    if code != 0:
        problems.append(f"simulation exit code {code}")
    if "RESTART PASS" not in lines or "RESTART FAIL" in lines:
        problems.append("the bench did not print RESTART PASS")
    passed = not problems
    report = source_lines + summary + problems
    report.append(f"build {build_seconds:.0f} s, run {run_seconds:.0f} s, exit code {code}")
    report.append("RESTART PASS" if passed else "RESTART FAIL")
    (build_dir / "summary.txt").write_text("\n".join(report) + "\n")
    for problem in problems:
        print(f"run_restart: {problem}")
    if skew_note is not None:
        print(f"run_restart: {skew_note}")
    print(f"run_restart: build {build_seconds:.0f} s, run {run_seconds:.0f} s, {'pass' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()

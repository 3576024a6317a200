import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
BUILD = REPOSITORY / "build" / "scan"
BENCH_DIR = REPOSITORY / "tests" / "scan"
BENCH = BENCH_DIR / "odp_scan_shift_tb.sv"
CLOCK_GATE = BENCH_DIR / "sg13g2_slgcp_1.v"
NETLIST_SCRIPT = BENCH_DIR / "scan_netlist.tcl"
TOP = "odp_scan_shift_tb"
DATABASE = REPOSITORY / "build" / "flow" / "7_detail_place.odb"
CHAIN_COUNT = 8
MAX_CYCLES = 65536
SPARE = re.compile(r"^(u_spare_\w+|g_spare_grid\[\d+\]\.u_cluster)\.")

output_dir = BUILD


def fail(message):
    print(f"run_scan_shift: {message}", flush=True)
    output_dir.mkdir(parents=True, exist_ok=True)
    (output_dir / "summary.txt").write_text(f"{message}\nSCAN FAIL\n")
    print("SCAN FAIL")
    sys.exit(1)


def shown(path):
    try:
        return str(path.relative_to(REPOSITORY))
    except ValueError:
        return str(path)


def require_tools():
    for tool in ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")


def kit_files():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    kit = Path(root) / "ihp-sg13g2" / "libs.ref"
    liberty = kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    memories = [
        kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    ]
    for path in [liberty] + memories:
        if not path.is_file():
            fail(f"missing kit file {path}")
    return liberty, memories


def run_step(name, command, timeout, env=None):
    log = output_dir / f"{name}.log"
    started = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=REPOSITORY, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env)
    except subprocess.TimeoutExpired:
        fail(f"{name} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        sys.stdout.write("".join(log.read_text(errors="replace").splitlines(keepends=True)[-20:]))
        fail(f"{name} failed with exit code {result.returncode}, see {log}")
    return time.monotonic() - started


def read_traced_chains(path):
    lines = path.read_text().splitlines()
    if len(lines) != CHAIN_COUNT + 2 or not lines[0].startswith("flops ") or lines[1] != "chain length first last":
        fail(f"{path} is not a chain trace")
    flops = int(lines[0].split()[1])
    chains = []
    for index, line in enumerate(lines[2:]):
        fields = line.split()
        if len(fields) != 4 or fields[0] != str(index) or not fields[1].isdigit():
            fail(f"{path}: unparsed line '{line}'")
        chains.append({"length": int(fields[1]), "first": fields[2], "last": fields[3]})
    return flops, chains


def compare_with_report(chains, report):
    if not report.is_file():
        fail(f"missing chain report {report}")
    lines = report.read_text().splitlines()
    if not lines or lines[0].split() != ["chain", "domain", "length", "first", "last"]:
        fail(f"{report} has no chain table")
    rows = lines[1:]
    if len(rows) != len(chains):
        fail(f"{report} lists {len(rows)} chains, the database has {len(chains)}")
    problems = []
    for index, (row, chain) in enumerate(zip(rows, chains)):
        fields = row.split()
        if len(fields) != 5 or fields[0] != str(index) or not fields[2].isdigit():
            fail(f"{report}: unparsed line '{row}'")
        chain["domain"] = fields[1]
        reported = {"length": int(fields[2]), "first": fields[3], "last": fields[4]}
        for key, value in reported.items():
            if chain[key] != value:
                problems.append(f"chain {index} {key}: database {chain[key]}, report {value}")
    return problems


def cell_models(liberty):
    target = output_dir / "sg13g2_stdcell.v"
    run_step("cells", ["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {target}"], 600)
    text = target.read_text()
    models = [target]
    if not re.search(r"^module sg13g2_slgcp_1\b", text, re.MULTILINE):
        models.append(CLOCK_GATE)
    return models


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


# Every set and reset pin of the netlist, read through hierarchical references while the chains shift.
def write_reset_watch(text, path):
    nets = []
    tied_low = 0
    pins = 0
    spare = 0
    for instance in re.finditer(r"^\s*sg13g2_\w+\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL):
        for match in re.finditer(r"\.(?:RESET_B|SET_B)\(\s*([^()]*?)\s*\)", instance.group(2)):
            pins += 1
            # spare flops sit in reset through their ties, off the chains, until a change on metal uses them
            if SPARE.match(instance.group(1).lstrip("\\")):
                spare += 1
                continue
            name = match.group(1)
            if re.fullmatch(r"1'b1", name):
                continue
            if re.fullmatch(r"1'b0", name) or name == "":
                tied_low += 1
                continue
            nets.append(name)
    nets = sorted(set(nets))
    if not nets:
        fail("the netlist has no set or reset pins to watch")
    lines = [
        "module odp_scan_reset_watch (",
        "  input  logic active,",
        "  output int   low_events,",
        "  output int   first_low",
        ");",
        "",
        f"  logic [{len(nets) - 1}:0] reset_n;",
        "",
    ]
    for index, name in enumerate(nets):
        reference = f"{name} " if name.startswith("\\") else name
        lines.append(f"  assign reset_n[{index}] = {TOP}.dut.{reference};")
    lines += [
        "",
        "  initial begin",
        "    low_events = 0;",
        "    first_low = -1;",
        "  end",
        "",
        "  always @(reset_n or active) begin",
        "    if (active && !(&reset_n)) begin",
        "      low_events++;",
        "      for (int index = 0; index < $bits(reset_n); index++) begin",
        "        if (!reset_n[index] && first_low < 0) begin",
        "          first_low = index;",
        "        end",
        "      end",
        "    end",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")
    return nets, pins, tied_low, spare


def read_capture(path, cycles):
    values = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        if not re.fullmatch(r"[0-9a-fA-F]{1,2}", line):
            fail(f"{path}: unparsed line '{line}'")
        values.append(int(line, 16))
    if len(values) != cycles:
        fail(f"{path} holds {len(values)} cycles, {cycles} were shifted")
    return values


def stream(values, chain):
    bits = 0
    for cycle, value in enumerate(values):
        bits |= ((value >> chain) & 1) << cycle
    return bits


# The delay at which the chain output repeats its input without error, over at least 64 bits.
def measured_length(inputs, outputs, cycles):
    for delay in range(0, cycles - 64):
        window = (1 << (cycles - delay)) - 1
        if ((outputs >> delay) ^ inputs) & window == 0:
            return delay
    return None


def main():
    global output_dir
    parser = argparse.ArgumentParser(description="Shift random data through every scan chain of the odp_slice netlist.")
    parser.add_argument("database", nargs="?", type=Path, default=DATABASE, help="placed or routed database")
    parser.add_argument("--chains-report", type=Path,
                        help="chain table of the flow, by default reports/scan_chains.txt beside the database")
    parser.add_argument("--bits", type=int, default=2048, help="pattern length beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1, help="seed of the pattern and of the initial flop state")
    parser.add_argument("--break", dest="broken", type=int, choices=range(CHAIN_COUNT), metavar="CHAIN",
                        help="simulate a copy of the netlist in which one flop of CHAIN bypasses the flop before it")
    parser.add_argument("--timeout", type=int, default=1200, help="limit of each tool run in seconds")
    parser.add_argument("--out", type=Path, default=BUILD, help="folder of the netlist, the simulation and the summary")
    arguments = parser.parse_args()

    output_dir = arguments.out.absolute()
    if arguments.broken is not None:
        output_dir = output_dir / "broken"
    output_dir.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    database = arguments.database.absolute()
    report = (arguments.chains_report or database.parent / "reports" / "scan_chains.txt").absolute()
    for path in (database, BENCH, CLOCK_GATE, NETLIST_SCRIPT):
        if not path.is_file():
            fail(f"missing {path}")
    if arguments.bits < 64:
        fail("--bits must be at least 64")
    require_tools()
    liberty, memories = kit_files()

    # netlist and chain order from the database
    netlist = output_dir / "odp_slice.v"
    traced = output_dir / "chains.txt"
    for path in (netlist, traced):
        path.unlink(missing_ok=True)
    env = dict(os.environ, SCAN_DATABASE=str(database), SCAN_NETLIST=str(netlist), SCAN_CHAINS=str(traced),
               SCAN_BREAK="" if arguments.broken is None else str(arguments.broken))
    netlist_seconds = run_step("netlist", ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2",
                                           str(NETLIST_SCRIPT)], arguments.timeout, env)
    if not netlist.is_file() or not traced.is_file():
        fail("openroad wrote no netlist or chain trace")
    flops, chains = read_traced_chains(traced)
    problems = compare_with_report(chains, report)
    chained = sum(chain["length"] for chain in chains)
    if chained != flops:
        problems.append(f"{flops - chained} of {flops} scan flops are on no chain")
    if arguments.broken is not None:
        for line in (output_dir / "netlist.log").read_text().splitlines():
            if line.startswith("broken chain"):
                print(line)

    # models and reset watch
    models = cell_models(liberty)
    text = netlist.read_text()
    missing = netlist_masters(text) - defined_modules(models + memories) - {"odp_slice"}
    if missing:
        fail(f"no model for {' '.join(sorted(missing))}")
    watch = output_dir / "odp_scan_reset_watch.sv"
    reset_nets, reset_pins, tied_low, spare_pins = write_reset_watch(text, watch)
    if tied_low:
        problems.append(f"{tied_low} set or reset pins are tied low")

    # random pattern for all chains at once
    longest = max(chain["length"] for chain in chains)
    cycles = longest + arguments.bits
    if cycles > MAX_CYCLES:
        fail(f"{cycles} cycles exceed the testbench's {MAX_CYCLES}")
    generator = random.Random(arguments.seed)
    pattern = [generator.getrandbits(CHAIN_COUNT) for _ in range(cycles)]
    pattern_file = output_dir / "pattern.hex"
    pattern_file.write_text("".join(f"{value:02x}\n" for value in pattern))

    # build and run
    objects = output_dir / "obj_dir"
    if objects.exists():
        shutil.rmtree(objects)
    command = [
        "verilator", "--binary", "--timing", "-j", "2",
        "--top-module", TOP, "--Mdir", str(objects), "-o", TOP,
        "--timescale", "1ns/1ps", "-DFUNCTIONAL", "--x-initial", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
        str(BENCH), str(watch), str(netlist),
    ] + [str(path) for path in models + memories]
    build_seconds = run_step("build", command, arguments.timeout)

    capture_file = output_dir / "capture.hex"
    capture_file.unlink(missing_ok=True)
    run_command = [str(objects / TOP), f"+pattern={pattern_file}", f"+capture={capture_file}", f"+cycles={cycles}",
                   f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2"]
    run_seconds = run_step("run", run_command, arguments.timeout)
    output = (output_dir / "run.log").read_text(errors="replace").splitlines()
    if "SCAN_TB DONE" not in output:
        fail(f"the simulation did not finish, see {output_dir / 'run.log'}")
    result = [line for line in output if line.startswith("SCAN_TB cycles ")]
    match = re.fullmatch(r"SCAN_TB cycles (\d+) reset_low_events (\d+) first_low_reset (-?\d+)", result[0]) if result else None
    if not match or int(match.group(1)) != cycles:
        fail("the simulation printed no result line")
    reset_events = int(match.group(2))
    first_low = int(match.group(3))
    captured = read_capture(capture_file, cycles)

    # each scan_out repeats its scan_in delayed by the chain length
    report_lines = [
        f"database {shown(database)}",
        f"netlist {shown(netlist)}" + (f", chain {arguments.broken} broken" if arguments.broken is not None else ""),
        f"scan flops {flops}, chains {len(chains)}, shift cycles {cycles} at 40 ns, seed {arguments.seed}",
    ]
    passed = not problems
    for index, chain in enumerate(chains):
        length = chain["length"]
        inputs = stream(pattern, index)
        outputs = stream(captured, index)
        checked = cycles - length
        errors = bin(((outputs >> length) ^ inputs) & ((1 << checked) - 1)).count("1")
        measured = measured_length(inputs, outputs, cycles)
        report_lines.append(f"chain {index} {chain['domain']} length {length} bits {checked} errors {errors} "
                            f"measured {measured if measured is not None else 'none'}")
        if errors or measured != length:
            passed = False
    reset_line = (f"set and reset pins {reset_pins} on {len(reset_nets)} nets, low during shift {reset_events}; "
                  f"{spare_pins} pins of spare flops held in reset by their ties, not watched")
    if first_low >= 0:
        reset_line += f", first {reset_nets[first_low]}"
    report_lines.append(reset_line)
    if reset_events:
        passed = False
    report_lines += problems
    report_lines.append(f"netlist {netlist_seconds:.0f} s, build {build_seconds:.0f} s, run {run_seconds:.0f} s, "
                        f"total {time.monotonic() - started:.0f} s")
    report_lines.append("SCAN PASS" if passed else "SCAN FAIL")
    (output_dir / "summary.txt").write_text("\n".join(report_lines) + "\n")
    print("\n".join(report_lines))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()

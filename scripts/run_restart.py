import argparse
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
BUILD = REPOSITORY / "build" / "restart"
BENCH = REPOSITORY / "tests" / "restart" / "odp_restart_tb.sv"
CASE = REPOSITORY / "tests" / "cases" / "small"
TOP = "odp_restart_tb"


def fail(message):
    print(f"run_restart: {message}", file=sys.stderr)
    sys.exit(1)


def kit_models():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    kit = Path(root) / "ihp-sg13g2" / "libs.ref"
    models = [
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    ]
    for model in models:
        if not model.is_file():
            fail(f"missing kit model {model}")
    return models


def rtl_sources():
    sources = sorted((REPOSITORY / "rtl").glob("*.sv"))
    names = {source.stem for source in sources}
    for needed in ("odp_slice", "odp_pixel_path"):
        if needed not in names:
            fail(f"rtl/{needed}.sv is missing")
    return sources


# a copy of the case with one expected drive word changed, to show that the check fails
def corrupt_case(source):
    target = BUILD / "case_corrupted"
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


def build(sources, models):
    if shutil.which("verilator") is None:
        fail("verilator is not on PATH")
    command = [
        "verilator", "--binary", "--timing", "-j", "3",
        "--top-module", TOP, "--Mdir", str(BUILD / "obj_dir"), "-o", TOP,
        "--timescale", "1ns/1ps", "-DFUNCTIONAL",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
        str(BENCH),
    ] + [str(source) for source in sources] + [str(model) for model in models]
    log = BUILD / "build.log"
    started = time.monotonic()
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=REPOSITORY, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"verilator build failed, see {log}")
    return time.monotonic() - started


def main():
    parser = argparse.ArgumentParser(description="Build and run the clock stop and restart simulation of odp_slice.")
    parser.add_argument("--seed", type=int, default=1, help="seed of the stop schedule and the handshakes")
    parser.add_argument("--case", type=Path, default=CASE, help="vector case folder")
    parser.add_argument("--corrupt", action="store_true",
                        help="run against a copy of the case with one expected drive word changed")
    parser.add_argument("--reset-twice", action="store_true",
                        help="assert and release every reset once before the reset under test")
    parser.add_argument("--timeout", type=int, default=1200, help="limit of the simulation run in seconds")
    arguments = parser.parse_args()

    BUILD.mkdir(parents=True, exist_ok=True)
    case = arguments.case.resolve()
    if not (case / "geometry.hex").is_file():
        fail(f"{case} is not a vector case")
    if arguments.corrupt:
        case = corrupt_case(case)

    build_seconds = build(rtl_sources(), kit_models())

    log = BUILD / "run.log"
    started = time.monotonic()
    try:
        command = [str(BUILD / "obj_dir" / TOP), f"+case={case}", f"+seed={arguments.seed}"]
        if arguments.reset_twice:
            command.append("+reset_twice")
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
    passed = code == 0 and "RESTART PASS" in lines and "RESTART FAIL" not in lines
    summary = [line[len("SUMMARY "):] for line in lines if line.startswith("SUMMARY ")]
    summary.append(f"build {build_seconds:.0f} s, run {run_seconds:.0f} s, exit code {code}")
    summary.append("RESTART PASS" if passed else "RESTART FAIL")
    (BUILD / "summary.txt").write_text("\n".join(summary) + "\n")
    print(f"run_restart: build {build_seconds:.0f} s, run {run_seconds:.0f} s, {'pass' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()

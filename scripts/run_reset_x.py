import argparse
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
BUILD = REPOSITORY / "build" / "reset_x"
BENCH = REPOSITORY / "tests" / "reset_x" / "odp_reset_x_tb.sv"
TOP = "odp_reset_x_tb"


def fail(message):
    print(f"run_reset_x: {message}", file=sys.stderr)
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


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of odp_slice is unknown after reset.")
    parser.add_argument("--skip-reset", choices=["pclk", "oclk", "mclk", "rclk"],
                        help="leave one reset port released, to show that the check fails")
    parser.add_argument("--timeout", type=int, default=600, help="limit of the simulation run in seconds")
    arguments = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    sources = sorted((REPOSITORY / "rtl").glob("*.sv"))
    if not any(source.stem == "odp_slice" for source in sources):
        fail("rtl/odp_slice.sv is missing")
    BUILD.mkdir(parents=True, exist_ok=True)

    # the bench comes first so that its timescale also covers the RTL
    image = BUILD / f"{TOP}.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", TOP, "-o", str(image), str(BENCH)]
    command += [str(source) for source in sources] + [str(model) for model in kit_models()]
    started = time.monotonic()
    result = subprocess.run(command, cwd=REPOSITORY, capture_output=True, text=True)
    (BUILD / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        fail("iverilog failed")
    build_seconds = time.monotonic() - started

    run = ["vvp", "-n", str(image)]
    if arguments.skip_reset:
        run.append(f"+skip_reset={arguments.skip_reset}")
    started = time.monotonic()
    try:
        result = subprocess.run(run, cwd=REPOSITORY, capture_output=True, text=True, timeout=arguments.timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        output = f"run_reset_x: time-out after {arguments.timeout} s\n"
        code = -1
    run_seconds = time.monotonic() - started
    (BUILD / "run.log").write_text(output)
    sys.stdout.write(output)

    lines = output.splitlines()
    passed = code == 0 and "RESET_X PASS" in lines and "RESET_X FAIL" not in lines
    print(f"run_reset_x: build {build_seconds:.0f} s, run {run_seconds:.0f} s, {'pass' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()

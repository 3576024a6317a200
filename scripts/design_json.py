#!/usr/bin/env python3
"""Writes design.json from the RTL file list and the bench runs."""
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# leaf modules first, the top last
rtl = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl").glob("*.sv"))
rtl.remove("rtl/odp_slice.sv")
rtl.append("rtl/odp_slice.sv")

runs = [
    "+test=workload",
    "+test=frames",
    "+test=tables",
    "+test=geometry",
    "+test=back_to_back",
    "+test=pauses",
    "+test=resets",
    "+test=reset_handshake",
    "+test=clock_stops",
    "+test=mclk_outage",
    "+test=long_reset",
    "+test=registers",
]

design = {
    "top": "odp_slice",
    "files": rtl,
    "inc": [],
    "clocks": [
        {"port": "pclk", "period_ns": 7.27, "target_ns": 7.27},
        {"port": "oclk", "period_ns": 7.27, "target_ns": 7.27},
        {"port": "mclk", "period_ns": 10.0, "target_ns": 10.0},
        {"port": "rclk", "period_ns": 40.0, "target_ns": 40.0},
        {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0},
    ],
    "reset": {"port": "pclk_rst_n", "active": "low", "sync": False},
    "more_resets": [
        {"port": "oclk_rst_n", "active": "low", "sync": False},
        {"port": "mclk_rst_n", "active": "low", "sync": False},
        {"port": "rclk_rst_n", "active": "low", "sync": False},
    ],
    "bench": {
        "top": "odp_slice_tb",
        "files": sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb").glob("*.sv")),
        "inc": [],
        "data": ["tests/cases"],
        "seconds": 40,
        "timescale": "1ns/1ps",
        "plusargs": runs,
    },
    "spec": "doc/specification.rst",
    "model": "model/odp_model.py",
    "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
    "platform": "ihp-sg13g2",
    "flow": {"config": "flow/flow.mk", "sdc": ["constraints/odp_slice_func.sdc", "constraints/odp_slice_shift.sdc"]},
    "goal": {"figure": "bench_latency_excess_cycles", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

text = json.dumps(design, indent=2) + "\n"
if "--check" in sys.argv:
    if (ROOT / "design.json").read_text() != text:
        sys.exit("design.json is out of date: run scripts/design_json.py")
else:
    (ROOT / "design.json").write_text(text)

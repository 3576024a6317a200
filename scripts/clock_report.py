#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

DOMAINS = ["pclk", "oclk", "mclk", "rclk"]
SKEW_LIMIT = 0.6
INSERTION_LIMIT = 2.7
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
# corner: standard cell and sram conditions, and the sign-off corner whose parasitics it reads
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C", "slow_1p08V_125C"),
    "typical": ("typ_1p20V_25C", "typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C", "fast_1p32V_m40C"),
}

# Every register clock pin and sram clock pin with its late rising latency. Clock gates and other cells
# whose output is a clock are no sinks.
SESSION = r"""
suppress_message STA 1212
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
define_corners %(corners)s
foreach corner {%(corners)s} condition {%(conditions)s} sram_condition {%(sram_conditions)s} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$condition.lib
  read_liberty -corner $corner $platform/lib/%(sram)s_$sram_condition.lib
}
read_db %(odb)s
set spefs {%(spefs)s}
if {[llength $spefs]} {
  foreach {corner spef} $spefs {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
  puts "PARASITICS sign-off"
} else {
  source %(rc)s
  estimate_parasitics -placement
  puts "PARASITICS estimate"
}
set ::clock_tree_built 1
read_sdc %(sdc)s
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  if {[::clock_arrival::active_edge $vertex] eq "rise"} {
    lappend sinks $pin
  }
}
foreach inst [get_cells -quiet *] {
  if {[get_property $inst ref_name] eq "%(sram)s"} {
    lappend sinks [get_pins [get_full_name $inst]/A_CLK]
  }
}
foreach pin $sinks {
  set vertex [lindex [$pin vertices] 0]
  dict for {key time} [::clock_arrival::edges $vertex rise max] {
    lassign $key clock corner edge
    if {$edge eq "rise"} {
      puts "SINK $clock $corner [sta::get_full_name $pin] [format %%.4f [expr {$time * 1e9}]]"
    }
  }
}

# buffer, inverter, gate and mux stages from the port to each sink, and the widest net on the way
foreach pin $sinks {
  set iterm [sta::sta_to_db_pin $pin]
  set depth 0
  set fanout 0
  set widest ""
  while {$iterm ne ""} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    # antenna diodes are no fanout
    set loads 0
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    foreach other [$net getITerms] {
      if {![$other isOutputSignal] && [[[$other getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    if {$loads > $fanout} {
      set fanout $loads
      set widest [$net getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || $depth > 64} {
      break
    }
    incr depth
    set inst [$driver getInst]
    set iterm ""
    foreach input {A CLK A0} {
      set candidate [$inst findITerm $input]
      if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
        set iterm $candidate
        break
      }
    }
  }
  puts "STAGES [sta::get_full_name $pin] $depth $fanout $widest"
}
puts "DONE"
"""


def fail(message):
    print(f"clock_report: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", nargs="?", default="build/flow/final.odb")
    parser.add_argument("--sdc", default="constraints/odp_slice_func.sdc")
    parser.add_argument("--parasitics", default="build/signoff/full/parasitics")
    parser.add_argument("--report", default="build/flow/reports/clock_report.txt")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    odb = Path(arguments.odb)
    sdc = Path(arguments.sdc)
    for path in (odb, sdc):
        if not path.is_file():
            fail(f"no file {path}")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")

    # sign-off's parasitics only if every corner's exists and is newer than the database
    spefs = [Path(arguments.parasitics) / f"{CORNERS[corner][2]}.spef" for corner in CORNERS]
    fresh = all(path.is_file() and path.stat().st_mtime >= odb.stat().st_mtime for path in spefs)
    values = {
        "corners": " ".join(CORNERS),
        "conditions": " ".join(entry[0] for entry in CORNERS.values()),
        "sram_conditions": " ".join(entry[1] for entry in CORNERS.values()),
        "sram": SRAM,
        "odb": odb.resolve(),
        "sdc": sdc.resolve(),
        "rc": Path(__file__).resolve().parent.parent / "flow" / "rc.tcl",
        "spefs": " ".join(f"{corner} {path.resolve()}" for corner, path in zip(CORNERS, spefs)) if fresh else "",
    }

    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(SESSION % values)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(arguments.threads), script.name],
                                capture_output=True, text=True, timeout=1800)
    except FileNotFoundError:
        fail("openroad is not on PATH")
    except subprocess.TimeoutExpired:
        fail("openroad timed out")
    finally:
        os.unlink(script.name)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "DONE" not in lines:
        fail(f"openroad failed ({result.returncode}):\n" + "\n".join((result.stdout + result.stderr).splitlines()[-20:]))

    parasitics = None
    latencies = {}
    stages = {}
    for line in lines:
        if line.startswith("PARASITICS "):
            parasitics = line.split()[1]
        elif line.startswith("SINK "):
            match = re.fullmatch(r"SINK (\S+) (\S+) (\S+) (-?[\d.]+)", line)
            if not match:
                fail(f"unparsed line: {line}")
            clock, corner, pin, time = match.groups()
            latencies.setdefault((clock, corner), {})[pin] = float(time)
        elif line.startswith("STAGES "):
            match = re.fullmatch(r"STAGES (\S+) (\d+) (\d+) (\S+)", line)
            if not match:
                fail(f"unparsed line: {line}")
            pin, depth, fanout, widest = match.groups()
            stages[pin] = (int(depth), int(fanout), widest)
    if parasitics is None:
        fail("the session did not say which parasitics it used")

    rows = []
    failures = []
    for clock in DOMAINS:
        for corner in CORNERS:
            times = latencies.get((clock, corner))
            if not times:
                fail(f"no sink of {clock} at the {corner} corner")
            early_pin = min(times, key=times.get)
            late_pin = max(times, key=times.get)
            skew = times[late_pin] - times[early_pin]
            insertion = times[late_pin]
            verdict = "pass" if skew <= SKEW_LIMIT and insertion <= INSERTION_LIMIT else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{clock} {corner}")
            rows.append(f"{clock:<6} {corner:<8} {len(times):>6} {times[early_pin]:>9.3f} {insertion:>9.3f} {skew:>7.3f}  "
                        f"{verdict:<4}  {early_pin}  {late_pin}")

    # tree depth and the widest net per domain, from the sinks' own paths
    tree_rows = []
    for clock in DOMAINS:
        pins = set()
        for corner in CORNERS:
            pins.update(latencies.get((clock, corner), {}))
        missing = [pin for pin in pins if pin not in stages]
        if missing:
            fail(f"no stage count for {missing[0]}")
        depths = [stages[pin][0] for pin in pins]
        widest = max((stages[pin][1:] for pin in pins), key=lambda entry: entry[0])
        tree_rows.append(f"{clock:<6} {min(depths):>9} {max(depths):>9} {widest[0]:>7}  {widest[1]}")

    report = [
        f"database {odb}",
        f"parasitics {'sign-off extraction' if parasitics == 'sign-off' else 'placement estimate'}",
        f"limits: skew {SKEW_LIMIT} ns, insertion delay {INSERTION_LIMIT} ns (late latency of the rising edge) at every corner",
        "",
        f"{'clock':<6} {'corner':<8} {'sinks':>6} {'earliest':>9} {'latest':>9} {'skew':>7}  {'':<4}  earliest sink, latest sink",
        *rows,
        "",
        "stages from the clock port to a sink (clock mux, buffers, inverters, gates), and the largest fanout on the way, antenna diodes aside",
        f"{'clock':<6} {'fewest':>9} {'most':>9} {'fanout':>7}  net",
        *tree_rows,
        "",
        f"result {'FAIL ' + ', '.join(failures) if failures else 'pass'}",
    ]
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

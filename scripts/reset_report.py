#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

# reset of the domain control table: its controller and clock
RESETS = {
    "PCLK configuration": ("u_cfg_reset", "pclk"),
    "PCLK datapath": ("u_pclk_reset", "pclk"),
    "MCLK": ("u_mclk_reset", "mclk"),
    "OCLK": ("u_oclk_reset", "oclk"),
    "RCLK": ("u_rclk_reset", "rclk"),
}
# region of each stage flop, by its index in the controller's stage_q
REGIONS = {
    "u_pclk_reset": ["filter", "fetch", "writeback", "output", "line pair 0", "line pair 1", "fetch channel",
                     "writeback channel", "solver iteration 0", "solver iteration 1"],
    "u_oclk_reset": ["monitors", "output port"],
}
SPREAD_LIMIT = 2.0
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C", "slow_1p08V_125C"),
    "typical": ("typ_1p20V_25C", "typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C", "fast_1p32V_m40C"),
}
ASYNC_PINS = ("RESET_B", "SET_B")

# For each stage flop's fanout, the release's late arrival at every asynchronous pin at every corner, with the
# stage flop it starts from, recovery slack at the slow corner and removal slack at the fast one. Then the worst
# recovery and removal of the design.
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
sta::set_recovery_removal_checks_enabled 1

proc endpoints {flops corner delay} {
  return [find_timing_paths -from $flops -corner $corner -path_delay $delay -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
}

foreach controller {%(controllers)s} {
  set flops [get_cells -quiet "$controller.stage_q*"]
  puts "FLOPS $controller [llength $flops]"
  if {![llength $flops]} {
    continue
  }
  foreach corner {%(corners)s} {
    foreach path [endpoints $flops $corner max] {
      set pin [sta::get_full_name [get_property $path endpoint]]
      set start [sta::get_full_name [get_property $path startpoint]]
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      puts "ARRIVAL $controller $corner $pin $start [format %%.4f $arrival] [format %%.4f [get_property $path slack]]"
    }
    if {$corner eq "fast"} {
      foreach path [endpoints $flops $corner min] {
        puts "REMOVAL $controller $corner [sta::get_full_name [get_property $path endpoint]] [format %%.4f [get_property $path slack]]"
      }
    }
  }
}
# each stage flop's tree at slow: cells passed, depth in cells, and the stage with the slowest output
set scene [sta::find_scene slow]
foreach controller {%(controllers)s} {
  foreach flop [get_cells -quiet "$controller.stage_q*"] {
    set name [get_full_name $flop]
    set queue [list [list [get_nets -of_objects [get_pins $name/Q]] 0]]
    set seen {}
    set cells 0
    set depth 0
    set worst {"" 0.0 0.0}
    while {[llength $queue]} {
      lassign [lindex $queue 0] net level
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [get_full_name $net]]} {
        continue
      }
      dict set seen [get_full_name $net] 1
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        if {[get_property $load lib_pin_name] in {RESET_B SET_B}} {
          set depth [expr {max($depth, $level)}]
          continue
        }
        if {![regexp {^sg13g2_(buf|inv|nand|nor|and|or|a21|o21)} $master]} {
          continue
        }
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {$next eq "" || [dict exists $seen [get_full_name $next]]} {
            continue
          }
          set onward 0
          foreach next_load [get_pins -quiet -of_objects $next -filter "direction == input"] {
            if {[get_property $next_load lib_pin_name] in {RESET_B SET_B} ||
                [regexp {^sg13g2_(buf|inv|nand|nor|and|or|a21|o21)} [get_property [get_cells -of_objects $next_load] ref_name]]} {
              set onward 1
            }
          }
          if {!$onward} {
            continue
          }
          incr cells
          set slew [get_property $output slew_max]
          if {$slew > [lindex $worst 1]} {
            set worst [list "[get_full_name $cell] $master" $slew [expr {[$next capacitance $scene max] * 1e15}]]
          }
          lappend queue [list $next [expr {$level + 1}]]
        }
      }
    }
    lassign $worst stage slew load
    puts "TREE $controller $name/Q $cells $depth [format %%.3f $slew] [format %%.1f $load] $stage"
  }
}

foreach corner {slow fast} delay {max min} {
  set path [lindex [find_timing_paths -corner $corner -path_delay $delay -path_group asynchronous -sort_by_slack -group_path_count 1] 0]
  if {$path ne ""} {
    puts "WORST $corner $delay [sta::get_full_name [get_property $path endpoint]] [format %%.4f [get_property $path slack]]"
  }
}
puts "DONE"
"""


def fail(message):
    print(f"reset_report: {message}", file=sys.stderr)
    sys.exit(1)


def asynchronous(pin):
    return pin.rsplit("/", 1)[-1] in ASYNC_PINS


def region(controller, start):
    match = re.fullmatch(re.escape(controller) + r"\.stage_q(?:\\?\[(\d+)\\?\])?(?:\$\S*)?/\S+", start)
    if not match:
        fail(f"{start} is no stage flop of {controller}")
    names = REGIONS.get(controller, ["all"])
    index = int(match.group(1) or 0)
    if index >= len(names):
        fail(f"{start}: no region for stage {index} of {controller}")
    return names[index]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", nargs="?", default="build/flow/final.odb")
    parser.add_argument("--sdc", default="constraints/odp_slice_func.sdc")
    parser.add_argument("--parasitics", default="build/signoff/full/parasitics")
    parser.add_argument("--report", default="build/flow/reports/reset_report.txt")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    odb = Path(arguments.odb)
    sdc = Path(arguments.sdc)
    for path in (odb, sdc):
        if not path.is_file():
            fail(f"no file {path}")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")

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
        "controllers": " ".join(controller for controller, _ in RESETS.values()),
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
    flops = {}
    arrivals = {}
    recovery = {}
    removal = {}
    worst = {}
    trees = []
    for line in lines:
        words = line.split()
        if not words or words[0] not in ("PARASITICS", "FLOPS", "ARRIVAL", "REMOVAL", "WORST", "TREE"):
            continue
        try:
            if words[0] == "PARASITICS":
                parasitics = words[1]
            elif words[0] == "FLOPS":
                flops[words[1]] = int(words[2])
            elif words[0] == "ARRIVAL":
                controller, corner, pin, start, arrival, slack = words[1:5] + [float(words[5]), float(words[6])]
                if asynchronous(pin):
                    arrivals.setdefault((controller, corner), {})[pin] = (arrival, region(controller, start))
                    if corner == "slow":
                        recovery.setdefault(controller, []).append((slack, pin))
            elif words[0] == "REMOVAL":
                controller, corner, pin, slack = words[1], words[2], words[3], float(words[4])
                if asynchronous(pin):
                    removal.setdefault(controller, []).append((slack, pin))
            elif words[0] == "TREE":
                controller, start, cells, depth, slew, load, stage, master = words[1:9]
                trees.append((controller, region(controller, start), int(cells), int(depth), float(slew), float(load), stage, master))
            else:
                worst[(words[1], words[2])] = (float(words[4]), words[3])
        except (IndexError, ValueError):
            fail(f"unparsed line: {line}")
    if parasitics is None:
        fail("the session did not say which parasitics it used")

    rows = []
    failures = []
    for reset, (controller, clock) in RESETS.items():
        if not flops.get(controller):
            fail(f"no stage flop of {controller} in the database")
        if controller not in recovery or controller not in removal:
            fail(f"the stage flops of {controller} reach no asynchronous pin")
        worst_recovery = min(recovery[controller])
        worst_removal = min(removal[controller])
        for corner in CORNERS:
            found = arrivals.get((controller, corner))
            if not found:
                fail(f"no release arrival of {controller} at the {corner} corner")
            by_region = {}
            for arrival, name in found.values():
                by_region.setdefault(name, []).append(arrival)
            names = REGIONS.get(controller, ["all"])
            if len(names) > 1:
                for name in names:
                    times = by_region.get(name)
                    if not times:
                        fail(f"the {name} stage flop of {controller} reaches no asynchronous pin at the {corner} corner")
                    rows.append(f"{reset:<19} {name:<19} {clock:<5} {corner:<8} {1:>6} {len(times):>5} {min(times):>9.3f} "
                                f"{max(times):>9.3f} {max(times) - min(times):>6.3f}")
            times = [arrival for arrival, _ in found.values()]
            spread = max(times) - min(times)
            good = spread <= SPREAD_LIMIT and worst_recovery[0] >= 0 and worst_removal[0] >= 0
            if not good:
                failures.append(f"{reset} {corner}")
            rows.append(f"{reset:<19} {'domain':<19} {clock:<5} {corner:<8} {flops[controller]:>6} {len(times):>5} {min(times):>9.3f} "
                        f"{max(times):>9.3f} {spread:>6.3f} {worst_recovery[0]:>9.3f} {worst_removal[0]:>8.3f}  "
                        f"{'pass' if good else 'FAIL'}")

    if not trees:
        fail("the session gave no release tree")
    tree_rows = []
    for reset, (controller, clock) in RESETS.items():
        for entry in sorted(entry for entry in trees if entry[0] == controller):
            _, name, cells, depth, slew, load, stage, master = entry
            tree_rows.append(f"{reset:<19} {name:<19} {cells:>5} {depth:>5} {slew:>6.3f} {load:>7.1f}  {stage} ({master})")

    design = []
    for (corner, delay), check in (("slow", "max"), "recovery"), (("fast", "min"), "removal"):
        if (corner, delay) not in worst:
            fail(f"no {check} check at the {corner} corner")
        slack, pin = worst[(corner, delay)]
        if slack < 0:
            failures.append(f"design {check}")
        design.append(f"worst {check} at the {corner} corner {slack:.3f} ns at {pin}")

    report = [
        f"database {odb}",
        f"parasitics {'sign-off extraction' if parasitics == 'sign-off' else 'placement estimate'}",
        f"limits: release arrival spread {SPREAD_LIMIT} ns in each domain at each corner, recovery (slow) and removal (fast) slack at least 0",
        "",
        f"{'reset':<19} {'region':<19} {'clock':<5} {'corner':<8} {'stages':>6} {'pins':>5} {'earliest':>9} {'latest':>9} {'spread':>6} "
        f"{'recovery':>9} {'removal':>8}",
        *rows,
        "",
        "release trees at the slow corner: cells from the stage flop to the asynchronous pins, depth in cells, and the",
        "stage with the slowest output (slew in ns, load in fF)",
        f"{'reset':<19} {'region':<19} {'cells':>5} {'depth':>5} {'slew':>6} {'load':>7}  stage",
        *tree_rows,
        "",
        *design,
        "",
        f"result {'FAIL ' + ', '.join(failures) if failures else 'pass'}",
    ]
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

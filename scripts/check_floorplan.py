#!/usr/bin/env python3
import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # the database module only exists inside openroad's interpreter
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
DIE = [(0, 0), (1566.72, 0), (1566.72, 587.52), (2350.08, 587.52), (2350.08, 1468.8), (0, 1468.8)]
NOTCH_X, NOTCH_Y = 1566.72, 587.52
HALO = 20.0
CHANNEL = 120.0
CHAINS = 8
PLANNED_UTILIZATION = 53.0
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PENDING = os.path.join(REPOSITORY, "signoff", "pending")
UTILIZATION_KEY = "placed_utilization"

# regions of the floorplan table: instance, lower strip, upper strip, box, channel mouth
PAIRS = [
    ("line buffer", "u_line_ram_0", "u_line_ram_1", (60, 190, 845, 946), "east"),
    ("line buffer", "u_line_ram_2", "u_line_ram_3", (60, 190, 845, 946), "east"),
    ("fetch", "u_fetch_ram_0", "u_fetch_ram_1", (60, 986, 845, 1344), "east"),
    ("writeback", "u_wb_ram_0", "u_wb_ram_1", (1545, 986, 2330, 1344), "west"),
]

CLOCK_PORTS = {"pclk", "oclk", "mclk", "rclk", "scan_clk"}
RESET_PORTS = {"pclk_rst_n", "oclk_rst_n", "mclk_rst_n", "rclk_rst_n"}

failures = []
misses = []


def check(condition, label, detail=""):
    print(f"{'pass' if condition else 'FAIL'}  {label}{': ' + detail if detail else ''}")
    if not condition:
        failures.append(label)


def pending_figure(path, key):
    """The first percentage of the open item under key, None if there is no such row."""
    if not os.path.isfile(path):
        sys.exit(f"no list of open items {path}")
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if not fields or fields[0].startswith("#") or fields[0] != key:
                continue
            figure = re.search(r"(\d+(?:\.\d+)?)\s*%", fields[1] if len(fields) > 1 else "")
            if figure is None:
                sys.exit(f"{path}: the row {key} gives no figure in percent")
            return float(figure.group(1))
    return None


def microns(value):
    return value / UNITS


def box_of(shape):
    return tuple(microns(value) for value in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_repeater(inst):
    name = inst.getMaster().getName()
    return name.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate"))


def upstream(iterm):
    """The cell or port that drives an input, looking through buffers and inverters."""
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0]
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if not is_repeater(inst):
            return inst
        iterm = inst.findITerm("A")
    return None


def loads(net):
    """The inputs and ports that a net reaches, looking through buffers and inverters."""
    found, waiting = [], [net]
    while waiting:
        current = waiting.pop()
        found += [("port", bterm) for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if is_repeater(inst):
                output = [each for each in inst.getITerms() if each.isOutputSignal()]
                if output and output[0].getNet() is not None:
                    waiting.append(output[0].getNet())
            else:
                found.append(("pin", iterm))
    return found


def clock_root(iterm):
    """The functional clock port behind a clock pin, through the clock mux's functional input."""
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_mux2"):
            iterm = inst.findITerm("A0")
        elif "lgcp" in master:
            iterm = inst.findITerm("CLK")
        elif is_repeater(inst):
            iterm = inst.findITerm("A")
        else:
            return None
    return None


def plain_name(inst):
    return inst.getName().replace("\\", "")


parser = argparse.ArgumentParser(description="Holds a placed database to the floorplan and scan targets.")
parser.add_argument("odb", help="placed database")
parser.add_argument("--max-utilization", type=float, default=PLANNED_UTILIZATION,
                    help="highest utilization of the notched core, in percent")
parser.add_argument("--wrappers", help="crossing wrappers and their flops, written by synthesis; by default "
                    "1_synth_wrappers.txt beside the database")
parser.add_argument("--pending", default=PENDING,
                    help=f"open items; a utilization over the target passes only while the row {UTILIZATION_KEY} "
                         "lists it with a figure no better than the measured one, by default signoff/pending")
parser.add_argument("--routed", action="store_true",
                    help="report utilization without judging it: the target is the placed figure, before the clock tree, "
                         "hold buffers, fill and diodes")
arguments = parser.parse_args()
if not os.path.isfile(arguments.odb):
    sys.exit(f"no database {arguments.odb}")
wrapper_file = arguments.wrappers or os.path.join(os.path.dirname(os.path.abspath(arguments.odb)), "1_synth_wrappers.txt")
if not os.path.isfile(wrapper_file):
    sys.exit(f"no list of crossing wrappers {wrapper_file}")
wrapper_of = {}
with open(wrapper_file) as handle:
    for line in handle:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) < 2:
            sys.exit(f"{wrapper_file}: unparsed line '{line.strip()}'")
        for flop in fields[2:]:
            wrapper_of[flop] = f"{fields[0]} ({fields[1]})"
if not wrapper_of:
    sys.exit(f"{wrapper_file} lists no flop")

database = odb.dbDatabase.create()
database = odb.read_db(database, arguments.odb)
if database is None or database.getChip() is None:
    sys.exit(f"{arguments.odb} is no database")
block = database.getChip().getBlock()
tech = database.getTech()
UNITS = block.getDbUnitsPerMicron()
instances = list(block.getInsts())

# outline
die = [(microns(point.getX()), microns(point.getY())) for point in block.getDieAreaPolygon().getPoints()]
corners = {point for point in die}
check(corners == set(DIE), "outline", f"die corners {sorted(corners)}")
core = [(microns(point.getX()), microns(point.getY())) for point in block.getCoreAreaPolygon().getPoints()]
if core[0] == core[-1]:
    core = core[:-1]
core_area = polygon_area(core)
check(all(0 <= x <= DIE[3][0] and 0 <= y <= DIE[4][1] and not (x > NOTCH_X and y < NOTCH_Y) for x, y in core), "core inside the notched die")

# macros
srams = {inst.getName(): inst for inst in instances if inst.getMaster().getName() == SRAM}
check(len(srams) == 8, "eight srams", f"{len(srams)} found")


def find_sram(name):
    found = [inst for full, inst in srams.items() if f".{name}." in f".{full}"]
    return found[0] if len(found) == 1 else None


macro_boxes = []
for region, lower_name, upper_name, area, mouth in PAIRS:
    lower, upper = find_sram(lower_name), find_sram(upper_name)
    if lower is None or upper is None:
        check(False, f"{region} pair {lower_name}, {upper_name}", "instances not found")
        continue
    for inst, orientation in ((lower, "MX"), (upper, "R0")):
        name = inst.getName().split(".")[-2]
        box = box_of(inst.getBBox())
        macro_boxes.append(box)
        inside = area[0] - 0.5 <= box[0] and area[1] - 0.5 <= box[1] and box[2] <= area[2] + 0.5 and box[3] <= area[3] + 0.5
        check(inside, f"{name} in the {region} region", f"{box}")
        check(inst.getOrient() == orientation, f"{name} orientation {orientation}", inst.getOrient())
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} fixed", inst.getPlacementStatus())
        grid = tech.getManufacturingGrid()
        check(all(value % grid == 0 for value in (inst.getBBox().xMin(), inst.getBBox().yMin())), f"{name} on the manufacturing grid")
    gap = microns(upper.getBBox().yMin() - lower.getBBox().yMax())
    check(abs(gap - CHANNEL) < 0.01, f"{lower_name}/{upper_name} channel", f"{gap:.2f} um")
    channel = (microns(lower.getBBox().xMin()), microns(lower.getBBox().yMax()) + HALO,
               microns(lower.getBBox().xMax()), microns(upper.getBBox().yMin()) - HALO)
    edge = channel[2] if mouth == "east" else channel[0]
    soft = [box_of(blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
    at_mouth = [box for box in soft if box[1] <= channel[1] + 0.01 and box[3] >= channel[3] - 0.01 and min(abs(box[0] - edge), abs(box[2] - edge)) < 0.01]
    check(bool(at_mouth), f"{lower_name}/{upper_name} soft blockage at the {mouth} mouth")

touching = [(one, other) for index, one in enumerate(macro_boxes) for other in macro_boxes[index + 1:] if overlap(grown(one, HALO), other)]
check(not touching, "srams apart by their halos", f"{touching[:1]}")

# keep-outs
halos = [grown(box, HALO - 0.01) for box in macro_boxes]
rows_in_halo = [row.getName() for row in block.getRows() if any(overlap(box_of(row.getBBox()), halo) for halo in halos)]
check(not rows_in_halo, "rows end at the halos", f"{len(rows_in_halo)} rows reach into a halo")
cells = [inst for inst in instances if inst.getMaster().getType() != "BLOCK"]
unplaced = [inst.getName() for inst in cells if not inst.isPlaced()]
check(not unplaced, "every cell placed", f"{len(unplaced)} unplaced")
in_halo = [inst.getName() for inst in cells if inst.isPlaced() and any(overlap(box_of(inst.getBBox()), halo) for halo in halos)]
check(not in_halo, "no cell in a sram halo", f"{len(in_halo)} cells, first {in_halo[:3]}")
in_notch = [inst.getName() for inst in cells if inst.isPlaced() and overlap(box_of(inst.getBBox()), (NOTCH_X, 0, DIE[3][0], NOTCH_Y))]
check(not in_notch, "no cell in the notch", f"{len(in_notch)} cells")

# Utilization of the notched core on the basis that fixed the outline: every placed cell (scan flops,
# port and tie buffers, repair buffers, reset trees and spare cells in, fill and decap out) and the srams,
# before the clock tree. A miss passes only while it is listed in the open items, and is still printed.
counted = [inst for inst in cells if not inst.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap"))]
cell_area = sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight()) for inst in counted)
macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in macro_boxes)
utilization = 100 * (cell_area + macro_area) / core_area
print(f"      cells {len(counted)}, cell area {cell_area:.0f} um2, sram area {macro_area:.0f} um2, "
      f"notched core {core_area:.0f} um2")
if arguments.routed:
    print(f"      routed utilization {utilization:.1f}% (every cell, reported beside the placed figure, not a target)")
else:
    target = f"{utilization:.1f}% (at most {arguments.max_utilization:g}%)"
    listed = pending_figure(arguments.pending, UTILIZATION_KEY)
    where = os.path.abspath(arguments.pending)
    if where.startswith(REPOSITORY + os.sep):
        where = os.path.relpath(where, REPOSITORY)
    if utilization <= arguments.max_utilization:
        check(True, "utilization", target)
        check(listed is None, f"no row {UTILIZATION_KEY} in {where}", "" if listed is None else "the target is met")
    elif listed is None:
        check(False, "utilization", f"{target}, no row {UTILIZATION_KEY} in {where}")
    elif listed < round(utilization, 1):
        check(False, "utilization", f"{target}, {where} lists {listed:.1f}%")
    else:
        print(f"MISS  utilization: {target}, listed in {where} at {listed:.1f}%")
        misses.append("utilization")

# Spare cells and revision ties are fixed where the floorplan put them, and count in the utilization above.
SPARE = re.compile(r"^(u_spare_\w+|g_spare_grid\[\d+\]\.u_cluster|u_register_port\.u_revision_\d)\.")
spares = [inst for inst in cells if SPARE.match(plain_name(inst))]
check(spares, "spare cells and revision ties in the database", f"{len(spares)}")
loose = [plain_name(inst) for inst in spares if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
check(not loose, "spare cells and revision ties fixed", f"{len(loose)} not fixed, first {loose[:3]}")
spare_area = sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight()) for inst in spares)
print(f"      spare cells and revision ties {len(spares)}, {spare_area:.0f} um2, {100 * spare_area / core_area:.2f}% of the notched core")

# pins


def side_of(name):
    if name.startswith(("pix_", "scan_")) or name in CLOCK_PORTS | RESET_PORTS:
        return "west"
    if name.startswith(("rd_", "wr_")):
        return "north"
    if name.startswith("reg_"):
        return "south"
    if name.startswith("drv_"):
        return "notch"
    return None


def pin_ok(side, layer, box):
    if side == "west":
        return layer == "Metal3" and box[0] == 0
    if side == "north":
        return layer == "Metal2" and box[3] == DIE[4][1] and 845 <= box[0] and box[2] <= 1545.12
    if side == "south":
        return layer == "Metal2" and box[1] == 0 and 880 <= box[0] and box[2] <= 1500
    if side == "notch":
        on_upright = layer == "Metal3" and box[2] == NOTCH_X and box[3] <= NOTCH_Y
        on_level = layer == "Metal2" and box[1] == NOTCH_Y and box[0] >= NOTCH_X
        return on_upright or on_level
    return False


misplaced, unknown, supply_wrong = [], [], []
for bterm in block.getBTerms():
    name = bterm.getName()
    shapes = [(box.getTechLayer().getName(), box_of(box)) for pin in bterm.getBPins() for box in pin.getBoxes()]
    if bterm.getSigType() in ("POWER", "GROUND"):
        if not shapes or any(layer != "TopMetal2" for layer, _ in shapes):
            supply_wrong.append(name)
        continue
    side = side_of(name)
    if side is None:
        unknown.append(name)
    elif not shapes or not all(pin_ok(side, layer, box) for layer, box in shapes):
        misplaced.append(f"{name} {shapes[:1]}")
check(not unknown, "every port belongs to an interface", ", ".join(unknown[:5]))
check(not misplaced, "pins on their sides, Metal2 and Metal3", "; ".join(misplaced[:5]))
supplies = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")]
check(sorted(supplies) == ["VDD", "VSS"] and not supply_wrong, "supply pins on TopMetal2", ", ".join(supplies + supply_wrong))

# routing layers and tracks
levels = {layer.getRoutingLevel(): layer.getName() for layer in tech.getLayers() if layer.getRoutingLevel() > 0}
check(levels.get(block.getMinRoutingLayer()) == "Metal2" and levels.get(block.getMaxRoutingLayer()) == "Metal5",
      "signal routing on Metal2 to Metal5", f"{levels.get(block.getMinRoutingLayer())} to {levels.get(block.getMaxRoutingLayer())}")
grids = {grid.getTechLayer().getName(): grid for grid in block.getTrackGrids()}
for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    grid = grids.get(name)
    pitches = (microns(grid.getGridPatternX(0)[2]), microns(grid.getGridPatternY(0)[2])) if grid and grid.getNumGridPatternsX() and grid.getNumGridPatternsY() else None
    check(pitches == (0.48, 0.42), f"{name} tracks on the cell grid", f"{pitches}")

# power grid over the srams
for inst in srams.values():
    box = box_of(inst.getBBox())
    straps = {"VDD": 0, "VSS": 0}
    for net_name in straps:
        net = block.findNet(net_name)
        for wire in net.getSWires() if net else []:
            for shape in wire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() == "Metal5" and overlap(box_of(shape), box):
                    straps[net_name] += 1
    check(min(straps.values()) >= 2, f"Metal5 straps over {inst.getName().split('.')[-2]}", f"{straps}")
    unconnected = [iterm.getMTerm().getName() for iterm in inst.getITerms() if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
    check(not unconnected, f"{inst.getName().split('.')[-2]} supplies connected", ", ".join(unconnected))

# scan
flops = {inst.getName(): inst for inst in instances if inst.getMaster().getName().startswith("sg13g2_sdf")}
registers = {plain_name(inst): inst for inst in instances if inst.getMaster().isSequential() and inst.getMaster().getType() != "BLOCK"
             and "lgcp" not in inst.getMaster().getName()}
# A register also goes by the names of its output nets, as in sign-off's checks: a change on metal alone
# makes a wrapper's flop of a spare cell, whose instance keeps the spare's name.
aliases = {iterm.getNet().getName().replace("\\", ""): inst for inst in registers.values() for iterm in inst.getITerms()
           if iterm.isOutputSignal() and iterm.getNet() is not None}
absent = [flop for flop in wrapper_of if flop not in registers and flop not in aliases]
check(not absent, "flops of the crossing wrappers in the database", f"{len(absent)} of {len(wrapper_of)} missing, first {absent[:3]}")
plain = [name for name, inst in registers.items() if inst.getName() not in flops and name not in wrapper_of and not SPARE.match(name)]
check(not plain, "every flop outside the crossing wrappers and the spares is a scan flop", f"{len(plain)} plain, first {plain[:3]}")
scanned_spares = [name for name, inst in registers.items() if inst.getName() in flops and SPARE.match(name)]
check(not scanned_spares, "spare flops stay off the chains", f"{len(scanned_spares)}, first {scanned_spares[:3]}")
domain = {name: clock_root(inst.findITerm("CLK")) for name, inst in flops.items()}
untraced = [name for name, root in domain.items() if root not in CLOCK_PORTS - {"scan_clk"}]
check(not untraced, "every scan flop on a functional clock", f"{len(untraced)}, first {untraced[:3]}")
scan_enable = block.findBTerm("scan_en")
loose = [name for name, inst in flops.items() if upstream(inst.findITerm("SCE")) != scan_enable]
check(not loose, "scan enables on scan_en", f"{len(loose)}, first {loose[:3]}")


visited, lengths = set(), {}
for index in range(CHAINS):
    label = f"chain {index}"
    start, end = block.findBTerm(f"scan_in[{index}]"), block.findBTerm(f"scan_out[{index}]")
    if start is None or end is None or start.getNet() is None:
        check(False, label, "scan ports missing or open")
        continue
    chain, net, ending, problem = [], start.getNet(), None, ""
    while net is not None:
        reached = loads(net)
        scan_pins = [iterm for kind, iterm in reached if kind == "pin" and iterm.getMTerm().getName() == "SCD"]
        ports = [bterm for kind, bterm in reached if kind == "port"]
        if end in ports:
            ending = end
        if len(scan_pins) > 1:
            problem = f"{len(scan_pins)} scan inputs on one net"
            break
        if not scan_pins:
            break
        inst = scan_pins[0].getInst()
        if inst.getName() in visited or len(chain) > len(flops):
            problem = "loops back"
            break
        visited.add(inst.getName())
        chain.append(inst)
        net = inst.findITerm("Q").getNet()
    if problem or ending is None or not chain:
        check(False, label, problem or "does not reach its scan output")
        continue
    domains = {domain[inst.getName()] for inst in chain}
    check(len(domains) == 1, f"{label} in one clock domain", ", ".join(sorted(map(str, domains))))
    last = plain_name(chain[-1])
    check(last not in wrapper_of, f"{label} ends off the crossing wrappers", f"{last} of {wrapper_of.get(last, 'no wrapper')}")
    crossing = [plain_name(inst) for inst in chain if plain_name(inst) in wrapper_of]
    check(not crossing, f"{label} holds no flop of a crossing wrapper",
          f"{len(crossing)}, first {crossing[0]} of {wrapper_of[crossing[0]]}" if crossing else "")
    lengths.setdefault(domains.pop(), []).append(len(chain))
missing = len(flops) - len(visited)
check(missing == 0, "every scan flop on a chain", f"{missing} left out")
for clock, sizes in sorted(lengths.items()):
    check(max(sizes) - min(sizes) <= 2, f"{clock} chains balanced", f"lengths {sizes}")
print(f"      chains {sum(len(sizes) for sizes in lengths.values())}, scan flops {len(flops)}, by domain "
      + ", ".join(f"{clock} {sizes}" for clock, sizes in sorted(lengths.items())))

if failures:
    print(f"{len(failures)} failed" + (f", {len(misses)} missed and listed as open" if misses else ""))
elif misses:
    print(f"floorplan and scan targets met except {', '.join(misses)}, which is listed as open")
else:
    print("floorplan and scan targets met")
sys.exit(1 if failures else 0)

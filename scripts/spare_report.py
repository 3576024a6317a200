#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import odb
from openroad import Design, Tech

CLOCK_PORTS = {"pclk", "oclk", "mclk", "rclk"}
FANOUT_LIMIT = 8
REACH = 100.0
CLUSTER = re.compile(r"^(u_spare_\w+|g_spare_grid\[\d+\]\.u_cluster)\.")
REVISION = re.compile(r"^u_register_port\.u_revision_(\d)\.u_(high|low)$")
# domains whose clock and reset each control cluster must reach
NEEDS = {
    "u_spare_rclk_0": ["rclk"],
    "u_spare_rclk_1": ["rclk"],
    "u_spare_rclk_2": ["rclk"],
    "u_spare_oclk": ["oclk"],
    "u_spare_pclk_reset": ["pclk"],
    "u_spare_mclk_reset": ["mclk"],
    "u_spare_fetch": ["pclk"],
    "u_spare_writeback": ["pclk"],
    "u_spare_config": ["pclk"],
}

failures = []


def check(condition, label, detail=""):
    print(f"{'pass' if condition else 'FAIL'}  {label}{': ' + detail if detail else ''}")
    if not condition:
        failures.append(label)


def name_of(inst):
    return inst.getName().replace("\\", "")


def microns(value):
    return value / 1000.0


def center(inst):
    box = inst.getBBox()
    return (microns(box.xMin() + box.xMax()) / 2, microns(box.yMin() + box.yMax()) / 2)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms()
            if iterm.isInputSignal() and not iterm.getInst().getMaster().getName().startswith("sg13g2_antenna")]


def clock_root(iterm):
    """The clock port behind a clock pin, through buffers, inverters, clock gates and the clock mux's functional input."""
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_mux2"):
            iterm = inst.findITerm("A0")
        elif "lgcp" in master:
            iterm = inst.findITerm("CLK")
        elif master.startswith(("sg13g2_buf", "sg13g2_inv")):
            iterm = inst.findITerm("A")
        else:
            return None
    return None


def port_behind(iterm):
    """The port that drives a pin through buffers only."""
    for _ in range(16):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        source = driver(net)
        if source is None or not source.getInst().getMaster().getName().startswith("sg13g2_buf"):
            return None
        iterm = source.getInst().findITerm("A")
    return None


def pin_boxes(iterm):
    """The pin's Metal1 shapes, placed."""
    transform = iterm.getInst().getTransform()
    boxes = []
    for mpin in iterm.getMTerm().getMPins():
        for shape in mpin.getGeometry():
            corners = [odb.Point(shape.xMin(), shape.yMin()), odb.Point(shape.xMax(), shape.yMax())]
            for corner in corners:
                transform.apply(corner)
            boxes.append((min(corners[0].x(), corners[1].x()), min(corners[0].y(), corners[1].y()),
                          max(corners[0].x(), corners[1].x()), max(corners[0].y(), corners[1].y())))
    return boxes


def net_class(net):
    if CLUSTER.match(net.getName().replace("\\", "")):
        return "spare"
    if net.getSigType() == "CLOCK":
        return "clock"
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getName() == "CLK" and iterm.getInst().getMaster().isSequential():
            return "clock"
        if iterm.isInputSignal() and iterm.getMTerm().getName() in ("RESET_B", "SET_B"):
            return "reset"
    return "signal"


def covered_pins(block, pins):
    """Other nets' Metal1 and Metal2 wires over each pin: a change on Metal1 or Metal2 alone reaches
    such a pin only by moving that wire."""
    tile = 10000
    buckets = defaultdict(list)
    for key, (iterm, boxes) in pins.items():
        for box in boxes:
            for tx in range(box[0] // tile, box[2] // tile + 1):
                for ty in range(box[1] // tile, box[3] // tile + 1):
                    buckets[(tx, ty)].append((key, box, iterm.getNet()))
    found = defaultdict(set)
    path = odb.dbWirePath()
    part = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(part):
                shape = part.shape
                if shape.isVia() or shape.getTechLayer().getName() not in ("Metal1", "Metal2"):
                    continue
                box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                for tx in range(box[0] // tile, box[2] // tile + 1):
                    for ty in range(box[1] // tile, box[3] // tile + 1):
                        for key, pin_box, own in buckets.get((tx, ty), ()):
                            if own is not None and own.getId() == net.getId():
                                continue
                            if box[0] < pin_box[2] and pin_box[0] < box[2] and box[1] < pin_box[3] and pin_box[1] < box[3]:
                                found[key].add((net.getName().replace("\\", ""), net_class(net), shape.getTechLayer().getName()))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", nargs="?", default="build/flow/final.odb")
    parser.add_argument("--report", default="build/flow/reports/spare_reach.txt")
    parser.add_argument("--reach", type=float, default=REACH, help="radius around a cluster's center, um")
    arguments = parser.parse_args()
    if not Path(arguments.odb).is_file():
        sys.exit(f"spare_report: no file {arguments.odb}")

    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.odb)
    block = design.getBlock()

    clusters = defaultdict(list)
    revision = defaultdict(dict)
    for inst in block.getInsts():
        name = name_of(inst)
        match = CLUSTER.match(name)
        if match:
            clusters[match.group(1)].append(inst)
        match = REVISION.match(name)
        if match:
            revision[int(match.group(1))][match.group(2)] = inst
    check(clusters, "spare clusters in the database", f"{len(clusters)}")
    if not clusters:
        sys.exit(1)
    missing = sorted(set(NEEDS) - set(clusters))
    check(not missing, "every control cluster in the database", ", ".join(missing))

    # clock leaves and reset nets with a free slot under the fanout limit, by domain
    leaves = defaultdict(list)
    resets = defaultdict(list)
    for net in block.getNets():
        net_loads = loads(net)
        source = driver(net)
        if not net_loads or source is None or len(net_loads) >= FANOUT_LIMIT:
            continue
        spare_loads = [iterm for iterm in net_loads if CLUSTER.match(name_of(iterm.getInst()))]
        if spare_loads:
            continue
        clock_pins = [iterm for iterm in net_loads if iterm.getMTerm().getName() == "CLK" and iterm.getInst().getMaster().isSequential()]
        if clock_pins and source.getInst().getMaster().getName().startswith("sg13g2_buf"):
            domain = clock_root(clock_pins[0])
            if domain in CLOCK_PORTS:
                leaves[domain].append((center(source.getInst()), FANOUT_LIMIT - len(net_loads), name_of(source.getInst())))
        reset_pins = [iterm for iterm in net_loads if iterm.getMTerm().getName() in ("RESET_B", "SET_B")]
        if reset_pins:
            domain = clock_root(reset_pins[0].getInst().findITerm("CLK"))
            if domain in CLOCK_PORTS:
                resets[domain].append((center(source.getInst()), FANOUT_LIMIT - len(net_loads), net.getName().replace("\\", "")))
    for domain in sorted(CLOCK_PORTS):
        check(leaves[domain], f"{domain} clock leaves with a free slot", f"{len(leaves[domain])} leaves, {sum(slot for _, slot, _ in leaves[domain])} slots")
        check(resets[domain], f"{domain} reset tree nets with a free slot", f"{len(resets[domain])} nets")

    lines = [f"database {arguments.odb}", f"reach {arguments.reach:g} um from a cluster's center; slots under the fanout limit of {FANOUT_LIMIT}", "",
             f"{'cluster':<26} {'x':>7} {'y':>7} {'cells':>5} {'flops':>5}  " + "  ".join(f"{domain + ' clock/reset':>17}" for domain in sorted(CLOCK_PORTS))
             + "  scan_mode  nearest rclk leaf"]
    scan_missing = []
    for cluster in sorted(clusters, key=lambda name: (not name.startswith("u_spare"), int(re.sub(r"\D", "", name) or 0), name)):
        insts = clusters[cluster]
        points = [center(inst) for inst in insts]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        flops = sum(1 for inst in insts if inst.getMaster().isSequential())
        columns = []
        for domain in sorted(CLOCK_PORTS):
            near_leaves = [entry for entry in leaves[domain] if math.dist(entry[0], (x, y)) <= arguments.reach]
            near_resets = [entry for entry in resets[domain] if math.dist(entry[0], (x, y)) <= arguments.reach]
            columns.append(f"{sum(slot for _, slot, _ in near_leaves):>8}/{len(near_resets):<8}")
            if domain in NEEDS.get(cluster, []):
                check(near_leaves, f"{cluster} reaches a {domain} clock leaf with a free slot")
                check(near_resets, f"{cluster} reaches a {domain} reset tree net with a free slot")
        tap = [inst for inst in insts if name_of(inst).endswith(".u_scan_mode")]
        scan = bool(tap) and port_behind(tap[0].findITerm("A")) == "scan_mode"
        if not scan:
            scan_missing.append(cluster)
        nearest = min(leaves["rclk"], key=lambda entry: math.dist(entry[0], (x, y)), default=None)
        lines.append(f"{cluster:<26} {x:>7.1f} {y:>7.1f} {len(insts):>5} {flops:>5}  " + "  ".join(columns)
                     + f"  {'yes' if scan else 'NO':<9}  {nearest[2] + ' ' + format(math.dist(nearest[0], (x, y)), '.0f') + ' um' if nearest else '-'}")
    check(not scan_missing, "scan_mode reaches every cluster through its own buffer", ", ".join(scan_missing[:4]))

    # for each control cluster, the nearest leaves and reset nets of every domain within reach
    lines += ["", "control clusters: nearest clock leaves (free slots) and reset tree nets (free slots) within reach, by domain"]
    for cluster in sorted(name for name in clusters if name in NEEDS):
        points = [center(inst) for inst in clusters[cluster]]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        for domain in sorted(CLOCK_PORTS):
            near_leaves = sorted((math.dist(entry[0], (x, y)), entry[2], entry[1]) for entry in leaves[domain] if math.dist(entry[0], (x, y)) <= arguments.reach)
            near_resets = sorted((math.dist(entry[0], (x, y)), entry[2], entry[1]) for entry in resets[domain] if math.dist(entry[0], (x, y)) <= arguments.reach)
            if not near_leaves and not near_resets:
                continue
            lines.append(f"  {cluster} {domain}: clock " + (", ".join(f"{name} ({slots}, {distance:.0f} um)" for distance, name, slots in near_leaves[:3]) or "none")
                         + "; reset " + (", ".join(f"{name} ({slots}, {distance:.0f} um)" for distance, name, slots in near_resets[:3]) or "none"))

    # revision ties: both rails beside each bit, one of them open
    lines += ["", "revision bit  value  high tie (x, y)  low tie (x, y)  distance um"]
    for bit in range(4):
        pair = revision.get(bit, {})
        if set(pair) != {"high", "low"}:
            check(False, f"revision bit {bit} has a tie of each rail", f"found {sorted(pair)}")
            continue
        used = [side for side, inst in pair.items() if any(iterm.getNet() is not None and loads(iterm.getNet()) for iterm in inst.getITerms() if iterm.isOutputSignal())]
        check(len(used) == 1, f"revision bit {bit} reads exactly one tie", f"{used}")
        high, low = center(pair["high"]), center(pair["low"])
        distance = math.dist(high, low)
        check(distance <= 10.0, f"revision bit {bit} ties side by side", f"{distance:.1f} um")
        value = {"high": 1, "low": 0}.get(used[0], "?") if len(used) == 1 else "?"
        lines.append(f"{bit:>12}  {value:>5}  ({high[0]:.1f}, {high[1]:.1f})  ({low[0]:.1f}, {low[1]:.1f})  {distance:.1f}")

    # pins that a change on Metal1 or Metal2 alone must reach: every pin of a spare cell, and the open
    # output of each revision bit's unused tie
    pins = {}
    for cluster, insts in clusters.items():
        for inst in insts:
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pins[f"{name_of(inst)}/{iterm.getMTerm().getName()}"] = (iterm, pin_boxes(iterm))
    for bit, pair in revision.items():
        for side, inst in pair.items():
            for iterm in inst.getITerms():
                if iterm.isOutputSignal() and not (iterm.getNet() is not None and loads(iterm.getNet())):
                    pins[f"{name_of(inst)}/{iterm.getMTerm().getName()}"] = (iterm, pin_boxes(iterm))
    covered = covered_pins(block, pins)
    worst = {}
    for key, entries in covered.items():
        kinds = {kind for _, kind, _ in entries}
        worst[key] = next(kind for kind in ("clock", "reset", "signal", "spare") if kind in kinds)
    by_class = Counter(worst.values())
    lines += ["", f"pins of spare cells and open revision ties: {len(pins)}; under a Metal1 or Metal2 wire of another net: "
              f"{len(covered)}, of which {by_class['clock']} under a clock net, {by_class['reset']} under a reset net, "
              f"{by_class['signal']} under a signal net and {by_class['spare']} under a spare cluster's own tie net"]
    for key in sorted(covered):
        lines.append(f"  {key}: " + ", ".join(f"{name} ({kind}, {layer})" for name, kind, layer in sorted(covered[key])))
    # A revision bit must reach its other tie on Metal1 or Metal2 without moving a clock or reset net.
    for bit, pair in sorted(revision.items()):
        keys = [key for key in pins if key.startswith(f"u_register_port.u_revision_{bit}.")]
        held = [key for key in keys if worst.get(key) in ("clock", "reset")]
        check(keys and not held, f"revision bit {bit}: the open tie's pin is clear of clock and reset wires",
              ", ".join(f"{key} under {sorted(covered[key])}" for key in held))

    types = Counter(inst.getMaster().getName() for insts in clusters.values() for inst in insts)
    lines += ["", "spare cells by type: " + ", ".join(f"{name} {count}" for name, count in sorted(types.items())),
              f"spare cells {sum(types.values())} in {len(clusters)} clusters"]
    lines += ["", f"{len(failures)} failed" if failures else "spare cells and revision ties pass"]
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


main()

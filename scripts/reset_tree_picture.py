"""Draws one controller's reset release trees over the floorplan, wires coloured by tree level. Run with
`openroad -python`; ImageMagick turns the SVG into the PNG."""

import argparse
import math
import re
import subprocess
import sys

import odb

LEVELS = ["#e03030", "#f08c00", "#e0c000", "#40b040", "#3a7fe0", "#9050d0", "#606060"]
STAGE = "#000000"
SRAM = "#b8b8b8"
CORE = "#f2f2f2"
FENCE = "#e03030"
ASYNCHRONOUS = ("RESET_B", "SET_B")

parser = argparse.ArgumentParser(description="reset release trees over the floorplan")
parser.add_argument("odb")
parser.add_argument("png")
parser.add_argument("--controller", default="u_pclk_reset")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
if odb.read_db(database, arguments.odb) is None:
    sys.exit(f"cannot read {arguments.odb}")
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.xMax() / units
height = die.yMax() / units
scale = 1000.0 / width


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / units * scale, (height - (box.yMin() + box.yMax()) / 2 / units) * scale)


def is_buffer(inst):
    return inst.getMaster().getName().startswith("sg13g2_buf_")


def loads(net):
    return [iterm for iterm in net.getITerms() if not iterm.isOutputSignal()]


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def reaches_reset(net):
    for iterm in loads(net):
        inst = iterm.getInst()
        if iterm.getMTerm().getName() in ASYNCHRONOUS:
            return True
        if is_buffer(inst) and output_net(inst) is not None and reaches_reset(output_net(inst)):
            return True
    return False


# release nets past the stage flop's gates, found as the flow finds them
def release_nets(net, budget):
    if reaches_reset(net):
        return [net]
    found = []
    for iterm in loads(net):
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.isSequential() or master.isBlock() or output_net(inst) is None:
            continue
        cost = 0 if master.getName().startswith("sg13g2_inv_") else 1
        if cost <= budget:
            found += release_nets(output_net(inst), budget - cost)
    return found


lines = []
buffers = []
deepest = 0


def walk(net, level):
    global deepest
    driver = next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    if driver is None:
        return
    deepest = max(deepest, level)
    for iterm in loads(net):
        inst = iterm.getInst()
        lines.append((centre(driver), centre(inst), level))
        if is_buffer(inst) and output_net(inst) is not None:
            buffers.append((centre(inst), level))
            walk(output_net(inst), level + 1)


pattern = re.compile(re.escape(arguments.controller) + r"\.stage_q")
stages = [inst for inst in block.getInsts() if pattern.match(inst.getName())]
if not stages:
    sys.exit(f"no stage flop of {arguments.controller} in {arguments.odb}")
roots = 0
for stage in stages:
    for net in release_nets(stage.findITerm("Q").getNet(), 2):
        roots += 1
        walk(net, 0)

# ImageMagick's own SVG renderer drops stroke colours, so wires and areas are filled shapes
def wire(start, end, width, colour):
    (x1, y1), (x2, y2) = start, end
    length = max(math.hypot(x2 - x1, y2 - y1), 1e-6)
    dx = -(y2 - y1) / length * width / 2
    dy = (x2 - x1) / length * width / 2
    corners = f"{x1 + dx:.1f},{y1 + dy:.1f} {x2 + dx:.1f},{y2 + dy:.1f} {x2 - dx:.1f},{y2 - dy:.1f} {x1 - dx:.1f},{y1 - dy:.1f}"
    return f'<polygon points="{corners}" fill="{colour}"/>'


shapes = []
points = " ".join(f"{p.getX() / units * scale:.1f},{(height - p.getY() / units) * scale:.1f}" for p in block.getDieAreaPolygon().getPoints())
shapes.append(f'<polygon points="{points}" fill="{CORE}"/>')
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        x = box.xMin() / units * scale
        y = (height - box.yMax() / units) * scale
        w = (box.xMax() - box.xMin()) / units * scale
        h = (box.yMax() - box.yMin()) / units * scale
        shapes.append(f'<rect x="{x:.1f}" y="{y:.1f}" width="{w:.1f}" height="{h:.1f}" fill="{SRAM}"/>')
for region in block.getRegions():
    for box in region.getBoundaries():
        x = box.xMin() / units * scale
        y = (height - box.yMax() / units) * scale
        w = (box.xMax() - box.xMin()) / units * scale
        h = (box.yMax() - box.yMin()) / units * scale
        shapes.append(f'<rect x="{x:.1f}" y="{y:.1f}" width="{w:.1f}" height="{h:.1f}" fill="{FENCE}" fill-opacity="0.15"/>')

# leaves first, so that the upper levels stay visible
for start, end, level in sorted(lines, key=lambda line: -line[2]):
    shapes.append(wire(start, end, 0.5 if level == deepest else 1.2, LEVELS[min(level, len(LEVELS) - 1)]))
for (x, y), level in buffers:
    shapes.append(f'<circle cx="{x:.1f}" cy="{y:.1f}" r="1.8" fill="{LEVELS[min(level, len(LEVELS) - 1)]}"/>')
for stage in stages:
    x, y = centre(stage)
    shapes.append(f'<rect x="{x - 4:.1f}" y="{y - 4:.1f}" width="8" height="8" fill="{STAGE}"/>')

legend_y = height * scale + 16
legend = [(STAGE, "stage flops"), (SRAM, "srams"), ("#f0b8b8", "channel fences")]
legend += [(LEVELS[min(level, len(LEVELS) - 1)], f"level {level} wires") for level in range(deepest + 1)]
for index, (colour, text) in enumerate(legend):
    x = 10 + index * 110
    shapes.append(f'<rect x="{x}" y="{legend_y - 9}" width="10" height="10" fill="{colour}"/>')
    shapes.append(f'<text x="{x + 14}" y="{legend_y}" font-size="10" fill="#000000" font-family="DejaVu Sans">{text}</text>')

svg = arguments.png.rsplit(".", 1)[0] + ".svg"
total_height = height * scale + 28
with open(svg, "w") as handle:
    handle.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="1000" height="{total_height:.0f}" style="background:#ffffff">\n')
    handle.write("\n".join(shapes))
    handle.write("\n</svg>\n")
result = subprocess.run(["convert", "-font", "DejaVu-Sans", "-background", "white", svg, "PNG24:" + arguments.png])
if result.returncode != 0:
    sys.exit(f"convert failed on {svg}")
print(f"{arguments.png}: {len(stages)} stage flops, {roots} release nets, {len(buffers)} buffers, {len(lines)} wires, {deepest + 1} levels")

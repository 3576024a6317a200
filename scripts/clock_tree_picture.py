"""Draws the PCLK tree of a database over the floorplan as SVG: the core and sram outlines, the tree's
buffers, and a straight line from each driver to each of its loads, coloured by the driver's level below
the pclk port. Run with `openroad -python`; an output ending in .png goes through ImageMagick."""

import argparse
import os
import subprocess
import sys
import tempfile

import odb

SRAM = "#d8d8d8"
# cells that pass the clock on: the mux, buffers, inverters, delay cells and the clock gates
PASSING = ("sg13g2_buf", "sg13g2_inv", "sg13g2_mux2", "sg13g2_dlygate", "sg13g2_slgcp", "sg13g2_lgcp")

parser = argparse.ArgumentParser(description="clock tree picture")
parser.add_argument("odb")
parser.add_argument("output")
parser.add_argument("--port", default="pclk")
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


def point(x, y):
    return x / units * scale, (height - y / units) * scale


def centre(iterm):
    ok, x, y = iterm.getAvgXY()
    if not ok:
        box = iterm.getInst().getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    return x, y


def outline(box, stroke, fill="none"):
    x, y = point(box.xMin(), box.yMax())
    w = (box.xMax() - box.xMin()) / units * scale
    h = (box.yMax() - box.yMin()) / units * scale
    return f'<rect x="{x:.1f}" y="{y:.1f}" width="{w:.1f}" height="{h:.1f}" fill="{fill}" stroke="{stroke}" stroke-width="1"/>'


port = block.findBTerm(arguments.port)
if port is None or port.getNet() is None:
    sys.exit(f"no port {arguments.port} with a net")
pin_box = port.getBPins()[0].getBBox()
port_point = ((pin_box.xMin() + pin_box.xMax()) // 2, (pin_box.yMin() + pin_box.yMax()) // 2)

# walk the tree from the port, one level per cell passed
wires = []
buffers = []
sinks = 0
waiting = [(port.getNet(), port_point, 0)]
seen = set()
while waiting:
    net, origin, level = waiting.pop()
    if net.getName() in seen:
        continue
    seen.add(net.getName())
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        wires.append((origin, centre(iterm), level))
        master = inst.getMaster().getName()
        if not master.startswith(PASSING):
            sinks += 1
            continue
        buffers.append((inst.getBBox(), level))
        for output in inst.getITerms():
            if output.isOutputSignal() and output.getNet() is not None:
                waiting.append((output.getNet(), centre(output), level + 1))

deepest = max((level for _, _, level in wires), default=0)


# hue from red at the port to violet at the deepest level
def colour(level):
    hue = 280.0 * level / max(deepest, 1)
    sector = hue / 60.0
    rising = sector - int(sector)
    values = [(1, rising, 0), (1 - rising, 1, 0), (0, 1, rising), (0, 1 - rising, 1), (rising, 0, 1)][min(int(sector), 4)]
    return "#" + "".join(f"{int(0.85 * 255 * value):02x}" for value in values)


shapes = []
points = " ".join("%.1f,%.1f" % point(p.getX(), p.getY()) for p in block.getDieAreaPolygon().getPoints())
shapes.append(f'<polygon points="{points}" fill="#ffffff" stroke="#000000" stroke-width="1.5"/>')
shapes.append(outline(block.getCoreArea(), "#909090"))
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        shapes.append(outline(inst.getBBox(), "#606060", SRAM))
for (x1, y1), (x2, y2), level in sorted(wires, key=lambda wire: -wire[2]):
    (a, b), (c, d) = point(x1, y1), point(x2, y2)
    # ImageMagick's own renderer draws a line in its fill colour
    shapes.append(f'<line x1="{a:.1f}" y1="{b:.1f}" x2="{c:.1f}" y2="{d:.1f}" stroke="{colour(level)}" fill="{colour(level)}" stroke-width="0.8"/>')
for box, level in buffers:
    x, y = point((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    shapes.append(f'<rect x="{x - 1.8:.1f}" y="{y - 1.8:.1f}" width="3.6" height="3.6" fill="{colour(level)}" stroke="#000000" stroke-width="0.3"/>')

legend_y = height * scale + 16
shapes.append(f'<text x="10" y="{legend_y}" font-size="10" fill="#000000" font-family="DejaVu Sans">level below the {arguments.port} port</text>')
spacing = min(38.0, 840.0 / (deepest + 1))
for level in range(deepest + 1):
    x = 150 + level * spacing
    shapes.append(f'<rect x="{x:.1f}" y="{legend_y - 9}" width="10" height="10" fill="{colour(level)}"/>')
    shapes.append(f'<text x="{x + 13:.1f}" y="{legend_y}" font-size="10" fill="#000000" font-family="DejaVu Sans">{level}</text>')
total_height = height * scale + 28
svg = (f'<svg xmlns="http://www.w3.org/2000/svg" width="1000" height="{total_height:.0f}" style="background:#ffffff">\n'
       + "\n".join(shapes) + "\n</svg>\n")

if arguments.output.endswith(".png"):
    with tempfile.NamedTemporaryFile("w", suffix=".svg", delete=False) as handle:
        handle.write(svg)
    try:
        subprocess.run(["convert", "-font", "DejaVu-Sans", "-background", "white", handle.name,
                        "-resize", "1000x", "-colors", "64", arguments.output], check=True)
    finally:
        os.unlink(handle.name)
else:
    with open(arguments.output, "w") as handle:
        handle.write(svg)
print(f"{arguments.output}: {len(buffers)} cells passing the clock, {sinks} sinks, {deepest + 1} levels")

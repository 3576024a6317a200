"""Draws a change made on metal alone over the floorplan: the wires of the nets that it routed again,
coloured by layer, and the spare cells that it took. Run with `openroad -python` on the changed database
and the stage's reports; ImageMagick turns the SVG into the PNG."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

import odb

LAYERS = {"Metal1": "#808080", "Metal2": "#3a7fe0", "Metal3": "#40b040", "Metal4": "#f08c00", "Metal5": "#e03030"}
TAKEN = "#000000"
SRAM = "#b8b8b8"
CORE = "#f2f2f2"

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("odb")
parser.add_argument("reports", help="the stage's reports folder (eco_restart_status_wires.txt, _edits.txt)")
parser.add_argument("png")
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
    return (x / units * scale, (height - y / units) * scale)


wires_report = Path(arguments.reports) / "eco_restart_status_wires.txt"
edits_report = Path(arguments.reports) / "eco_restart_status_edits.txt"
for path in (wires_report, edits_report):
    if not path.is_file():
        sys.exit(f"no file {path}")
names = []
for line in wires_report.read_text().splitlines():
    name, _, status = line.partition(" ")
    if not status:
        sys.exit(f"unparsed line in {wires_report}: {line}")
    if status != "removed":
        names.append(name)
taken = []
for line in edits_report.read_text().splitlines():
    if line.startswith("spare "):
        words = re.findall(r"\{[^{}]*\}|\S+", line)
        taken.append(words[1][1:-1] if words[1].startswith("{") else words[1])

shapes = []
points = " ".join("%.1f,%.1f" % point(p.getX(), p.getY()) for p in block.getDieAreaPolygon().getPoints())
shapes.append(f'<polygon points="{points}" fill="{CORE}"/>')
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        x, y = point(box.xMin(), box.yMax())
        shapes.append(f'<rect x="{x:.1f}" y="{y:.1f}" width="{(box.xMax() - box.xMin()) / units * scale:.1f}" '
                      f'height="{(box.yMax() - box.yMin()) / units * scale:.1f}" fill="{SRAM}"/>')

segments = {layer: 0 for layer in LAYERS}
missing = []
path = odb.dbWirePath()
part = odb.dbWirePathShape()
for name in names:
    net = block.findNet(name)
    if net is None:
        missing.append(name)
        continue
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(part):
            shape = part.shape
            if shape.isVia():
                continue
            layer = shape.getTechLayer().getName()
            if layer not in LAYERS:
                continue
            segments[layer] += 1
            x1, y1 = point(shape.xMin(), shape.yMax())
            w = max((shape.xMax() - shape.xMin()) / units * scale, 0.8)
            h = max((shape.yMax() - shape.yMin()) / units * scale, 0.8)
            shapes.append(f'<rect x="{x1:.1f}" y="{y1:.1f}" width="{w:.1f}" height="{h:.1f}" fill="{LAYERS[layer]}"/>')
if missing:
    sys.exit(f"nets of the report missing from {arguments.odb}: {' '.join(missing[:5])}")
for name in taken:
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"taken cell {name} missing from {arguments.odb}")
    box = inst.getBBox()
    x, y = point((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    shapes.append(f'<rect x="{x - 3:.1f}" y="{y - 3:.1f}" width="6" height="6" fill="{TAKEN}"/>')

legend_y = height * scale + 16
legend = [(TAKEN, "spare cells taken"), (SRAM, "srams")] + [(colour, f"{layer} wires") for layer, colour in LAYERS.items()]
for index, (colour, text) in enumerate(legend):
    x = 10 + index * 135
    shapes.append(f'<rect x="{x}" y="{legend_y - 9}" width="10" height="10" fill="{colour}"/>')
    shapes.append(f'<text x="{x + 14}" y="{legend_y}" font-size="10" fill="#000000" font-family="DejaVu Sans">{text}</text>')
svg = arguments.png.rsplit(".", 1)[0] + ".svg"
with open(svg, "w") as handle:
    handle.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="1000" height="{height * scale + 28:.0f}" style="background:#ffffff">\n')
    handle.write("\n".join(shapes))
    handle.write("\n</svg>\n")
result = subprocess.run(["convert", "-font", "DejaVu-Sans", "-background", "white", svg, "PNG24:" + arguments.png])
if result.returncode != 0:
    sys.exit(f"convert failed on {svg}")
print(f"{arguments.png}: {len(names)} nets, {len(taken)} spare cells taken, wire shapes by layer {segments}")

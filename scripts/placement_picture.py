"""Draws a placed database by unit as SVG: flops by the unit in their name, channel fence cells,
other cells and the srams. Run with `openroad -python`; ImageMagick turns the SVG into the PNG."""

import argparse
import re
import sys

import odb

COLOURS = [
    ("u_pixel_path.u_filter.", "#f2c200", "filter flops"),
    ("u_pixel_path.u_fetch.", "#2fb34a", "fetch flops"),
    ("u_pixel_path.u_writeback.", "#c050d0", "writeback flops"),
    ("u_pixel_path.u_solver.", "#3a7fe0", "solver flops"),
]
FENCE = "#e03030"
OTHER = "#5a5a66"
SRAM = "#b8b8b8"
SPARE = "#00e5e5"
SPARE_CLUSTER = re.compile(r"^(u_spare_\w+|g_spare_grid\[\d+\]\.u_cluster|u_register_port\.u_revision_\d)\.")

parser = argparse.ArgumentParser(description="placement picture by unit")
parser.add_argument("odb")
parser.add_argument("svg")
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


def rect(box, fill, opacity=1.0):
    x = box.xMin() / units * scale
    y = (height - box.yMax() / units) * scale
    w = max((box.xMax() - box.xMin()) / units * scale, 0.6)
    h = max((box.yMax() - box.yMin()) / units * scale, 0.6)
    return f'<rect x="{x:.1f}" y="{y:.1f}" width="{w:.1f}" height="{h:.1f}" fill="{fill}" fill-opacity="{opacity}"/>'


shapes = []
points = " ".join(f"{p.getX() / units * scale:.1f},{(height - p.getY() / units) * scale:.1f}" for p in block.getDieAreaPolygon().getPoints())
shapes.append(f'<polygon points="{points}" fill="#101018" stroke="#808080"/>')
layers = {"other": [], "fence": [], "flops": [], "sram": [], "spare": []}
clusters = {}
for inst in block.getInsts():
    master = inst.getMaster()
    name = inst.getName().replace("\\", "")
    if master.isBlock():
        layers["sram"].append(rect(inst.getBBox(), SRAM))
        continue
    if master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    match = SPARE_CLUSTER.match(name)
    if match:
        layers["spare"].append(rect(inst.getBBox(), SPARE))
        box = inst.getBBox()
        clusters.setdefault(match.group(1), []).append(((box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units))
        continue
    if inst.getGroup() is not None:
        layers["fence"].append(rect(inst.getBBox(), FENCE))
        continue
    if master.isSequential():
        colour = next((c for prefix, c, _ in COLOURS if name.startswith(prefix)), "#d0d0d0")
        layers["flops"].append(rect(inst.getBBox(), colour))
        continue
    layers["other"].append(rect(inst.getBBox(), OTHER, 0.8))
for key in ("other", "fence", "flops", "sram", "spare"):
    shapes.extend(layers[key])
# a ring round each spare cluster, so that the small cells show at this scale
for cluster, centers in clusters.items():
    x = sum(point[0] for point in centers) / len(centers) * scale
    y = (height - sum(point[1] for point in centers) / len(centers)) * scale
    shapes.append(f'<circle cx="{x:.1f}" cy="{y:.1f}" r="6" fill="none" stroke="{SPARE}" stroke-width="1.5"/>')
for region in block.getRegions():
    for box in region.getBoundaries():
        x = box.xMin() / units * scale
        y = (height - box.yMax() / units) * scale
        w = (box.xMax() - box.xMin()) / units * scale
        h = (box.yMax() - box.yMin()) / units * scale
        shapes.append(f'<rect x="{x:.1f}" y="{y:.1f}" width="{w:.1f}" height="{h:.1f}" fill="none" stroke="{FENCE}" stroke-width="1"/>')
legend_y = height * scale + 16
legend = [(c, text) for _, c, text in COLOURS] + [("#d0d0d0", "other flops"), (FENCE, "channel fence cells"), (OTHER, "logic and buffers"), (SRAM, "srams"), (SPARE, "spare cells")]
for index, (colour, text) in enumerate(legend):
    x = 6 + index * 110
    shapes.append(f'<rect x="{x}" y="{legend_y - 9}" width="10" height="10" fill="{colour}"/>')
    shapes.append(f'<text x="{x + 14}" y="{legend_y}" font-size="10" fill="#000000" font-family="DejaVu Sans">{text}</text>')
total_height = height * scale + 28
with open(arguments.svg, "w") as handle:
    handle.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="1000" height="{total_height:.0f}" style="background:#ffffff">\n')
    handle.write("\n".join(shapes))
    handle.write("\n</svg>\n")
print(f"{arguments.svg}: {sum(len(v) for v in layers.values())} instances, {len(clusters)} spare clusters and revision bits")

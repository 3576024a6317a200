"""Lists the signal nets of a database that reach more than one sram channel, with their routed length.
A net reaches a channel through a cell placed in it or through a pin of one of the pair's srams.
Run with `openroad -python`."""

import argparse
import re
import sys

import odb

SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
PAIRS = {"line_channel_0": ("u_line_ram_0", "u_line_ram_1"), "line_channel_1": ("u_line_ram_2", "u_line_ram_3"),
         "fetch_channel": ("u_fetch_ram_0", "u_fetch_ram_1"), "writeback_channel": ("u_wb_ram_0", "u_wb_ram_1")}

parser = argparse.ArgumentParser(description="nets that reach more than one sram channel")
parser.add_argument("odb")
parser.add_argument("--limit", type=int, default=0, help="fail when more nets than this are found")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
if odb.read_db(database, arguments.odb) is None:
    sys.exit(f"cannot read {arguments.odb}")
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()

# the gap between a pair's facing strips
macros = {}
for inst in block.getInsts():
    if inst.getMaster().getName() == SRAM:
        match = re.search(r"u_(line|fetch|wb)_ram_\d", inst.getName())
        macros[match.group(0)] = inst
channels = {}
owner = {}
for name, (lower, upper) in PAIRS.items():
    if lower not in macros or upper not in macros:
        sys.exit(f"{name}: srams {lower} and {upper} not found")
    low = macros[lower].getBBox()
    high = macros[upper].getBBox()
    channels[name] = (low.xMin(), low.yMax(), low.xMax(), high.yMin())
    owner[macros[lower].getName()] = name
    owner[macros[upper].getName()] = name


def channel_of(iterm):
    inst = iterm.getInst()
    if inst.getName() in owner:
        return owner[inst.getName()]
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    for name, (x0, y0, x1, y1) in channels.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    return None


found = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getName().startswith("clknet_"):
        continue
    reached = {channel_of(iterm) for iterm in net.getITerms()} - {None}
    if len(reached) > 1:
        wire = net.getWire()
        length = wire.getLength() / units if wire else 0.0
        found.append((length, net.getName(), sorted(reached), len(net.getITerms())))

found.sort(reverse=True)
print(f"{'routed um':>10}  {'pins':>5}  channels  net")
for length, name, reached, pins in found:
    print(f"{length:10.1f}  {pins:5d}  {','.join(reached)}  {name}")
print(f"nets reaching more than one channel: {len(found)}")
if len(found) > arguments.limit:
    sys.exit(1)

import argparse
import collections
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="compare the LEF abstract with the GDS")
parser.add_argument("lef")
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()
if os.path.exists(arguments.report):
    os.remove(arguments.report)

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
signal_layers = {"Metal2", "Metal3"}
supply_layers = {"TopMetal2"}


def read_map(path):
    # GDS layer and datatype of each LEF layer's pins and labels, and of the die area
    pins, labels, die = {}, {}, None
    for line in open(path):
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        name, purposes, layer, datatype = fields[0], fields[1].split(","), int(fields[2]), int(fields[3])
        if name == "DIEAREA":
            die = (layer, datatype)
        elif name == "NAME" and purposes[0].endswith("/PIN"):
            labels[purposes[0].split("/")[0]] = (layer, datatype)
        elif purposes == ["PIN", "LEFPIN"]:
            pins[name] = (layer, datatype)
    if die is None or not pins or not labels:
        sys.exit(f"{path}: no die area, pin or label layers")
    return pins, labels, die


def read_lef(path, top, scale):
    # the macro's size, its pins' shapes by layer, and its obstructions with the overlap outline
    macro = {"size": None, "pins": collections.defaultdict(list), "uses": {}, "obstructions": collections.defaultdict(list)}
    tokens = re.sub(r"#[^\n]*", "", open(path).read()).replace(";", " ; ").split()
    position = 0

    def statement():
        # the words up to the next semicolon
        nonlocal position
        end = tokens.index(";", position)
        words, position = tokens[position:end], end + 1
        return words

    inside = False
    section = pin = layer = None
    while position < len(tokens):
        word = tokens[position]
        if not inside:
            position += 1
            if word == "MACRO" and tokens[position] == top:
                inside, position = True, position + 1
            continue
        if word == "END":
            name = tokens[position + 1] if position + 1 < len(tokens) else ""
            if name == top:
                break
            if section == "pin" and name == pin:
                section, pin, position = None, None, position + 2
            elif section == "obs":
                section, position = None, position + 1
            else:
                position += 1
            continue
        if word == "PIN":
            section, pin, position = "pin", tokens[position + 1], position + 2
            continue
        if word in ("OBS", "PORT"):
            section = "obs" if word == "OBS" else section
            position += 1
            continue
        words = statement()
        if words[0] == "SIZE":
            macro["size"] = (round(float(words[1]) * scale), round(float(words[3]) * scale))
        elif words[0] == "USE" and section == "pin":
            macro["uses"][pin] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            values = [round(float(value) * scale) for value in words[1:]]
            if words[0] == "RECT":
                shape = db.Polygon(db.Box(*values))
            else:
                shape = db.Polygon([db.Point(values[index], values[index + 1]) for index in range(0, len(values), 2)])
            if section == "pin":
                macro["pins"][pin].append((layer, shape))
            elif section == "obs":
                macro["obstructions"][layer].append(shape)
            else:
                sys.exit(f"{path}: shape outside a pin or obstruction: {' '.join(words)}")
    if macro["size"] is None:
        sys.exit(f"{path}: no macro {top} with a size")
    return macro


pin_layers, label_layers, die_layer = read_map(os.path.join(platform, "sg13g2.map"))

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"{arguments.gds}: no cell {arguments.top}")
scale = 1 / layout.dbu
lef = read_lef(arguments.lef, arguments.top, scale)

failures = []
lines = []

# size and outline
gds_box = top.bbox()
lef_box = db.Box(0, 0, *lef["size"])
lines.append(f"bounding box: LEF {lef_box.width() / scale} x {lef_box.height() / scale} um, GDS {gds_box.width() / scale} x {gds_box.height() / scale} um")
if gds_box != lef_box:
    failures.append(f"bounding box differs: LEF {lef_box}, GDS {gds_box}")

gds_outline = db.Region(top.shapes(layout.find_layer(*die_layer)))
lef_outline = db.Region(lef["obstructions"].get("OVERLAP", []))
lines.append(f"outline: LEF {lef_outline.area() / scale ** 2:.1f} um2 in {lef_outline.count()} polygon, GDS {gds_outline.area() / scale ** 2:.1f} um2 in {gds_outline.count()} polygon")
if gds_outline.is_empty() or lef_outline.is_empty():
    failures.append("outline missing in the LEF (OVERLAP) or the GDS (die area)")
elif not (gds_outline ^ lef_outline).is_empty():
    failures.append(f"outline differs: LEF {list(lef_outline.each())}, GDS {list(gds_outline.each())}")
notch = db.Region(lef_box) - gds_outline
for layer, shapes in sorted(lef["obstructions"].items()):
    if not (db.Region(shapes) & notch).is_empty():
        failures.append(f"obstruction on {layer} reaches into the notch")

# GDS pins: each labelled shape on a pin layer
gds_pins = collections.defaultdict(set)
for name, (layer, datatype) in pin_layers.items():
    shapes_index = layout.find_layer(layer, datatype)
    label_index = layout.find_layer(*label_layers[name]) if name in label_layers else None
    if shapes_index is None:
        continue
    boxes = [shape.polygon for shape in top.shapes(shapes_index).each() if not shape.is_text()]
    if label_index is None:
        if boxes:
            failures.append(f"GDS pin shapes on {name} without a label layer")
        continue
    for text in top.shapes(label_index).each():
        if not text.is_text():
            continue
        point = db.Point(text.text.x, text.text.y)
        found = [box for box in boxes if box.inside(point)]
        if not found:
            failures.append(f"GDS label {text.text.string} on {name} lies on no pin shape")
        for box in found:
            gds_pins[text.text.string].add((name, str(box)))

# LEF pins, signal and supply apart
lef_signal = {}
lef_supply = set()
supply_count = collections.Counter()
for pin, shapes in lef["pins"].items():
    use = lef["uses"].get(pin, "SIGNAL")
    layers = {layer for layer, shape in shapes}
    if use in ("POWER", "GROUND"):
        supply_count[use] += len(shapes)
        lef_supply.add(pin)
        if layers - supply_layers:
            failures.append(f"supply pin {pin} on {', '.join(sorted(layers - supply_layers))}")
        continue
    if layers - signal_layers:
        failures.append(f"signal pin {pin} on {', '.join(sorted(layers - signal_layers))}")
    lef_signal[pin] = {(layer, str(shape)) for layer, shape in shapes}

gds_signal = {pin: shapes for pin, shapes in gds_pins.items() if pin not in lef_supply}
for pin in sorted(set(lef_signal) | set(gds_signal)):
    if pin not in gds_signal:
        failures.append(f"pin {pin} is in the LEF only")
    elif pin not in lef_signal:
        failures.append(f"pin {pin} is in the GDS only")
    elif lef_signal[pin] != gds_signal[pin]:
        failures.append(f"pin {pin}: LEF {sorted(lef_signal[pin])}, GDS {sorted(gds_signal[pin])}")

by_layer = collections.Counter(layer for shapes in lef_signal.values() for layer, _ in shapes)
lines.append(f"signal pins: LEF {len(lef_signal)}, GDS {len(gds_signal)}; LEF shapes by layer {dict(sorted(by_layer.items()))}")
lines.append(f"supply pin shapes on {', '.join(sorted(supply_layers))}: {dict(supply_count)}")
lines.extend(f"FAIL {failure}" for failure in failures[:50])
if len(failures) > 50:
    lines.append(f"FAIL and {len(failures) - 50} more")
lines.append(f"layout read-back {'FAIL' if failures else 'PASS'}: {len(failures)} differences")

print("\n".join(lines))
if failures:
    sys.exit(1)
with open(arguments.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")

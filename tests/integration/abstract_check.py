# Abstract of bwf against its GDS and pin order
import re
import sys
from collections import defaultdict

import klayout.db as db

if len(sys.argv) != 5:
    sys.exit("usage: abstract_check.py abstract.txt layout.gds pins.txt klayout.lyt")
abstract_file, gds_file, pins_file, tech_file = sys.argv[1:]
problems = []
grid = 0.0005


def same(a, b):
    return abs(a - b) < grid


def same_box(a, b):
    return all(same(x, y) for x, y in zip(a, b))


# Read the abstract as OpenROAD read it from the LEF
size = None
pins = {}
with open(abstract_file) as handle:
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "size":
            size = (float(fields[1]), float(fields[2]))
        elif fields[0] == "pin":
            name, direction, use = fields[1:4]
            pins.setdefault(name, {"direction": direction, "use": use, "shapes": []})
        elif fields[0] == "shape":
            pins[fields[1]]["shapes"].append((fields[2], tuple(float(v) for v in fields[3:7])))
        else:
            sys.exit(f"abstract check: unparsed line in {abstract_file}: {line.strip()}")
if size is None or not pins:
    sys.exit(f"abstract check: {abstract_file} holds no size or no pins")
signal_pins = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
print(f"abstract check: abstract {size[0]:.3f} x {size[1]:.3f} um, {len(signal_pins)} signal pins, "
      f"{len(pins) - len(signal_pins)} supply pins")

# Map each metal to its drawing, label and pin layers from the kit's KLayout technology
with open(tech_file) as handle:
    tech = handle.read()
layer_map = defaultdict(dict)
for name, purpose, layer, datatype in re.findall(r"'(M\d+)(?:\.(LABEL|PIN))? : (\d+)/(\d+)'", tech):
    layer_map[name][purpose or "DRAWING"] = (int(layer), int(datatype))
if not layer_map:
    sys.exit(f"abstract check: no metal layer map in {tech_file}")

# Read the GDS
layout = db.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "bwf":
    sys.exit(f"abstract check: {gds_file} has the top cells {[cell.name for cell in tops]}, not bwf alone")
top = tops[0]
box = top.dbbox()
print(f"abstract check: GDS {gds_file}, bwf spans ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})")

# Compare the size with the extent of the layout
if not same_box((box.left, box.bottom, box.right, box.top), (0.0, 0.0) + size):
    problems.append(f"the GDS spans {box}, the abstract is {size[0]} x {size[1]} um at the origin")


def shapes_of(metal, purpose):
    if purpose not in layer_map.get(metal, {}):
        return None
    layer, datatype = layer_map[metal][purpose]
    index = layout.find_layer(layer, datatype)
    return None if index is None else top.shapes(index)


# Compare every pin shape and label with the GDS
labels = defaultdict(list)
for metal, purposes in layer_map.items():
    shapes = shapes_of(metal, "LABEL")
    for shape in shapes.each() if shapes is not None else []:
        if shape.is_text():
            labels[shape.text_string].append((metal, shape.dtext.x, shape.dtext.y))
gds_pins = {}
for metal in layer_map:
    shapes = shapes_of(metal, "PIN")
    gds_pins[metal] = [(shape.dbox.left, shape.dbox.bottom, shape.dbox.right, shape.dbox.top)
                       for shape in (shapes.each() if shapes is not None else []) if shape.is_box()]
lef_shapes = defaultdict(list)
for name, pin in sorted(pins.items()):
    if not pin["shapes"]:
        problems.append(f"pin {name} has no shape in the abstract")
        continue
    for metal, rect in pin["shapes"]:
        lef_shapes[metal].append(rect)
        if not any(same_box(rect, other) for other in gds_pins.get(metal, [])):
            problems.append(f"pin {name}: no {metal} pin shape in the GDS at {rect}")
    inside = [label for label in labels.get(name, [])
              if any(label[0] == metal and rect[0] - grid <= label[1] <= rect[2] + grid
                     and rect[1] - grid <= label[2] <= rect[3] + grid for metal, rect in pin["shapes"])]
    if not inside:
        problems.append(f"pin {name}: no label in the GDS on its shapes")
for metal, boxes in sorted(gds_pins.items()):
    for other in boxes:
        if not any(same_box(rect, other) for rect in lef_shapes.get(metal, [])):
            problems.append(f"the GDS has a {metal} pin shape at {other} that no pin of the abstract has")
for name in sorted(set(labels) - set(pins)):
    problems.append(f"the GDS labels {name}, which the abstract has no pin for")
print(f"abstract check: {sum(len(v) for v in lef_shapes.values())} pin shapes compared with "
      f"{sum(len(v) for v in gds_pins.values())} in the GDS, {sum(len(v) for v in labels.values())} labels")

# Compare the pin order with the abstract
with open(pins_file) as handle:
    lines = handle.read().splitlines()
if not lines or "written by flow/scripts/views.tcl" not in lines[0]:
    problems.append(f"{pins_file} does not name its generator in its first line")
order = {}
for line in lines:
    if not line.strip() or line.startswith("#") or line.split()[0] == "edge":
        continue
    fields = line.split()
    if len(fields) != 6:
        sys.exit(f"abstract check: unparsed line in {pins_file}: {line}")
    edge, name, direction, layer, x, y = fields
    if name in order:
        problems.append(f"{pins_file} lists {name} twice")
    order[name] = (edge, direction, layer, float(x), float(y))
for name in sorted(signal_pins - set(order)):
    problems.append(f"pin {name} of the abstract is missing from {pins_file}")
for name, (edge, direction, layer, x, y) in sorted(order.items()):
    if name not in signal_pins:
        problems.append(f"{pins_file} lists {name}, which is no signal pin of the abstract")
        continue
    pin = pins[name]
    if len(pin["shapes"]) != 1:
        problems.append(f"pin {name} has {len(pin['shapes'])} shapes in the abstract, the pin order one")
        continue
    metal, (x0, y0, x1, y1) = pin["shapes"][0]
    if direction != pin["direction"].lower():
        problems.append(f"pin {name} is {pin['direction'].lower()} in the abstract and {direction} in the pin order")
    if layer != metal:
        problems.append(f"pin {name} is on {metal} in the abstract and on {layer} in the pin order")
    if not (same((x0 + x1) / 2, x) and same((y0 + y1) / 2, y)):
        problems.append(f"pin {name} is centered at ({(x0 + x1) / 2:.3f}, {(y0 + y1) / 2:.3f}) in the abstract "
                        f"and at ({x:.3f}, {y:.3f}) in the pin order")
    touches = {"north": same(y1, size[1]), "south": same(y0, 0.0), "east": same(x1, size[0]), "west": same(x0, 0.0)}
    if not touches.get(edge, False):
        problems.append(f"pin {name} is listed on the {edge} edge but does not touch it in the abstract")
print(f"abstract check: {len(order)} pins in {pins_file}")

# Give the verdict
for problem in problems:
    print(f"abstract check: {problem}")
if problems:
    print(f"FAIL: abstract check, {len(problems)} differences between the abstract, the GDS and the pin order")
    sys.exit(1)
print("PASS: abstract check, the abstract matches the GDS in size, pin shapes and labels, and the pin order")

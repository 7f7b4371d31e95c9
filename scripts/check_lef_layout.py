# The block's LEF abstract as KLayout reads it, against the pins that OpenROAD
# found in it (check_lef.tcl). Run as
#   klayout -zz -rd tech_lef=T -rd lef=L -rd pins=P -r check_lef_layout.py

import sys

import pya

failures = []

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [tech_lef]  # noqa: F821 (set by -rd)
layout = pya.Layout()
layout.read(lef, options)  # noqa: F821
cell = layout.cell("isl_link")
if cell is None:
    print("FAIL: no cell isl_link")
    sys.exit(1)
dbu = layout.dbu

# Shapes by layer name and purpose
shapes = {}
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    found = []
    for shape in cell.shapes(index).each():
        if shape.is_text():
            found.append(("text", shape.text_string, shape.text.x, shape.text.y))
        else:
            found.append(("box", shape.bbox()))
    shapes[name] = found

# Size, notch and pins as OpenROAD found them
expected = {}
with open(pins) as handle:  # noqa: F821
    for line in handle:
        fields = line.split()
        if fields[0] == "size":
            width, height = (round(float(value) / dbu) for value in fields[1:3])
        elif fields[0] == "notch":
            notch_box = pya.Box(*(round(float(value) / dbu) for value in fields[1:5]))
        else:
            name, layer = fields[0], fields[1]
            box = pya.Box(*(round(float(value) / dbu) for value in fields[2:6]))
            expected.setdefault(name, set()).add((layer, box.to_s()))

outline = [item[1] for item in shapes.get("OUTLINE", []) if item[0] == "box"]
if [box.to_s() for box in outline] != [pya.Box(0, 0, width, height).to_s()]:
    failures.append(f"outline {[box.to_s() for box in outline]}, expected 0,0 to {width},{height}")

# Pins: each label names the pin shapes of its layer that hold it
found = {}
for name, items in shapes.items():
    if not name.endswith(".LABEL"):
        continue
    layer = name[: -len(".LABEL")]
    boxes = [item[1] for item in shapes.get(layer + ".PIN", []) if item[0] == "box"]
    for kind, text, x, y in items:
        for box in boxes:
            if box.contains(pya.Point(x, y)):
                found.setdefault(text, set()).add((layer, box.to_s()))

for name in sorted(set(expected) | set(found)):
    if name not in found:
        failures.append(f"pin {name} has no labelled shape")
    elif name not in expected:
        failures.append(f"pin {name} is not among OpenROAD's pins")
    elif not found[name] <= expected[name]:
        failures.append(f"pin {name}: {sorted(found[name] - expected[name])} not among OpenROAD's shapes")

# Obstructions over the notch on every metal
for metal in range(1, 10):
    boxes = [item[1] for item in shapes.get(f"M{metal}.OBS", []) if item[0] == "box"]
    if not any(box.contains(notch_box.p1) and box.contains(notch_box.p2) for box in boxes):
        failures.append(f"M{metal} is not blocked over the notch")

for failure in failures:
    print(f"FAIL: {failure}")
print(f"lef layout check: {len(found)} pins read, {len(expected)} expected, {len(failures)} failed")
sys.exit(1 if failures else 0)

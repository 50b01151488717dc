import re

import pya

# layer numbers of the merged GDS, from the kit's LEF and DEF layer map
layers = {name: (int(layer), int(datatype))
          for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", open(tech_file).read())}

layout = pya.Layout()
layout.read(gds)


def to_box(words):
    return pya.DBox(*(float(value) for value in words)).to_itype(layout.dbu)


# abstract
text = open(lef).read()
outline = to_box(["0", "0"] + list(re.search(r"SIZE (\S+) BY (\S+) ;", text).groups()))
pins = {}
for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
    name, body = match.groups()
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, to_box(words[1:5])))
    pins[name] = shapes

# top cell and outline
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    raise RuntimeError("top cells %s, expected %s alone" % (tops, design))
top = layout.top_cell()
faults = []
if top.bbox() != outline:
    faults.append("bounding box %s differs from the abstract's outline %s" % (top.dbbox(), outline.to_dtype(layout.dbu)))


def index(name):
    return layout.find_layer(*layers[name]) if name in layers else None


def drawn(layer_name, box):
    layer = index(layer_name)
    if layer is None:
        return False
    return (pya.Region(box) - pya.Region(top.begin_shapes_rec_touching(layer, box))).is_empty()


# pin labels
labels = {}
for name in layers:
    if name.endswith(".LABEL") and index(name) is not None:
        for shape in top.shapes(index(name)).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((name[:-len(".LABEL")], shape.text.trans.disp))
for name in sorted(set(labels) - set(pins)):
    faults.append("label %s names no pin of the abstract" % name)

# every pin of the abstract is drawn, marked and labelled where the abstract puts it
for name, shapes in sorted(pins.items()):
    if name not in labels:
        faults.append("pin %s has no label" % name)
    for layer, box in shapes:
        where = "%s at %s" % (layer, box.to_dtype(layout.dbu))
        if not drawn(layer, box):
            faults.append("pin %s is not drawn on %s" % (name, where))
        if name in ("VDD", "VSS"):
            continue
        if not any(label_layer == layer and box.contains(point) for label_layer, point in labels.get(name, [])):
            faults.append("pin %s has no label on %s" % (name, where))
        pin_layer = index(layer + ".PIN")
        if pin_layer is None or not any(box.inside(shape.bbox()) for shape in top.shapes(pin_layer).each_touching(box)):
            faults.append("pin %s has no pin shape on %s" % (name, where))

for fault in faults:
    print(fault)
if faults:
    raise RuntimeError("the layout does not match the abstract")
print("layout and abstract agree: outline %s, %d pins" % (outline.to_dtype(layout.dbu), len(pins)))

import hashlib

import pya

# Each block is read into a layout of its own. Read into one layout, KLayout adds a second
# definition of a name to the first or renames it, which would hide the clash.
layouts = {}
for block in blocks.split():
    layout = pya.Layout()
    layout.read(block + ".gds")
    if layout.cells() == 0:
        raise RuntimeError("%s.gds holds no cell" % block)
    layouts[block] = layout


def layer_order(layout):
    return sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype))


def instance_text(layout, instance):
    text = "%s %s" % (layout.cell(instance.cell_index).name, instance.cplx_trans)
    if instance.is_regular_array():
        text += " array %s %s %dx%d" % (instance.a, instance.b, instance.na, instance.nb)
    if instance.has_prop_id():
        text += " props %s" % sorted(instance.properties().items())
    return text


# outline and counts first, so that a large cell is hashed only where they agree
def summary(layout, cell):
    counts = [(str(layout.get_info(index)), cell.shapes(index).size()) for index in layer_order(layout)
              if cell.shapes(index).size()]
    return (str(cell.bbox()), cell.child_instances(), tuple(counts))


def content(layout, cell):
    digest = hashlib.sha256()
    for index in layer_order(layout):
        shapes = sorted(shape.to_s() for shape in cell.shapes(index).each())
        if shapes:
            digest.update(("layer %s\n" % layout.get_info(index)).encode())
            digest.update("\n".join(shapes).encode())
    digest.update("\n".join(sorted(instance_text(layout, instance) for instance in cell.each_inst())).encode())
    return digest.hexdigest()


# every cell name that two blocks define
faults = []
names = {}
for block, layout in layouts.items():
    tops = [cell.name for cell in layout.top_cells()]
    print("%s.gds: top cell %s, %d cells" % (block, " ".join(tops), layout.cells()))
    for cell in layout.each_cell():
        names.setdefault(cell.name, []).append(block)

shared = sorted(name for name, owners in names.items() if len(owners) > 1)
for name in shared:
    first, *others = names[name]
    reference = layouts[first]
    for other in others:
        layout = layouts[other]
        left = reference.cell(name)
        right = layout.cell(name)
        if summary(reference, left) != summary(layout, right) or content(reference, left) != content(layout, right):
            faults.append("cell %s is defined differently in %s.gds and %s.gds" % (name, first, other))

for fault in faults:
    print(fault)
if faults:
    raise RuntimeError("cells defined differently by the blocks: %d" % len(faults))
print("one library: %d cell names, %d defined by more than one block and equal in each"
      % (len(names), len(shared)))

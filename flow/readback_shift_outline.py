import re

import pya

# a copy of the GDS with its outline moved 1 um east, for showing that the read-back fails
layers = {name: (int(layer), int(datatype))
          for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", open(tech_file).read())}

layout = pya.Layout()
layout.read(gds)
outline = layout.find_layer(*layers["DIEAREA"])
shapes = layout.top_cell().shapes(outline)
if shapes.size() != 1:
    raise RuntimeError("%d outline shapes" % shapes.size())
shapes.transform(pya.DTrans(1.0, 0.0))
layout.write(out_file)

import pya

layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    raise RuntimeError("%d top cells in %s" % (len(tops), gds))
top = tops[0]

# kit cells keep their names, so that both blocks share them
kit = set()
for path in cell_gds.split():
    cells = pya.Layout()
    cells.read(path)
    kit.update(cell.name for cell in cells.each_cell())

# The merge makes a cell for every via of the DEF, named by the router and not by the block, so
# two layouts can define one name with different shapes. Those cells take the block's prefix.
generated = [cell for cell in layout.each_cell()
             if cell.cell_index() != top.cell_index() and cell.name not in kit and not cell.is_empty()]
for cell in generated:
    cell.name = prefix + cell.name
top.name = design

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print("wrote %s with top cell %s, %d generated cells renamed: %s"
      % (out_file, design, len(generated), " ".join(sorted(cell.name for cell in generated))))

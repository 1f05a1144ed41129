# Bad case for the strict antenna check (make test-antenna-strict-bad): a
# 400 um square of the final GDS, from the south-east macro field, with every
# antenna diode taken out. Written for klayout -b -r, with -rd input, output.
import klayout.db as db

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
diode = layout.cell("sg13g2_antennanp")
if diode is None:
    raise RuntimeError("no sg13g2_antennanp cell in the GDS")
removed = 0
for inst in list(top.each_inst()):
    if inst.cell_index == diode.cell_index():
        inst.delete()
        removed += 1
if removed == 0:
    raise RuntimeError("no antenna diode placed at the top")
box = db.DBox(1800, 1800, 2200, 2200).to_itype(layout.dbu)
clip = layout.clip(top.cell_index(), box)
layout.cell(clip).name = top.name + "_bad"
options = db.SaveLayoutOptions()
options.add_cell(clip)
layout.write(output, options)
print(f"antenna diodes removed: {removed}; clip {box} written as {top.name}_bad")

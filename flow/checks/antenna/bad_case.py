# Writes a GDS that the strict antenna check must fail: one sg13g2_inv_1 whose input A is joined, through a Via1
# at its pin label, to a 400 um Metal2 wire with no diode. Run: klayout -b -r bad_case.py -rd out=FILE
import klayout.db as db
import os

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
cells = db.Layout()
cells.read(kit)
inv = cells.cell("sg13g2_inv_1")
if inv is None:
    raise SystemExit("no sg13g2_inv_1 in " + kit)
# The input pin's label on Metal1 (8/25 text or 8/2 pin).
pin = None
for li in cells.layer_indexes():
    info = cells.get_info(li)
    if info.layer != 8:
        continue
    for shape in inv.shapes(li).each():
        if shape.is_text() and shape.text_string == "A":
            pin = shape.text_pos
if pin is None:
    raise SystemExit("no label A on Metal1 in sg13g2_inv_1")

layout = db.Layout()
layout.dbu = cells.dbu
top = layout.create_cell("antenna_fault")
target = layout.create_cell("sg13g2_inv_1")
target.copy_tree(inv)
top.insert(db.CellInstArray(target.cell_index(), db.Trans()))
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
um = lambda v: int(round(v / layout.dbu))
x, y = pin.x, pin.y
top.shapes(via1).insert(db.Box(x - um(0.095), y - um(0.095), x + um(0.095), y + um(0.095)))
top.shapes(metal2).insert(db.Box(x - um(400), y - um(0.15), x + um(0.15), y + um(0.15)))
layout.write(out)
print(f"antenna fault case written to {out}: inv_1 input at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) um")

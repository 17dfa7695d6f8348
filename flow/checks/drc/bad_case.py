# Writes a GDS that the top metal check must fail: two TopMetal2 lines (134/0), 30 um wide and 200 um long, 4 um
# apart, as the top's edge straps stood before the gap was 5 um (TM2.bR). Run: klayout -b -r bad_case.py -rd out=FILE
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal_fault")
topmetal2 = layout.layer(134, 0)
um = lambda v: int(round(v / layout.dbu))
top.shapes(topmetal2).insert(db.Box(0, 0, um(200), um(30)))
top.shapes(topmetal2).insert(db.Box(0, um(34), um(200), um(64)))
layout.write(out)
print(f"top metal fault case written to {out}: two 30 um TopMetal2 lines 4 um apart over 200 um")

# A deliberately bad layout for the strict antenna check: one sg13g2_inv_1 from the kit whose input pin
# carries a Metal1 plate of about 1,160 um2 with no diode, about 4,800 times its gate area.
# Usage: klayout -zz -rd out=FILE.gds -r scripts/antenna_bad_gds.py
import os
import klayout.db as db

kit = os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds')
layout = db.Layout()
layout.read(kit)
cell = layout.cell('sg13g2_inv_1')
top = layout.create_cell('antenna_bad')
top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
metal1 = layout.layer(8, 0)
um = 1 / layout.dbu
top.shapes(metal1).insert(db.Box(int(-30 * um), int(-20 * um), int(-1 * um), int(20 * um)))
top.shapes(metal1).insert(db.Box(int(-1 * um), int(1.55 * um), int(0.5 * um), int(1.80 * um)))
layout.write(out)

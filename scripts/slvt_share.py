# usage: openroad -python -exit scripts/slvt_share.py ODB [LIMIT]
#
# LIMIT is a fraction. Fill, decap and tap cells are not counted, and spare
# cells (spare_*) are counted apart.

import os
import sys

import odb

PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")
SPARE = "spare_"


def fail(message):
    print(f"FAIL slvt_share: {message}")
    sys.exit(1)


arguments = sys.argv[1:]
if not 1 <= len(arguments) <= 2:
    fail("usage: slvt_share.py ODB [LIMIT]")
path = arguments[0]
limit = float(arguments[1]) if len(arguments) > 1 else 0.28
if not os.path.exists(path):
    fail(f"{path} is missing")
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock() if database.getChip() else None
if block is None:
    fail(f"{path} holds no design")

cells = slvt = spares = 0
area = slvt_area = spare_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType().startswith(PHYSICAL):
        continue
    size = master.getWidth() * master.getHeight()
    if inst.getName().startswith(SPARE):
        spares += 1
        spare_area += size
        continue
    cells += 1
    area += size
    if master.getName().endswith("_SL"):
        slvt += 1
        slvt_area += size
if not cells:
    fail(f"{path} holds no standard cells")

share = slvt / cells
units = block.getDbUnitsPerMicron() ** 2
figure = (f"{slvt} of {cells} cells SLVT ({share:.2%}, limit {limit:.0%}), "
          f"{slvt_area / area:.2%} of cell area; spare cells: {spares}, area {spare_area / units:.1f} um2, counted apart")
print(f"{'PASS' if share <= limit else 'FAIL'} slvt_share: {figure}")
sys.exit(0 if share <= limit else 1)

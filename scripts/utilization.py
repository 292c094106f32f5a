# usage: openroad -python -exit scripts/utilization.py ODB [LIMIT]
#
# LIMIT is a fraction. Fill and decap cells are not counted, tap cells are.
# Spare cells (spare_*) are counted apart and are not part of the share.

import os
import sys

import odb

FILL = ("CORE_SPACER",)
SPARE = "spare_"


def fail(message):
    print(f"FAIL utilization: {message}")
    sys.exit(1)


arguments = sys.argv[1:]
if not 1 <= len(arguments) <= 2:
    fail("usage: utilization.py ODB [LIMIT]")
path = arguments[0]
limit = float(arguments[1]) if len(arguments) > 1 else 0.75
if not os.path.exists(path):
    fail(f"{path} is missing")
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock() if database.getChip() else None
if block is None:
    fail(f"{path} holds no design")

units = block.getDbUnitsPerMicron() ** 2
core = block.getCoreArea()
core_area = core.dx() * core.dy() / units
if not core_area:
    fail(f"{path} has no core area")

cells = macros = spare_area = 0
unplaced = spares = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType().startswith(FILL):
        continue
    if not inst.isPlaced():
        unplaced += 1
    size = master.getWidth() * master.getHeight() / units
    if inst.getName().startswith(SPARE):
        spares += 1
        spare_area += size
    elif master.isBlock():
        macros += size
    else:
        cells += size
if unplaced:
    fail(f"{unplaced} instances are not placed")

share = (cells + macros) / core_area
figure = (f"{cells:.1f} um2 of cells and {macros:.1f} um2 of macros in {core_area:.1f} um2 of core "
          f"({share:.2%}, limit {limit:.0%}); spare cells: {spares}, area {spare_area:.1f} um2, counted apart")
print(f"{'PASS' if share <= limit else 'FAIL'} utilization: {figure}")
sys.exit(0 if share <= limit else 1)

# usage: openroad -python -exit scripts/hold_buffer_share.py ODB [LIMIT]
#
# LIMIT is a fraction, and the share must stay under it. Fill, decap and tap
# cells are not counted, and spare cells (spare_*) are counted apart.

import os
import re
import sys

import odb

PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")
SPARE = "spare_"

# the resizer names the buffers of hold repair hold<N>, and the flow's own
# layout pictures select them by that prefix
HOLD_NAME = re.compile(r"hold")


def fail(message):
    print(f"FAIL hold_buffer_share: {message}")
    sys.exit(1)


arguments = sys.argv[1:]
if not 1 <= len(arguments) <= 2:
    fail("usage: hold_buffer_share.py ODB [LIMIT]")
path = arguments[0]
limit = float(arguments[1]) if len(arguments) > 1 else 0.08
if not os.path.exists(path):
    fail(f"{path} is missing")
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock() if database.getChip() else None
if block is None:
    fail(f"{path} holds no design")

units = block.getDbUnitsPerMicron() ** 2
area = hold_area = spare_area = 0
buffers = 0
hold_cells = 0
spares = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType().startswith(PHYSICAL):
        continue
    size = master.getWidth() * master.getHeight() / units
    if inst.getName().startswith(SPARE):
        spares += 1
        spare_area += size
        continue
    area += size
    if HOLD_NAME.match(inst.getName()):
        if not master.getName().startswith(("BUF", "HB", "DLY")):
            fail(f"{inst.getName()} is a {master.getName()}, not a buffer")
        buffers += 1
        hold_cells += master.getName().startswith("HB")
        hold_area += size
if not area:
    fail(f"{path} holds no standard cells")

share = hold_area / area
figure = (f"{buffers} hold buffers ({hold_cells} of them HB cells), {hold_area:.1f} of {area:.1f} um2 of cell area "
          f"({share:.2%}, limit {limit:.0%}); spare cells: {spares}, area {spare_area:.1f} um2, counted apart")
print(f"{'PASS' if share < limit else 'FAIL'} hold_buffer_share: {figure}")
sys.exit(0 if share < limit else 1)

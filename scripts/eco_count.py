# usage: openroad -python -exit scripts/eco_count.py BASE_ODB ODB
#          [ADDED_LIMIT MOVED_LIMIT HOLD_LIMIT]
#
# Limits are fractions: added and moved cells of the base's cells, which must
# stay at or under them, and hold buffers of the cell area, which must stay
# under it. Macros and fill, decap and tap cells are not counted, since fill
# is placed again after every change. Spare cells (spare_*) are counted
# apart, and a spare added, removed, resized, moved or unfixed fails.

import os
import re
import sys

import odb

PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")
SPARE = "spare_"

# hold buffers by the resizer's names, as in hold_buffer_share.py
HOLD_NAME = re.compile(r"hold")


def fail(message):
    print(f"FAIL eco_count: {message}")
    sys.exit(1)


def load(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        fail(f"{path} holds no design")
    cells = {}
    spares = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType().startswith(PHYSICAL):
            continue
        entry = (master.getName(), tuple(inst.getLocation()), inst.getOrient(),
                 master.getWidth() * master.getHeight(), inst.isFixed())
        if inst.getName().startswith(SPARE):
            spares[inst.getName()] = entry
        else:
            cells[inst.getName()] = entry
    if not cells:
        fail(f"{path} holds no cells")
    return cells, spares, block.getDbUnitsPerMicron() ** 2


def changes(base, final):
    return {
        "added": [name for name in final if name not in base],
        "removed": [name for name in base if name not in final],
        "resized": [name for name in final if name in base and final[name][0] != base[name][0]],
        "moved": [name for name in final if name in base and final[name][1:3] != base[name][1:3]],
    }


arguments = sys.argv[1:]
if len(arguments) not in (2, 5):
    fail("usage: eco_count.py BASE_ODB ODB [ADDED_LIMIT MOVED_LIMIT HOLD_LIMIT]")
added_limit, moved_limit, hold_limit = (float(value) for value in arguments[2:]) if len(arguments) == 5 \
    else (0.03, 0.02, 0.08)
base, base_spares, _ = load(arguments[0])
final, final_spares, units = load(arguments[1])

changed = changes(base, final)
added, removed, resized, moved = (changed[label] for label in ("added", "removed", "resized", "moved"))
spare_changes = changes(base_spares, final_spares)
spare_changes["unfixed"] = [name for name in final_spares if not final_spares[name][4]]

area = sum(cell[3] for cell in final.values()) / units
hold_cells = [name for name in final if HOLD_NAME.match(name)]
for name in hold_cells:
    if not final[name][0].startswith(("BUF", "HB", "DLY")):
        fail(f"{name} is a {final[name][0]}, not a buffer")
hold_area = sum(final[name][3] for name in hold_cells) / units

count = len(base)
shares = {"added": len(added) / count, "moved": len(moved) / count, "hold": hold_area / area}
print(f"eco_count: {len(added)} cells added, {len(removed)} removed, {len(resized)} resized, "
      f"{len(moved)} moved, of {count} cells in {arguments[0]}")
for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
    if names:
        print(f"eco_count: {label}, first of them: {' '.join(sorted(names)[:5])}")
print(f"eco_count: {len(hold_cells)} hold buffers, {hold_area:.1f} of {area:.1f} um2 of cell area")
spare_area = sum(cell[3] for cell in final_spares.values()) / units
print(f"eco_count: spare cells: {len(final_spares)}, area {spare_area:.1f} um2, counted apart, "
      f"{len(base_spares)} in {arguments[0]}; "
      + ", ".join(f"{len(names)} {label}" for label, names in spare_changes.items()))
for label, names in spare_changes.items():
    if names:
        print(f"eco_count: spares {label}, first of them: {' '.join(sorted(names)[:5])}")

misses = []
spare_misses = [f"spares {label}: {len(names)}" for label, names in spare_changes.items() if names]
if spare_misses:
    misses.append(", ".join(spare_misses))
if shares["added"] > added_limit:
    misses.append(f"{shares['added']:.2%} added, over {added_limit:.0%}")
if shares["moved"] > moved_limit:
    misses.append(f"{shares['moved']:.2%} moved, over {moved_limit:.0%}")
if shares["hold"] >= hold_limit:
    misses.append(f"hold buffers {shares['hold']:.2%} of cell area, at or over {hold_limit:.0%}")
figure = (f"{shares['added']:.2%} added, {shares['moved']:.2%} moved, "
          f"hold buffers {shares['hold']:.2%} of cell area")
if misses:
    print(f"FAIL eco_count: {'; '.join(misses)}")
    sys.exit(1)
print(f"PASS eco_count: {figure} (limits {added_limit:.0%}, {moved_limit:.0%}, {hold_limit:.0%}), "
      f"{len(final_spares)} spare cells unchanged")

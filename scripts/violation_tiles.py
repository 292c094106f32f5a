#!/usr/bin/env python3
"""Router violations per 10 um tile against the tile's cell and pin density.

Usage: openroad -python -exit scripts/violation_tiles.py ODB ROUTER_REPORT

ODB is a placed or routed database, ROUTER_REPORT a detailed router report
(detailed_route -output_drc): 'violation type:' lines, each followed by its
'bbox = (x1, y1) - (x2, y2) on Layer L' line. Each tile's density is its
standard-cell area, and its signal pins, over its free area (the tile less
its macros); tiles with under 20 um2 free are left out. Prints the
violations a tile by density band, the tiles that hold half the
violations, the twelve worst tiles with their most common masters, and the
violations by rule and layer. A report without a violation line, or a
violation without its box, is an error (exit status 1).
"""
import collections
import re
import statistics
import sys

import odb

TILE = 10.0


def tiles_of(x0, y0, x1, y1):
    for tx in range(int(x0 / TILE), int((x1 - 1e-9) / TILE) + 1):
        for ty in range(int(y0 / TILE), int((y1 - 1e-9) / TILE) + 1):
            dx = max(0.0, min(x1, (tx + 1) * TILE) - max(x0, tx * TILE))
            dy = max(0.0, min(y1, (ty + 1) * TILE) - max(y0, ty * TILE))
            yield (tx, ty), dx * dy


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    if database.getChip() is None:
        sys.exit(f"{sys.argv[1]}: no design in the database")
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    cells = collections.Counter()
    pins = collections.Counter()
    macros = collections.Counter()
    masters = collections.defaultdict(collections.Counter)
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        x0, y0, x1, y1 = (value / unit for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if master.isBlock():
            for tile, area in tiles_of(x0, y0, x1, y1):
                macros[tile] += area
            continue
        if master.getName().startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        for tile, area in tiles_of(x0, y0, x1, y1):
            cells[tile] += area
        centre = (int((x0 + x1) / 2 / TILE), int((y0 + y1) / 2 / TILE))
        pins[centre] += sum(1 for iterm in inst.getITerms()
                            if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"))
        masters[centre][master.getName().split("_ASAP7")[0]] += 1
    violations = collections.Counter()
    kinds = collections.Counter()
    kind = None
    with open(sys.argv[2]) as report:
        for number, line in enumerate(report, 1):
            match = re.match(r"violation type: (.*)", line)
            if match:
                if kind is not None:
                    sys.exit(f"{sys.argv[2]}:{number}: the violation before has no box")
                kind = match.group(1).strip()
                continue
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", line)
            if match:
                if kind is None:
                    sys.exit(f"{sys.argv[2]}:{number}: a box without its violation")
                x = (float(match.group(1)) + float(match.group(3))) / 2
                y = (float(match.group(2)) + float(match.group(4))) / 2
                violations[(int(x / TILE), int(y / TILE))] += 1
                kinds[(kind, match.group(5))] += 1
                kind = None
    if not violations:
        sys.exit(f"{sys.argv[2]}: no violation found")
    rows = []
    for tile in set(cells) | set(violations):
        free = TILE * TILE - macros[tile]
        if free < 20:
            continue
        rows.append((tile, cells[tile] / free, pins[tile] / free, violations[tile]))
    print(f"{sum(violations.values())} violations, {len(rows)} tiles of {TILE:.0f} um")
    for low, high in ((0, .4), (.4, .5), (.5, .6), (.6, .7), (.7, .8), (.8, 1.01)):
        band = [row for row in rows if low <= row[1] < high]
        if band:
            print(f"cells {low:.0%} to {high:.0%} of the free area: {len(band)} tiles, "
                  f"{sum(row[3] for row in band) / len(band):.1f} violations a tile, "
                  f"{statistics.mean(row[2] for row in band):.1f} pins per um2")
    for low, high in ((0, 8), (8, 12), (12, 15), (15, 17), (17, 19), (19, 1000)):
        band = [row for row in rows if low <= row[2] < high]
        if band:
            print(f"{low} to {high} pins per um2: {len(band)} tiles, "
                  f"{sum(row[3] for row in band) / len(band):.1f} violations a tile, "
                  f"cells {statistics.mean(row[1] for row in band):.0%} of the free area")
    ordered = sorted(rows, key=lambda row: -row[3])
    total = sum(row[3] for row in rows)
    running = 0
    for count, row in enumerate(ordered, 1):
        running += row[3]
        if running >= total / 2:
            print(f"half the violations in {count} of {len(rows)} tiles")
            break
    for tile, cell_share, pin_density, count in ordered[:12]:
        common = ", ".join(f"{name} {number}" for name, number in masters[tile].most_common(4))
        print(f"tile {tile}: {count} violations, cells {cell_share:.0%}, {pin_density:.1f} pins per um2; {common}")
    for (kind, layer), count in kinds.most_common(10):
        print(f"{kind} on {layer}: {count}")


main()

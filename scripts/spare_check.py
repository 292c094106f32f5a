# usage: openroad -python -exit scripts/spare_check.py ODB MANIFEST [--used FILE]
#
# MANIFEST is the spares.tsv that the placement step writes beside the
# database. FILE lists the spares that a metal-only change has put to use, a
# name a line. A used spare must keep its master, place, orientation and
# status, but its pins may leave the tie nets.

import collections
import os
import sys

import odb

PREFIX = "spare_"
COLUMNS = ["name", "master", "x_um", "y_um", "orient", "island"]
FIXED = ("FIRM", "LOCKED")
PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")
SHOWN = 20


def fail(message):
    print(f"FAIL spare_check: {message}")
    sys.exit(1)


def read_manifest(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path} does not begin with the header {' '.join(COLUMNS)}")
    spares = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path}:{number}: not a spare row: {line!r}")
        name, master, x, y, orient, island = fields
        try:
            x, y = float(x), float(y)
        except ValueError:
            fail(f"{path}:{number}: the place of {name} is not a number")
        if not name.startswith(PREFIX):
            fail(f"{path}:{number}: {name} has no {PREFIX} prefix")
        if name in spares:
            fail(f"{path}:{number}: {name} is listed twice")
        spares[name] = (master, x, y, orient, island)
    if not spares:
        fail(f"{path} lists no spare")
    return spares


def read_used(path, spares):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    used = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            name = line.strip()
            if not name:
                continue
            if name not in spares:
                fail(f"{path}:{number}: {name} is not a spare of the manifest")
            used.add(name)
    return used


arguments = sys.argv[1:]
used_path = None
if "--used" in arguments:
    index = arguments.index("--used")
    if index + 1 >= len(arguments):
        fail("--used needs a file")
    used_path = arguments[index + 1]
    del arguments[index:index + 2]
if len(arguments) != 2:
    fail("usage: spare_check.py ODB MANIFEST [--used FILE]")
path, manifest_path = arguments
spares = read_manifest(manifest_path)
used = read_used(used_path, spares) if used_path else set()
if not os.path.exists(path):
    fail(f"{path} is missing")
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock() if database.getChip() else None
if block is None:
    fail(f"{path} holds no design")
unit = block.getDbUnitsPerMicron()

misses = []

# place, master, orientation and status
found = {}
for name, (master, x, y, orient, _) in spares.items():
    inst = block.findInst(name)
    if inst is None:
        misses.append(f"{name} is missing")
        continue
    found[name] = inst
    if inst.getMaster().getName() != master:
        misses.append(f"{name} is a {inst.getMaster().getName()}, listed as {master}")
    location = tuple(inst.getLocation())
    if location != (round(x * unit), round(y * unit)):
        misses.append(f"{name} is at ({location[0] / unit:.3f}, {location[1] / unit:.3f}) um, "
                      f"listed at ({x:.3f}, {y:.3f})")
    if inst.getOrient() != orient:
        misses.append(f"{name} is oriented {inst.getOrient()}, listed {orient}")
    if inst.getPlacementStatus() not in FIXED:
        misses.append(f"{name} is {inst.getPlacementStatus()}, not fixed")
    # the tree builder stops on a don't-touch flop (ODB-0370)
    if inst.getMaster().getName().startswith(("SDF", "DFF")) and inst.isDoNotTouch():
        misses.append(f"{name} is a flop marked dont_touch")
    for iterm in inst.getITerms():
        kind = iterm.getSigType()
        if kind in ("POWER", "GROUND") and (iterm.getNet() is None or iterm.getNet().getSigType() != kind):
            misses.append(f"{name}/{iterm.getMTerm().getName()} is not on a {kind} net")

unlisted = sorted(inst.getName() for inst in block.getInsts()
                  if inst.getName().startswith(PREFIX) and inst.getName() not in spares)
misses += [f"{name} is not in the manifest" for name in unlisted]

# tie nets are the outputs of the unused spare tie-lows, each of its island:
# a tie-low drives one, only spares of that island load it, and no other net
# carries the spare prefix
tie_nets = {}
for name, inst in found.items():
    if name in used or not inst.getMaster().getName().startswith("TIELO"):
        continue
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            tie_nets[iterm.getNet().getName()] = spares[name][4]
for net in block.getNets():
    island = tie_nets.get(net.getName())
    if island is None:
        if net.getName().startswith(PREFIX):
            misses.append(f"net {net.getName()} carries the spare prefix and no spare tie-low drives it")
        continue
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        misses.append(f"tie net {net.getName()} has {len(drivers)} drivers")
    for iterm in net.getITerms():
        load = iterm.getInst().getName()
        if load not in spares:
            misses.append(f"{load}/{iterm.getMTerm().getName()} is on the spare tie net {net.getName()}")
        elif spares[load][4] != island:
            misses.append(f"{load}/{iterm.getMTerm().getName()} of island {spares[load][4]} is on "
                          f"the tie net {net.getName()} of island {island}")
    for bterm in net.getBTerms():
        misses.append(f"port {bterm.getName()} is on the spare tie net {net.getName()}")

# unused spares: inputs on a tie net of their island, outputs open, a
# tie-low's output on its tie net
for name, inst in found.items():
    if name in used:
        continue
    tie_low = inst.getMaster().getName().startswith("TIELO")
    island = spares[name][4]
    for iterm in inst.getITerms():
        net = iterm.getNet()
        pin = f"{name}/{iterm.getMTerm().getName()}"
        if iterm.isInputSignal() and (net is None or tie_nets.get(net.getName()) != island):
            misses.append(f"{pin} is on {net.getName() if net else 'no net'}, not on a tie net of island {island}")
        elif iterm.isOutputSignal() and net is not None and not (tie_low and net.getName() in tie_nets):
            misses.append(f"{pin} drives {net.getName()}, not open")

# count and area
units = unit * unit
masters = collections.Counter(inst.getMaster().getName() for inst in found.values())
spare_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in found.values()) / units
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                if not inst.getMaster().isBlock() and not inst.getMaster().getType().startswith(PHYSICAL)) / units
islands = {spares[name][4] for name in spares}
for master, count in sorted(masters.items()):
    print(f"spare_check: {master} {count}")
share = spare_area / cell_area if cell_area else 0.0
figure = (f"{len(found)} of {len(spares)} spare cells in {len(islands)} islands, {len(used)} used, "
          f"{spare_area:.1f} um2, {share:.2%} of {cell_area:.1f} um2 of standard cells (taps, fill and decap aside)")
for miss in misses[:SHOWN]:
    print(f"spare_check: {miss}")
if len(misses) > SHOWN:
    print(f"spare_check: and {len(misses) - SHOWN} more")
if misses:
    print(f"FAIL spare_check: {figure}, faults found: {len(misses)}")
    sys.exit(1)
print(f"PASS spare_check: {figure}")

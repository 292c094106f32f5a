#!/usr/bin/env python3
"""Shorts between two input pins of one cell, from sign-off's routing list.

Usage: openroad -python -exit scripts/pin_shorts.py ODB VIOLATIONS

VIOLATIONS is the routing group's violations.txt of a sign-off run, one
violation a line: 'RULE/LAYER: NET and NET at X Y um'. A short counts here
when one cell under its point has both nets on input pins. Each such short
is printed with the cell, its master, orientation and the two pins, and the
count closes the list. A line that does not parse, or a missing file, is an
error (exit status 1).
"""
import re
import sys

import odb

LINE = re.compile(r"^(?P<rule>[^/]+)/(?P<layer>\S+): (?P<a>\S+) and (?P<b>\S+) at "
                  r"(?P<x>-?[\d.]+) (?P<y>-?[\d.]+) um$")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    chip = database.getChip()
    if chip is None:
        sys.exit(f"{sys.argv[1]}: no design in the database")
    block = chip.getBlock()
    unit = block.getDbUnitsPerMicron()
    shorts = []
    with open(sys.argv[2]) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if not line:
                continue
            match = LINE.match(line)
            if not match:
                sys.exit(f"{sys.argv[2]}:{number}: not a violation line: {line!r}")
            if match.group("rule") == "Short":
                shorts.append(match)
    found = 0
    for short in shorts:
        x = int(round(float(short.group("x")) * unit))
        y = int(round(float(short.group("y")) * unit))
        nets = {short.group("a").replace("\\", ""), short.group("b").replace("\\", "")}
        for inst in block.getInsts():
            box = inst.getBBox()
            if not (box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()):
                continue
            pins = {}
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is not None and iterm.isInputSignal() and net.getName() in nets:
                    pins[net.getName()] = iterm.getMTerm().getName()
            if len(pins) == 2:
                found += 1
                print(f"{short.group('layer')} short at {short.group('x')} {short.group('y')} um: "
                      f"{inst.getName()} {inst.getMaster().getName()} {inst.getOrient()}, "
                      + ", ".join(f"{pin} on {net}" for net, pin in sorted(pins.items())))
    print(f"{found} of {len(shorts)} shorts lie between two input pins of one cell")


main()

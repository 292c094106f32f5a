# usage: openroad -python -exit scripts/check_floorplan.py BUILD_DIR [ODB]
#
# ODB defaults to the latest placed database in BUILD_DIR (build/flow). The
# exit status is 1 on a violation and also on a missing or unreadable input.
# Spare cells (spare_*) are counted apart, outside the placed utilization and
# the flop count of the chains.

import fnmatch
import json
import os
import re
import sys

import odb

UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
PLACED_UTILIZATION_LIMIT = 0.75
ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
KEEP_OUT = 1.9
PIN_CHANNEL = 8.0
CHAIN_COUNT = 16
CORE_CHAINS = 15
LAYERS = ("M2", "M7")
PLACED = ("PLACED", "FIRM", "LOCKED", "COVER")
SPARE = "spare_"

EDGES = {
    "left": ["bundle_*"],
    "right": ["vec_*"],
    "bottom": ["lmem_*"],
    "top": ["ahb_*", "core_clk", "hclk", "core_rst_n", "hresetn", "scan_*"],
}

MACRO_PIN_SIDES = {
    "*u_instr_queue_word*": "left",
    "*u_instr_queue_control*": "left",
    "*u_operand_queue*": "left",
}

failures = []


def fail(message):
    failures.append(message)


def load(path):
    if not os.path.exists(path):
        sys.exit(f"check_floorplan: {path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    if block is None:
        sys.exit(f"check_floorplan: {path} holds no design")
    return block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def outline(block, synthesized):
    core = block.getCoreArea()
    width, height = microns(block, core.dx()), microns(block, core.dy())
    cells = sum(area(synthesized, inst.getMaster()) for inst in synthesized.getInsts())
    sized = cells / (width * height)
    if abs(sized - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"outline: synthesized cells and macros fill {sized:.1%} of the core, planned {UTILIZATION:.0%} "
             f"within {UTILIZATION_TOLERANCE:.0%}")
    if abs(width / height - ASPECT) > ASPECT_TOLERANCE:
        fail(f"outline: core is {width:.2f} x {height:.2f} um, aspect {width / height:.3f}, planned {ASPECT}")
    placed = sum(area(block, inst.getMaster()) for inst in block.getInsts()
                 if inst.isPlaced() and not inst.getName().startswith(SPARE))
    spares = [inst for inst in block.getInsts() if inst.getName().startswith(SPARE)]
    spare_area = sum(area(block, inst.getMaster()) for inst in spares)
    if placed / (width * height) > PLACED_UTILIZATION_LIMIT:
        fail(f"outline: placed utilization {placed / (width * height):.1%} is over {PLACED_UTILIZATION_LIMIT:.0%}")
    print(f"check_floorplan: core {width:.2f} x {height:.2f} um, sized at {sized:.1%}, "
          f"placed {placed / (width * height):.1%}")
    print(f"check_floorplan: spare cells: {len(spares)}, area {spare_area:.1f} um2 "
          f"({spare_area / (width * height):.1%} of the core), counted apart")


def macros_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def keep_outs(block):
    """No row, and so no cell, within the keep-out of a macro."""
    margin = round(KEEP_OUT * block.getDbUnitsPerMicron())
    for macro in macros_of(block):
        box = macro.getBBox()
        for row in block.getRows():
            bounds = row.getBBox()
            if (bounds.xMin() < box.xMax() + margin and box.xMin() - margin < bounds.xMax()
                    and bounds.yMin() < box.yMax() + margin and box.yMin() - margin < bounds.yMax()):
                fail(f"keep-out: row {row.getName()} comes within {KEEP_OUT} um of {macro.getName()}")
                break
    soft = [blockage for blockage in block.getBlockages() if blockage.isSoft()]
    if not soft:
        fail("keep-out: no soft blockage in the channels between macros")


def pin_side(block, macro):
    """The side of the macro's bounding box on which its signal pins lie."""
    box = macro.getBBox()
    sides = set()
    for iterm in macro.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        distances = {
            "left": pin.xMin() - box.xMin(),
            "right": box.xMax() - pin.xMax(),
            "bottom": pin.yMin() - box.yMin(),
            "top": box.yMax() - pin.yMax(),
        }
        sides.add(min(distances, key=distances.get))
    return sides


def facing(block, macro, side):
    """Free distance in front of the pin side, to another macro or the core edge, in um."""
    box = macro.getBBox()
    core = block.getCoreArea()
    if side == "left":
        free = box.xMin() - core.xMin()
    elif side == "right":
        free = core.xMax() - box.xMax()
    elif side == "bottom":
        free = box.yMin() - core.yMin()
    else:
        free = core.yMax() - box.yMax()
    for other in macros_of(block):
        if other is macro or other.getName() == macro.getName():
            continue
        near = other.getBBox()
        beside_y = near.yMin() < box.yMax() and box.yMin() < near.yMax()
        beside_x = near.xMin() < box.xMax() and box.xMin() < near.xMax()
        if side == "left" and beside_y and near.xMax() <= box.xMin():
            free = min(free, box.xMin() - near.xMax())
        elif side == "right" and beside_y and near.xMin() >= box.xMax():
            free = min(free, near.xMin() - box.xMax())
        elif side == "bottom" and beside_x and near.yMax() <= box.yMin():
            free = min(free, box.yMin() - near.yMax())
        elif side == "top" and beside_x and near.yMin() >= box.yMax():
            free = min(free, near.yMin() - box.yMax())
    return microns(block, free)


def macro_orientation(block):
    macros = macros_of(block)
    if len(macros) != 10:
        fail(f"macros: {len(macros)} placed, 10 planned")
    for macro in macros:
        sides = pin_side(block, macro)
        if len(sides) != 1:
            fail(f"macros: {macro.getName()} has pins on sides {sorted(sides)}")
            continue
        side = sides.pop()
        free = facing(block, macro, side)
        if free < PIN_CHANNEL:
            fail(f"macros: the {side} pin edge of {macro.getName()} faces {free:.1f} um of free space, "
                 f"at least {PIN_CHANNEL} um planned")
        for pattern, wanted in MACRO_PIN_SIDES.items():
            if fnmatch.fnmatch(macro.getName(), pattern) and side != wanted:
                fail(f"macros: {macro.getName()} has its pins on the {side}, planned {wanted}")


def pin_edges(block):
    """Each port on its interface's edge, with the special places of lmem_ack and vec_release."""
    die = block.getDieArea()
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes or any(bpin.getPlacementStatus() not in PLACED for bpin in bterm.getBPins()):
            fail(f"pins: {bterm.getName()} is not placed")
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        if not LAYERS[0] <= layer <= LAYERS[1] or len(layer) != 2:
            fail(f"pins: {bterm.getName()} is on {layer}, outside {LAYERS[0]} to {LAYERS[1]}")
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        distances = {"left": x - die.xMin(), "right": die.xMax() - x, "bottom": y - die.yMin(), "top": die.yMax() - y}
        places[bterm.getName()] = (min(distances, key=distances.get), x, y)
    for edge, patterns in EDGES.items():
        for name, (side, _, _) in places.items():
            if any(fnmatch.fnmatch(name, pattern) for pattern in patterns) and side != edge:
                fail(f"pins: {name} is on the {side} edge, planned {edge}")
    named = set(places)
    for patterns in EDGES.values():
        named -= {name for name in places if any(fnmatch.fnmatch(name, pattern) for pattern in patterns)}
    for name in sorted(named):
        fail(f"pins: {name} belongs to no interface")

    south = {name: place for name, place in places.items() if place[0] == "bottom"}
    east = {name: place for name, place in places.items() if place[0] == "right"}
    if "lmem_ack" in south and max(south, key=lambda name: south[name][1]) != "lmem_ack":
        fail("pins: lmem_ack is not at the east end of the south edge")
    if "vec_release" in east and min(east, key=lambda name: east[name][2]) != "vec_release":
        fail("pins: vec_release is not at the south end of the east edge")
    refill = [place[1] for name, place in south.items() if name.startswith("lmem_rsp_data")]
    requests = [place[1] for name, place in south.items() if name.startswith("lmem_req_")]
    if refill and requests and max(refill) > min(requests):
        fail("pins: lmem_rsp_data is not nearest the cache, west of the request pins")


def follow(net, seen):
    """Scan inputs and ports that a net reaches, through buffers."""
    reached = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if iterm.getMTerm().getName() == "SI" and master.startswith("SDFH"):
            reached.append(inst)
        elif master.startswith("BUF") and inst.getName() not in seen:
            seen.add(inst.getName())
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    reached += follow(output.getNet(), seen)
    reached += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return reached


def chains(block, work):
    """Sixteen chains from scan_in to scan_out, traced in the database and matched with the chain record."""
    record_path = os.path.join(work, "reports", "scan", "chains.json")
    if not os.path.exists(record_path):
        fail(f"scan: {record_path} is missing")
        return
    with open(record_path) as handle:
        record = json.load(handle)
    if len(record) != CHAIN_COUNT:
        fail(f"scan: {len(record)} chains recorded, {CHAIN_COUNT} planned")
    lengths = []
    for chain in range(CHAIN_COUNT):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm else None
        order = []
        while net is not None:
            reached = follow(net, set())
            if len(reached) != 1:
                fail(f"scan: chain {chain} branches or stops after {len(order)} flops")
                break
            step = reached[0]
            if isinstance(step, odb.dbBTerm):
                if step.getName() != f"scan_out[{chain}]":
                    fail(f"scan: chain {chain} ends on {step.getName()}")
                break
            order.append(step.getName())
            net = step.findITerm("QN").getNet()
        lengths.append(len(order))
        if chain < len(record) and record[chain]["flops"] != order:
            fail(f"scan: chain {chain} differs from its record")
        if order and re.search(r"stage1", order[-1]):
            fail(f"scan: chain {chain} ends on the synchronizer first stage {order[-1]}")
    core = lengths[:CORE_CHAINS]
    if core and max(core) - min(core) > 1:
        fail(f"scan: core_clk chains hold {min(core)} to {max(core)} flops, not balanced")
    flops = spare_flops = reset_flops = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith(("DFF", "SDFH", "SDFL")):
            if inst.getName().startswith(SPARE):
                spare_flops += 1
            elif master.startswith("DFFASRHQN") and "_reset_sync." in inst.getName():
                reset_flops += 1
            else:
                flops += 1
    if sum(lengths) != flops:
        fail(f"scan: chains hold {sum(lengths)} of {flops} flops")
    print(f"check_floorplan: {len(lengths)} chains, {min(lengths)} to {max(lengths)} flops, "
          f"{spare_flops} spare flops and {reset_flops} reset synchronizer flops counted apart")


def routing_layers(project):
    settings = {}
    with open(os.path.join(project, "flow", "config.mk")) as handle:
        for line in handle:
            found = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(\S+)", line)
            if found:
                settings[found[1]] = found[2]
    for key, wanted in (("MIN_ROUTING_LAYER", LAYERS[0]), ("MAX_ROUTING_LAYER", LAYERS[1])):
        if settings.get(key) != wanted:
            fail(f"layers: {key} is {settings.get(key)}, planned {wanted}")


def latest(work):
    results = os.path.join(work, "results", "asap7", "scp", "base")
    for name in ("6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb", "3_3_place_gp.odb"):
        path = os.path.join(results, name)
        if os.path.exists(path):
            return path
    sys.exit(f"check_floorplan: no placed database in {results}")


def main():
    arguments = sys.argv[sys.argv.index(__file__) + 1:] if __file__ in sys.argv else sys.argv[1:]
    if not arguments:
        sys.exit("check_floorplan: give the build folder")
    work = arguments[0]
    path = arguments[1] if len(arguments) > 1 else latest(work)
    project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    print(f"check_floorplan: {path}")
    block = load(path)
    synthesized = load(os.path.join(work, "results", "asap7", "scp", "base", "1_synth.odb"))

    outline(block, synthesized)
    keep_outs(block)
    macro_orientation(block)
    pin_edges(block)
    chains(block, work)
    routing_layers(project)

    for failure in failures:
        print(f"check_floorplan: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("check_floorplan: PASS")


main()

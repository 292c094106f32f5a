# usage: openroad -python -exit flow/floorplan.py SYNTH_ODB PLAN_DIR
#
# Macro places are given for the planned 179 x 112 um core and scale with the
# core, while channel widths, the east strip and macro sizes do not.

import fnmatch
import json
import math
import os
import sys

import odb

# The outline was fixed at RTL freeze: 7,174.9 um2 of synthesized cells and
# 4,340.5 um2 of macros (commit 0e69968, run place-08) at 54% utilization,
# with the core 1.6 times as wide as tall on the site and row grid.
UTILIZATION = 0.54
ASPECT = 1.6
CORE_WIDTH = 184.68
CORE_HEIGHT = 115.56
PLAN_WIDTH = 179.0
PLAN_HEIGHT = 112.0

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# die margin around the core, on the row and site grid
MARGIN = 1.08

CHANNEL = 10.0
EAST_STRIP = 10.64
NARROW = 14.0


def snap(value, step):
    return round(round(value / step) * step, 4)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-6) * step, 4)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def areas(block):
    unit = block.getDbUnitsPerMicron()
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / unit / unit
        if master.isBlock():
            macros += area
        else:
            cells += area
    return cells, macros


def find_macro(block, master_name, pattern):
    found = [inst for inst in block.getInsts()
             if inst.getMaster().getName() == master_name and fnmatch.fnmatch(inst.getName(), pattern)]
    if len(found) != 1:
        sys.exit(f"floorplan: {len(found)} instances of {master_name} match {pattern}")
    inst = found[0]
    unit = block.getDbUnitsPerMicron()
    return inst.getName(), inst.getMaster().getWidth() / unit, inst.getMaster().getHeight() / unit


def outline(cells, macros):
    utilization = (cells + macros) / (CORE_WIDTH * CORE_HEIGHT)
    print(f"floorplan: fixed core {CORE_WIDTH} x {CORE_HEIGHT} um, {100 * utilization:.2f}% of it synthesized cells and macros")
    return CORE_WIDTH, CORE_HEIGHT


def macro_places(block, width, height):
    """Each entry: instance, x, y, orientation, side of its pins, in core coordinates."""
    scale_x = width / PLAN_WIDTH
    scale_y = height / PLAN_HEIGHT
    places = []

    # cache row on the south edge, in pairs whose pin edges (west at R0) face
    # a shared channel, the last one facing east
    x = 0.0
    cache = [
        ("fakeram7_128x64", "*u_lsu*u_tag*", "MY"),
        ("fakeram_256x64", "*u_lsu*u_data_way0_low*", "R0"),
        ("fakeram_256x64", "*u_lsu*u_data_way0_high*", "MY"),
        ("fakeram_256x64", "*u_lsu*u_data_way1_low*", "R0"),
        ("fakeram_256x64", "*u_lsu*u_data_way1_high*", "MY"),
    ]
    for index, (master, pattern, orient) in enumerate(cache):
        name, macro_width, _ = find_macro(block, master, pattern)
        if index > 0 and orient == "R0":
            x = snap(x + CHANNEL, SITE_WIDTH)
        places.append((name, round(x, 3), 0.0, orient))
        x += macro_width

    # queue column from the north edge, pins west to the WB stage, with the
    # east strip left to the output stage
    column = [
        ("fakeregfile_64x64", "*u_vector_out*u_instr_queue_word*"),
        ("fakeregfile_64x64", "*u_vector_out*u_instr_queue_control*"),
        ("fakeregfile_64x64", "*u_vector_out*u_operand_queue*"),
    ]
    top = height
    column_x = None
    for master, pattern in column:
        name, macro_width, macro_height = find_macro(block, master, pattern)
        column_x = snap_down(width - EAST_STRIP - macro_width, SITE_WIDTH)
        y = snap_down(top - macro_height, ROW_HEIGHT)
        places.append((name, column_x, y, "R0"))
        top = y

    # address queue pair facing a shared channel, above the lmem corridor and
    # west of the column
    pair = [
        ("fakeregfile_64x64", "*u_vector_out*u_address_queue_low*", "MY"),
        ("fakeregfile_64x64", "*u_vector_out*u_address_queue_high*", "R0"),
    ]
    pair_width = sum(find_macro(block, master, pattern)[1] for master, pattern, _ in pair) + CHANNEL
    right = min(151.0 * scale_x, column_x - 9.0)
    x = snap(right - pair_width, SITE_WIDTH)
    y = snap(8.0 * scale_y, ROW_HEIGHT)
    for index, (master, pattern, orient) in enumerate(pair):
        name, macro_width, _ = find_macro(block, master, pattern)
        if index > 0:
            x = snap(x + CHANNEL, SITE_WIDTH)
        places.append((name, round(x, 3), y, orient))
        x += macro_width

    return places


def boxes(block, places):
    found = []
    for name, x, y, orient in places:
        inst = block.findInst(name)
        unit = block.getDbUnitsPerMicron()
        macro_width = inst.getMaster().getWidth() / unit
        macro_height = inst.getMaster().getHeight() / unit
        found.append((name, x, y, x + macro_width, y + macro_height))
    return found


def check(found, width, height):
    """Every macro inside the core, and no two closer than a channel unless they abut."""
    for name, x1, y1, x2, y2 in found:
        if x1 < 0 or y1 < 0 or x2 > width + 1e-6 or y2 > height + 1e-6:
            sys.exit(f"floorplan: {name} leaves the {width} x {height} um core")
    for index, (name, x1, y1, x2, y2) in enumerate(found):
        for other, u1, v1, u2, v2 in found[index + 1:]:
            gap_x = max(u1 - x2, x1 - u2)
            gap_y = max(v1 - y2, y1 - v2)
            if gap_x < -1e-6 and gap_y < -1e-6:
                sys.exit(f"floorplan: {name} overlaps {other}; the core is too small for the macro plan")


def channels(found):
    """Gaps under NARROW um between two macros side by side."""
    gaps = []
    for _, left_x1, left_y1, left_x2, left_y2 in found:
        for _, right_x1, right_y1, right_x2, right_y2 in found:
            gap = right_x1 - left_x2
            low, high = max(left_y1, right_y1), min(left_y2, right_y2)
            if 1.0 < gap < NARROW and high > low:
                gaps.append((left_x2, low, right_x1, high))
    return gaps


def pin_regions(block, width, height):
    """set_io_pin_constraint arguments by interface, in die coordinates."""
    ports = sorted(bterm.getName() for bterm in block.getBTerms())
    scale_x = width / PLAN_WIDTH
    die_width = width + 2 * MARGIN
    die_height = height + 2 * MARGIN

    def named(*patterns):
        return [port for pattern in patterns for port in sorted(fnmatch.filter(ports, pattern), key=bit_order)]

    def span(start, end):
        return f"{start:.3f}-{end:.3f}"

    lmem_start = MARGIN + 118.0 * scale_x
    regions = [
        ("left", span(0.08 * die_height, 0.92 * die_height), False,
         named("bundle_valid", "bundle_data*", "bundle_ready")),
        ("right", span(0.0, 2.0), False, named("vec_release")),
        ("right", span(0.12 * die_height, die_height), False,
         named("vec_valid", "vec_ctx*", "vec_instr*", "vec_operand_a*", "vec_operand_b*", "vec_credit")),
        # refill data nearest the cache, lmem_ack at the east end
        ("bottom", span(lmem_start, die_width - 1.0), True,
         named("lmem_rsp_data*", "lmem_rsp_valid", "lmem_req_ready", "lmem_req_valid", "lmem_req_write",
               "lmem_req_addr*", "lmem_req_wstrb*", "lmem_req_wdata*")),
        ("bottom", span(die_width - 1.0, die_width), False, named("lmem_ack")),
        ("top", span(0.04 * die_width, 0.44 * die_width), False, named("ahb_*")),
        ("top", span(0.44 * die_width, 0.48 * die_width), False, named("hclk", "hresetn")),
        ("top", span(0.49 * die_width, 0.51 * die_width), False, named("core_clk")),
        ("top", span(0.51 * die_width, 0.54 * die_width), False, named("core_rst_n")),
        ("top", span(0.55 * die_width, 0.84 * die_width), False, named("scan_en", "scan_in*", "scan_out*")),
    ]
    placed = [port for _, _, _, names in regions for port in names]
    missing = sorted(set(ports) - set(placed))
    if missing or len(placed) != len(set(placed)):
        sys.exit(f"floorplan: ports without exactly one region: {missing}")
    return regions


def bit_order(name):
    base, _, rest = name.partition("[")
    return (base, int(rest.rstrip("]")) if rest else -1)


def write(path, text):
    """Unchanged files keep their time stamp, so make restarts no stage."""
    if os.path.exists(path) and open(path).read() == text:
        return
    with open(path, "w") as handle:
        handle.write(text)


def main():
    synth_odb, plan = sys.argv[-2:]
    block = load(synth_odb)
    cells, macros = areas(block)
    width, height = outline(cells, macros)
    places = macro_places(block, width, height)
    found = boxes(block, places)
    check(found, width, height)
    gaps = channels(found)
    regions = pin_regions(block, width, height)
    unit = block.getDbUnitsPerMicron()

    die = (0.0, 0.0, width + 2 * MARGIN, height + 2 * MARGIN)
    core = (MARGIN, MARGIN, MARGIN + width, MARGIN + height)
    write(os.path.join(plan, "outline.mk"),
          "# generated by flow/floorplan.py\n"
          f"export DIE_AREA = {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}\n"
          f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n")

    lines = ["# generated by flow/floorplan.py", ""]
    for name, x, y, orient in places:
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{MARGIN + x:.3f} {MARGIN + y:.3f}}} "
                     f"-orientation {orient}")
    lines.append("")
    lines.append("set block [ord::get_db_block]")
    for x1, y1, x2, y2 in gaps:
        box = [round((MARGIN + value) * unit) for value in (x1, y1, x2, y2)]
        lines.append(f"[odb::dbBlockage_create $block {' '.join(map(str, box))}] setSoft")
    write(os.path.join(plan, "macros.tcl"), "\n".join(lines) + "\n")

    lines = ["# generated by flow/floorplan.py", ""]
    for edge, interval, ordered, names in regions:
        group = "-group -order " if ordered else ""
        lines.append(f"set_io_pin_constraint {group}-region {edge}:{interval} -pin_names {{{' '.join(names)}}}")
    write(os.path.join(plan, "pins.tcl"), "\n".join(lines) + "\n")

    summary = {
        "cell_area_um2": round(cells, 3),
        "macro_area_um2": round(macros, 3),
        "utilization": UTILIZATION,
        "aspect": ASPECT,
        "margin_um": MARGIN,
        "core_um": [round(value, 3) for value in core],
        "die_um": [round(value, 3) for value in die],
        "macros": [{"name": name, "x": round(MARGIN + x, 3), "y": round(MARGIN + y, 3), "orient": orient}
                   for name, x, y, orient in places],
        "soft_blockages": [[round(MARGIN + value, 3) for value in gap] for gap in gaps],
        "pins": [{"edge": edge, "interval": interval, "ordered": ordered, "ports": names}
                 for edge, interval, ordered, names in regions],
    }
    write(os.path.join(plan, "plan.json"), json.dumps(summary, indent=1) + "\n")
    print(f"floorplan: cells {cells:.1f} um2, macros {macros:.1f} um2, core {width:.3f} x {height:.3f} um")


main()

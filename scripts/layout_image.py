# usage: openroad -python -exit scripts/layout_image.py ODB PNG [PIXELS_PER_UM]
#
# The GUI saves no image without a display, so the picture is drawn here from
# the database.

import struct
import sys
import zlib

import odb

COLORS = {
    "background": (255, 255, 255),
    "core": (236, 236, 236),
    "row": (226, 226, 226),
    "cell": (120, 150, 200),
    "flop": (70, 100, 170),
    "tap": (150, 150, 150),
    "buffer": (220, 150, 60),
    "macro": (200, 80, 80),
    "pins": (120, 30, 30),
    "soft": (250, 220, 120),
    "port": (20, 140, 40),
    "spare": (40, 170, 120),
    "spare_used": (210, 40, 170),
}


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    arguments = sys.argv[sys.argv.index(__file__) + 1:] if __file__ in sys.argv else sys.argv[1:]
    source, target = arguments[:2]
    scale = float(arguments[2]) if len(arguments) > 2 else 4.0
    database = odb.dbDatabase.create()
    odb.read_db(database, source)
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.dx() / unit * scale) + 1
    height = int(die.dy() / unit * scale) + 1
    pixels = bytearray(COLORS["background"] * (width * height))

    def fill(box, color, grow=0):
        x1 = max(0, int((box[0] - die.xMin()) / unit * scale) - grow)
        x2 = min(width - 1, int((box[2] - die.xMin()) / unit * scale) + grow)
        y1 = max(0, int((box[1] - die.yMin()) / unit * scale) - grow)
        y2 = min(height - 1, int((box[3] - die.yMin()) / unit * scale) + grow)
        for y in range(y1, y2 + 1):
            row = (height - 1 - y) * width
            pixels[(row + x1) * 3:(row + x2 + 1) * 3] = bytes(color) * (x2 - x1 + 1)

    def bounds(rect):
        return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())

    fill(bounds(block.getCoreArea()), COLORS["core"])
    for row in block.getRows():
        fill(bounds(row.getBBox()), COLORS["row"])
    for blockage in block.getBlockages():
        if blockage.isSoft():
            fill(bounds(blockage.getBBox()), COLORS["soft"])
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            box = bounds(inst.getBBox())
            fill(box, COLORS["macro"])
            for iterm in inst.getITerms():
                if iterm.getSigType() not in ("POWER", "GROUND"):
                    fill(bounds(iterm.getBBox()), COLORS["pins"])
        elif inst.getName().startswith("spare_"):
            # a spare whose output drives a net has been taken into the logic
            used = any(iterm.isOutputSignal() and iterm.getNet() is not None for iterm in inst.getITerms())
            fill(bounds(inst.getBBox()), COLORS["spare_used" if used else "spare"], grow=1 if used else 0)
        elif name.startswith("TAPCELL"):
            fill(bounds(inst.getBBox()), COLORS["tap"])
        elif name.startswith(("SDFH", "DFF")):
            fill(bounds(inst.getBBox()), COLORS["flop"])
        elif name.startswith("BUF"):
            fill(bounds(inst.getBBox()), COLORS["buffer"])
        else:
            fill(bounds(inst.getBBox()), COLORS["cell"])
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                fill(bounds(box), COLORS["port"], grow=1)
    write_png(target, width, height, pixels)
    print(f"layout_image: {target}, {width} x {height} pixels")


main()

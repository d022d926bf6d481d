#!/usr/bin/env python3
import os
import struct
import sys
import zlib

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", *sys.argv])

USAGE = "usage: layout_picture.py DATABASE PNG [WIDTH]"

# Colours as RGB bytes, drawn in this order so flops stay visible
BACKGROUND = b"\xff\xff\xff"
CORE = b"\xf2\xf2\xf2"
COLOURS = {
    "tap": b"\x60\xa0\x60",
    "logic": b"\x3a\x6f\xb0",
    "buffer": b"\xe0\xa0\x20",
    "clock": b"\x80\x20\xa0",
    "flop": b"\xd0\x40\x2b",
    "macro": b"\x90\x90\x90",
}
OUTLINE = b"\x30\x30\x30"
PIN = b"\x00\x00\x00"


def kind_of(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return "macro"
    if name.startswith(("FILLER", "DECAP")):
        return None
    if name.startswith("TAPCELL"):
        return "tap"
    if name.startswith(("SDF", "DFF", "ICG")):
        return "flop"
    net = None
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            net = iterm.getNet()
    if name.startswith(("BUF", "HB", "INV")):
        if net is not None and net.getSigType() == "CLOCK":
            return "clock"
        return "buffer"
    return "logic"


class Picture:
    def __init__(self, die, width):
        self.die = die
        self.scale = width / die.dx()
        self.width = width
        self.height = int(die.dy() * self.scale) + 1
        self.rows = [bytearray(BACKGROUND * width) for _ in range(self.height)]

    def fill(self, box, colour, frame=False):
        x0 = int((box[0] - self.die.xMin()) * self.scale)
        x1 = max(x0 + 1, int((box[2] - self.die.xMin()) * self.scale))
        y0 = int((box[1] - self.die.yMin()) * self.scale)
        y1 = max(y0 + 1, int((box[3] - self.die.yMin()) * self.scale))
        for y in range(max(0, y0), min(self.height, y1)):
            row = self.rows[self.height - 1 - y]
            for x in range(max(0, x0), min(self.width, x1)):
                if not frame or y in (y0, y1 - 1) or x in (x0, x1 - 1):
                    row[3 * x:3 * x + 3] = colour

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)

        def chunk(tag, data):
            crc = zlib.crc32(tag + data) & 0xFFFFFFFF
            return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", crc)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n")
            png.write(chunk(b"IHDR", header))
            png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            png.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(USAGE)
    database, path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) == 4 else 800

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    picture = Picture(block.getDieArea(), width)
    core = block.getCoreArea()
    picture.fill((core.xMin(), core.yMin(), core.xMax(), core.yMax()), CORE)

    # CELLS
    order = list(COLOURS)
    shapes = []
    for inst in block.getInsts():
        kind = kind_of(inst)
        if kind is None:
            continue
        box = inst.getBBox()
        shapes.append((order.index(kind), kind, (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    for _, kind, box in sorted(shapes, key=lambda shape: shape[0]):
        picture.fill(box, COLOURS[kind])
        if kind == "macro":
            picture.fill(box, OUTLINE, frame=True)

    # SIGNAL PINS
    mark = int(1.5 / picture.scale)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                x = (box.xMin() + box.xMax()) // 2
                y = (box.yMin() + box.yMax()) // 2
                picture.fill((x - mark // 3, y - mark, x + mark // 3, y + mark), PIN)

    die = block.getDieArea()
    picture.fill((die.xMin(), die.yMin(), die.xMax(), die.yMax()), PIN, frame=True)
    picture.write(path)
    print(f"wrote {path}, {picture.width} x {picture.height}")


if __name__ == "__main__":
    main()

# Placement picture

import struct
import sys
import zlib

import odb

WIDTH = 1200
COLORS = {
    "background": (255, 255, 255),
    "core": (235, 235, 235),
    "macro": (150, 150, 150),
    "blockage": (250, 220, 120),
    "cell": (60, 100, 190),
    "sliced": (210, 50, 40),
    "pin": (0, 150, 60),
}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: place_image.py PLACED.odb SITES.tsv OUT.png")
    db = odb.dbDatabase.create()
    if odb.read_db(db, sys.argv[1]) is None:
        sys.exit(f"place_image: cannot read {sys.argv[1]}")
    block = db.getChip().getBlock()
    with open(sys.argv[2]) as sites:
        sliced = {line.split("\t")[0] for line in sites.read().splitlines()[1:]}

    die = block.getDieArea()
    scale = WIDTH / die.dx()
    height = int(die.dy() * scale) + 1
    pixels = bytearray(COLORS["background"] * (WIDTH * height))

    def fill(x0, y0, x1, y1, color):
        px0 = max(0, int((x0 - die.xMin()) * scale))
        px1 = min(WIDTH - 1, max(px0, int((x1 - die.xMin()) * scale)))
        py0 = max(0, int((die.yMax() - y1) * scale))
        py1 = min(height - 1, max(py0, int((die.yMax() - y0) * scale)))
        value = bytes(COLORS[color])
        for y in range(py0, py1 + 1):
            start = (y * WIDTH + px0) * 3
            pixels[start:(y * WIDTH + px1 + 1) * 3] = value * (px1 - px0 + 1)

    core = block.getCoreArea()
    fill(core.xMin(), core.yMin(), core.xMax(), core.yMax(), "core")
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), "blockage")
    for kind in ("macro", "cell", "sliced"):
        for inst in block.getInsts():
            master = inst.getMaster()
            name = inst.getName()
            if master.isBlock() != (kind == "macro") or (kind != "macro" and (name in sliced) != (kind == "sliced")):
                continue
            if not inst.isPlaced():
                continue
            box = inst.getBBox()
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), kind)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                margin = 2 / scale
                fill(box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin, "pin")
    write_png(sys.argv[3], WIDTH, height, pixels)
    print(f"place_image: {sys.argv[3]} written, {WIDTH} x {height} pixels")


if __name__ == "__main__":
    main()

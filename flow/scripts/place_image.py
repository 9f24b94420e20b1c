"""Draws a placed database as a PNG, cells coloured by unit, macros labelled by role, pins by side.

Run as: openroad -python -exit flow/scripts/place_image.py DATABASE IMAGE
"""
import struct
import sys
import zlib

import odb

PIXELS_PER_UM = 3

# Palette index by the start of the instance name
UNITS = [
    ("u_canceller.", 2),
    ("g_lane", 3),
    ("u_solver.", 4),
    ("u_capture.", 5),
    ("u_coef_store.", 5),
    ("u_regs.", 6),
    ("u_ahb_if.", 6),
    ("u_update_ctrl.", 6),
]
PALETTE = [
    (255, 255, 255),  # empty core
    (40, 40, 40),     # macro
    (214, 96, 77),    # canceller
    (67, 147, 195),   # lanes
    (77, 172, 38),    # solver
    (153, 112, 171),  # capture and coefficient store
    (224, 176, 40),   # registers and control
    (190, 190, 190),  # logic cells, named by synthesis and not by unit
    (230, 230, 230),  # taps
    (0, 0, 0),        # outline
    (255, 255, 255),  # label text
    (200, 0, 0),      # pins
]

# Cells that synthesis named take the unit of a net they drive or read.
LABELS = [
    ("u_acc_bank", "ACC"),
    ("u_coef_store", "COEF"),
    ("u_capture.tx", "CAP TX"),
    ("u_capture.rx", "CAP RX"),
]

# 5 x 7 glyphs, one string of five bits a row
FONT = {
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "C": ["01111", "10000", "10000", "10000", "10000", "10000", "01111"],
    "O": ["01110", "10001", "10001", "10001", "10001", "10001", "01110"],
    "E": ["11111", "10000", "10000", "11110", "10000", "10000", "11111"],
    "F": ["11111", "10000", "10000", "11110", "10000", "10000", "10000"],
    "P": ["11110", "10001", "10001", "11110", "10000", "10000", "10000"],
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
    "X": ["10001", "10001", "01010", "00100", "01010", "10001", "10001"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    " ": ["00000"] * 7,
}


def colour_of(inst):
    master = inst.getMaster()
    if master.isBlock():
        return 1
    if master.getType() != "CORE":
        return 8
    names = [inst.getName()]
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and not iterm.getSigType() in ("POWER", "GROUND"):
            names.append(net.getName())
    for name in names:
        for prefix, index in UNITS:
            if name.startswith(prefix):
                return index
    return 7


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    palette = b"".join(bytes(colour) for colour in PALETTE)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", palette))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    db_path, image_path = [a for a in sys.argv[1:] if not a.startswith("-")][:2]
    database = odb.dbDatabase.create()
    odb.read_db(database, db_path)
    block = database.getChip().getBlock()
    scale = PIXELS_PER_UM / block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.dx() * scale) + 1
    height = int(die.dy() * scale) + 1
    rows = [bytearray(width) for _ in range(height)]

    def fill(box, index):
        x0 = max(0, int((box.xMin() - die.xMin()) * scale))
        x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
        y0 = max(0, int((box.yMin() - die.yMin()) * scale))
        y1 = min(height - 1, int((box.yMax() - die.yMin()) * scale))
        for y in range(y0, y1 + 1):
            row = rows[height - 1 - y]
            row[x0:x1 + 1] = bytes([index]) * (x1 - x0 + 1)

    # Macros last, so their outlines stay whole
    insts = sorted(block.getInsts(), key=lambda inst: inst.getMaster().isBlock())
    for inst in insts:
        if inst.isPlaced():
            fill(inst.getBBox(), colour_of(inst))

    # Pins, drawn out to the die edge so their sides show
    grow = int(2.0 / scale)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                fill(odb.Rect(box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow), 11)

    # Macro roles
    def text(x, y, label, size):
        for position, char in enumerate(label):
            for row, bits in enumerate(FONT[char]):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        for dy in range(size):
                            for dx in range(size):
                                px = x + (position * 6 + column) * size + dx
                                py = y + row * size + dy
                                if 0 <= px < width and 0 <= py < height:
                                    rows[py][px] = 10

    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for prefix, label in LABELS:
            if inst.getName().startswith(prefix):
                box = inst.getBBox()
                box_width = box.xMax() - box.xMin()
                size = 2 if box_width * scale > 12 * len(label) else 1
                if box_width * scale < 6 * size * len(label):
                    label = label.replace(" ", "")[:3] if label.startswith("CAP") else label[:1]
                cx = int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale)
                cy = height - 1 - int(((box.yMin() + box.yMax()) / 2 - die.yMin()) * scale)
                text(cx - len(label) * 3 * size, cy - 4 * size, label, size)

    core = block.getCoreArea()
    for x in (core.xMin(), core.xMax()):
        fill(odb.Rect(x, core.yMin(), x, core.yMax()), 9)
    for y in (core.yMin(), core.yMax()):
        fill(odb.Rect(core.xMin(), y, core.xMax(), y), 9)

    write_png(image_path, width, height, rows)
    print(f"wrote {image_path}: {width} x {height} pixels")


main()

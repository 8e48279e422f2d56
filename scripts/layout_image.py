# ===========================================================================
# layout_image.py : placement picture coloured by unit, with legend
# ===========================================================================
# Usage: openroad -python layout_image.py DATABASE.odb OUT.png

import collections
import struct
import sys
import zlib

import odb

SCALE = 4  # pixels per um
FONT_SCALE = 2  # pixels per font dot

# ---------------------------------------------------------------------------
# Colours, in legend order
# ---------------------------------------------------------------------------
COLOURS = {
    "ingress": ("front end (ingress)", (230, 80, 60)),
    "input_buffer": ("input buffer", (240, 170, 40)),
    "accumulator": ("accumulator", (60, 120, 220)),
    "context_store": ("context store", (150, 90, 200)),
    "lanes": ("search lanes", (40, 160, 80)),
    "aligner": ("pair aligner", (180, 210, 40)),
    "normalizer": ("normalizer", (20, 190, 190)),
    "search": ("search control", (130, 230, 150)),
    "egress": ("egress", (220, 60, 160)),
    "clock": ("clock tree", (140, 70, 20)),
    "repair": ("repair and hold buffers", (185, 185, 185)),
    "sram": ("SRAM", (70, 70, 70)),
    "other": ("other", (0, 0, 0)),
}
BACKGROUND = (255, 255, 255)

# Longer prefixes first, since every search unit starts with "search"
UNIT_PREFIXES = [
    ("search.g_lane", "lanes"),
    ("search.g_aligned", "aligner"),
    ("search.normalizer", "normalizer"),
    ("search", "search"),
    ("ingress", "ingress"),
    ("input_buffer", "input_buffer"),
    ("accumulator", "accumulator"),
    ("context_store", "context_store"),
    ("egress", "egress"),
]
PORT_UNITS = [("rsp_", "egress"), ("srs_", "ingress")]

# ---------------------------------------------------------------------------
# 5 x 7 font with descenders, one hex byte per row, bit 4 leftmost
# ---------------------------------------------------------------------------
FONT = {
    " ": "0000000000000000", "(": "0204080808040200", ")": "0804020202040800",
    "A": "0e1111111f111100", "M": "111b151511111100", "R": "1e11111e14121100",
    "S": "0f10100e01011e00", "a": "00000e010f110f00", "b": "1010161911111e00",
    "c": "00000e1010110e00", "d": "01010d1311110f00", "e": "00000e111f100e00",
    "f": "0609081c08080800", "g": "00000f11110f010e", "h": "1010161911111100",
    "i": "04000c0404040e00", "k": "1010121418141200", "l": "0c04040404040e00",
    "m": "00001a1515111100", "n": "0000161911111100", "o": "00000e1111110e00",
    "p": "00001e11111e1010", "r": "0000161910101000", "s": "00000e100e011e00",
    "t": "08081c0808090600", "u": "0000111111130d00", "x": "0000110a040a1100",
    "z": "00001f0204081f00",
}


def unit_of(name):
    for prefix, unit in UNIT_PREFIXES:
        if name.startswith(prefix):
            return unit
    return None


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    db = odb.dbDatabase.create()
    if odb.read_db(db, sys.argv[1]) is None:
        raise SystemExit(f"cannot read {sys.argv[1]}")
    block = db.getChip().getBlock()

    # -----------------------------------------------------------------------
    # Cell roles
    # -----------------------------------------------------------------------
    # Synthesis names its cells _NNNNNN_, so a buffer under any other name
    # was added by the flow and keeps a colour of its own.
    def is_buffer(inst):
        return not inst.getName().startswith("_") and inst.getMaster().getName().startswith(("BUF", "INV", "CKINV", "HB"))

    def on_clock(inst):
        return any(pin.getNet() is not None and pin.getNet().getSigType() == "CLOCK" for pin in inst.getITerms())

    # -----------------------------------------------------------------------
    # Forward walk to the first registers, SRAMs or output ports
    # -----------------------------------------------------------------------
    reached = {}

    def reach(inst):
        key = inst.getId()
        if key in reached:
            return reached[key]
        reached[key] = (float("inf"), None)  # loop guard
        nearest, votes = float("inf"), collections.Counter()

        def vote(depth, unit):
            nonlocal nearest, votes
            if unit is None or depth > nearest:
                return
            if depth < nearest:
                nearest, votes = depth, collections.Counter()
            votes[unit] += 1

        for pin in inst.getITerms():
            net = pin.getNet()
            if net is None or not pin.isOutputSignal():
                continue
            for load in net.getITerms():
                # Scan inputs follow chain order, not function
                if not load.isInputSignal() or load.getMTerm().getName() == "SI":
                    continue
                target = load.getInst()
                if unit_of(target.getName()) is not None:
                    vote(0, unit_of(target.getName()))
                elif not target.getMaster().isSequential():
                    depth, unit = reach(target)
                    vote(depth + 1, unit)
            for port in net.getBTerms():
                if port.getIoType() == "OUTPUT":
                    vote(0, next((unit for prefix, unit in PORT_UNITS if port.getName().startswith(prefix)), None))

        # Nearest endpoints decide, by most loads and then the first unit found
        reached[key] = (nearest, votes.most_common(1)[0][0] if votes else None)
        return reached[key]

    sys.setrecursionlimit(20000)
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            cells.append((inst, "sram"))
        elif master.getName().startswith(("TAPCELL", "FILL", "DECAP")):
            continue
        elif unit_of(inst.getName()):
            cells.append((inst, unit_of(inst.getName())))
        elif is_buffer(inst):
            cells.append((inst, "clock" if on_clock(inst) else "repair"))
        else:
            cells.append((inst, reach(inst)[1] or "other"))

    # -----------------------------------------------------------------------
    # Layout
    # -----------------------------------------------------------------------
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.dx() / dbu * SCALE) + 1
    layout_height = int(die.dy() / dbu * SCALE) + 1

    dot = FONT_SCALE
    row_pitch = 12 * dot
    column_width = 12 * dot + max(len(label) for label, _ in COLOURS.values()) * 6 * dot + 6 * dot
    columns = max(1, (width - 8 * dot) // column_width)
    legend_rows = -(-len(COLOURS) // columns)
    height = layout_height + 8 * dot + legend_rows * row_pitch
    pixels = [bytearray(BACKGROUND * width) for _ in range(height)]

    def paint(x0, y0, x1, y1, rgb):
        x0, x1 = max(0, x0), min(width, x1)
        for y in range(max(0, y0), min(height, y1)):
            pixels[y][3 * x0:3 * x1] = bytes(rgb) * (x1 - x0)

    def fill(box, rgb):
        x0 = int(box.xMin() / dbu * SCALE)
        x1 = max(x0 + 1, int(box.xMax() / dbu * SCALE))
        y0 = int(box.yMin() / dbu * SCALE)
        y1 = max(y0 + 1, int(box.yMax() / dbu * SCALE))
        paint(x0, layout_height - y1, x1, layout_height - y0, rgb)

    counts = collections.Counter()
    for inst, key in cells:
        fill(inst.getBBox(), COLOURS[key][1])
        counts[key] += 1

    # -----------------------------------------------------------------------
    # Legend
    # -----------------------------------------------------------------------
    def text(x, y, string):
        for char in string:
            for row, bits in enumerate(bytes.fromhex(FONT[char])):
                for column in range(5):
                    if bits & (0x10 >> column):
                        paint(x + column * dot, y + row * dot, x + (column + 1) * dot, y + (row + 1) * dot, (0, 0, 0))
            x += 6 * dot

    for index, (label, rgb) in enumerate(COLOURS.values()):
        x = 4 * dot + (index // legend_rows) * column_width
        y = layout_height + 6 * dot + (index % legend_rows) * row_pitch
        paint(x, y, x + 8 * dot, y + 7 * dot, rgb)
        text(x + 12 * dot, y, label)

    write_png(sys.argv[2], width, height, pixels)

    # -----------------------------------------------------------------------
    # Counts per colour
    # -----------------------------------------------------------------------
    for key, (label, _) in COLOURS.items():
        print(f"{label:<24} {counts[key]:>7,}")
    print(f"{'standard cells':<24} {sum(counts.values()) - counts['sram']:>7,}")
    print(f"wrote {sys.argv[2]}, {width} x {height} pixels")


main()

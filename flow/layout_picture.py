"""Draw the placed design as a PNG for the README, each unit in its own colour.

Usage: python3 flow/layout_picture.py DUMP OUT.png [WIDTH_PIXELS]
DUMP is written by flow/layout_dump.tcl. Each pixel takes the colour of the unit with the most
cell area in it, shaded by the pixel's cell density; SRAMs are dark grey.
"""

import struct
import sys
import zlib

COLOURS = {
    "u_array": (230, 120, 30),
    "u_overflow": (40, 150, 70),
    "u_insert": (200, 180, 20),
    "u_ingress": (60, 90, 200),
    "u_flow_state": (90, 130, 230),
    "u_rank": (130, 80, 200),
    "u_config": (60, 170, 200),
    "u_egress": (200, 40, 60),
    "other": (150, 150, 150),
    "macro": (70, 70, 80),
}


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    dump, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
    with open(dump) as lines:
        header = lines.readline().split()
        if header[0] != "die":
            sys.exit("layout_picture: the dump does not start with the die box")
        x0, y0, x1, y1 = map(float, header[1:])
        scale = width / (x1 - x0)
        height = max(1, int(round((y1 - y0) * scale)))
        area = {}
        macros = []
        for number, line in enumerate(lines, 2):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"layout_picture: line {number} not understood: {line.strip()}")
            unit = fields[0] if fields[0] in COLOURS else "other"
            bx0, by0, bx1, by1 = map(float, fields[1:])
            if unit == "macro":
                macros.append((bx0, by0, bx1, by1))
                continue
            px = min(width - 1, int((0.5 * (bx0 + bx1) - x0) * scale))
            py = min(height - 1, int((y1 - 0.5 * (by0 + by1)) * scale))
            cell = area.setdefault((px, py), {})
            cell[unit] = cell.get(unit, 0.0) + (bx1 - bx0) * (by1 - by0)
    pixel_area = 1.0 / (scale * scale)
    rows = [[255] * (3 * width) for _ in range(height)]
    for (px, py), units in area.items():
        unit = max(units, key=units.get)
        density = min(1.0, sum(units.values()) / pixel_area)
        shade = 0.35 + 0.65 * density
        colour = COLOURS[unit]
        rows[py][3 * px:3 * px + 3] = [int(255 - (255 - c) * shade) for c in colour]
    for bx0, by0, bx1, by1 in macros:
        for py in range(max(0, int((y1 - by1) * scale)), min(height, int((y1 - by0) * scale) + 1)):
            for px in range(max(0, int((bx0 - x0) * scale)), min(width, int((bx1 - x0) * scale) + 1)):
                rows[py][3 * px:3 * px + 3] = list(COLOURS["macro"])
    write_png(png, width, height, rows)


if __name__ == "__main__":
    main()

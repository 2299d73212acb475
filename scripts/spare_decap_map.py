# usage: python3 scripts/spare_decap_map.py FINAL.def OUT.png LEF...
# Each pixel is shaded by the share of its area that decap covers (green) or logic covers (grey); the
# macros are dark, and each spare group is a red square with its 100 um reach drawn round it.
import math
import re
import struct
import sys
import zlib
from collections import defaultdict

UM_PER_PIXEL = 2.5
REACH_UM = 100.0


def sizes(paths):
    found = {}
    master = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                found[master] = (float(words[1]), float(words[3]))
    return found


def write_png(path, width, height, pixels):
    raw = b"".join(b"\0" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: spare_decap_map.py FINAL.def OUT.png LEF...")
    final, out, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    size_of = sizes(lefs)
    text = open(final).read()
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not die or "UNITS DISTANCE MICRONS 1000 ;" not in text:
        sys.exit(f"map: no die area or unexpected units in {final}")
    width = math.ceil(int(die.group(3)) / 1000 / UM_PER_PIXEL)
    height = math.ceil(int(die.group(4)) / 1000 / UM_PER_PIXEL)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"map: no COMPONENTS in {final}")

    decap = defaultdict(float)
    logic = defaultdict(float)
    macros = []
    groups = defaultdict(list)
    for statement in text[start:end].split(";")[1:]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not place:
            sys.exit(f"map: {words[1]} is not placed")
        name, master = words[1], words[2]
        if master not in size_of:
            sys.exit(f"map: no size for {master}")
        x, y = int(place.group(1)) / 1000, int(place.group(2)) / 1000
        cell_width, cell_height = size_of[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if master.startswith("RM_"):
            macros.append((x, y, x + cell_width, y + cell_height))
            continue
        if master.startswith("sg13g2_fill"):
            continue
        spare = re.match(r"spare_(\d+)_", name)
        if spare:
            groups[spare.group(1)].append((x + cell_width / 2, y + cell_height / 2))
        target = decap if master.startswith("sg13g2_decap") else logic
        target[(int(x / UM_PER_PIXEL), int(y / UM_PER_PIXEL))] += cell_width * cell_height

    pixel_area = UM_PER_PIXEL * UM_PER_PIXEL
    pixels = bytearray([255] * (width * height * 3))

    def paint(column, row, colour):
        if 0 <= column < width and 0 <= row < height:
            index = ((height - 1 - row) * width + column) * 3
            pixels[index:index + 3] = bytes(colour)

    for column in range(width):
        for row in range(height):
            green = min(1.0, decap[(column, row)] / pixel_area)
            grey = min(1.0 - green, logic[(column, row)] / pixel_area)
            paint(column, row, (round(255 - 255 * green - 120 * grey), round(255 - 90 * green - 120 * grey),
                                round(255 - 255 * green - 120 * grey)))
    for x0, y0, x1, y1 in macros:
        for column in range(int(x0 / UM_PER_PIXEL), int(x1 / UM_PER_PIXEL)):
            for row in range(int(y0 / UM_PER_PIXEL), int(y1 / UM_PER_PIXEL)):
                paint(column, row, (70, 70, 90))
    for cells in groups.values():
        cx = sum(cell[0] for cell in cells) / len(cells) / UM_PER_PIXEL
        cy = sum(cell[1] for cell in cells) / len(cells) / UM_PER_PIXEL
        for dx in range(-3, 4):
            for dy in range(-3, 4):
                paint(round(cx) + dx, round(cy) + dy, (220, 0, 0))
        radius = REACH_UM / UM_PER_PIXEL
        for step in range(360):
            angle = math.radians(step)
            paint(round(cx + radius * math.cos(angle)), round(cy + radius * math.sin(angle)), (230, 120, 120))
    write_png(out, width, height, pixels)
    print(f"map: {len(groups)} spare groups, {len(macros)} macros, {width} x {height} pixels")


if __name__ == "__main__":
    main()

import re
import struct
import sys
import zlib

import numpy as np

UNITS = [
    ("g_detector", (70, 130, 230)),
    ("u_merge", (120, 200, 255)),
    ("u_indexer", (240, 160, 40)),
    ("u_store", (230, 90, 60)),
    ("u_sequencer", (250, 220, 60)),
    ("g_lane", (80, 190, 90)),
    ("u_result", (200, 90, 200)),
    ("u_host", (150, 110, 70)),
    ("u_config", (150, 110, 70)),
    ("u_mbist", (0, 200, 190)),
    ("u_tap", (255, 255, 255)),
]
COLLAR = (0, 200, 190)
UNASSIGNED = (95, 95, 95)
MACRO = (55, 55, 65)
MACRO_EDGE = (170, 170, 185)
BACKGROUND = (12, 12, 16)
CORE = (28, 28, 34)
PIN = (255, 240, 120)
SPARE = (255, 40, 200)
STRAPS = {"TopMetal1": ((255, 210, 120), 0.30), "Metal5": ((255, 110, 110), 0.25)}


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def sections(path):
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "DIEAREA":
                yield "DIEAREA", line
            elif words[0] == "UNITS":
                yield "UNITS", line
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield section, "".join(statement)
            statement = []


def unit_of(name):
    if ".u_collar." in name:
        return COLLAR
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return None


def main(def_path, png_path, lef_paths, um_per_pixel=4.0):
    sizes = read_sizes(lef_paths)
    dbu = 1000.0
    die = None
    cells = {}
    pins = []
    straps = []
    nets = []
    placed = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for section, text in sections(def_path):
        if section == "UNITS":
            dbu = float(text.split()[3])
        elif section == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", text)]
            die = numbers[:4]
        elif section == "COMPONENTS":
            words = text.split()
            match = placed.search(text)
            if match and words[2] in sizes:
                cells[words[1]] = (words[2], int(match.group(1)), int(match.group(2)), match.group(3))
        elif section == "PINS":
            match = placed.search(text)
            if match:
                pins.append((int(match.group(1)), int(match.group(2))))
        elif section == "SPECIALNETS":
            for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text
            ):
                if layer in STRAPS:
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    straps.append((layer, int(width), int(x0), int(y0), int(x1), int(y1)))
        elif section == "NETS":
            members = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", text.split("+")[0])
            nets.append([member for member in members if member != "PIN"])

    # Logic cells carry no unit in their names, so each takes the unit of a named cell that shares a net with it,
    # twice over, which reaches the gates between two registers of a unit.
    colour = {name: unit_of(name) for name in cells}
    for _ in range(2):
        for members in nets:
            if len(members) > 40:
                continue
            known = next((colour[member] for member in members if colour.get(member)), None)
            if known is None:
                continue
            for member in members:
                if member in colour and colour[member] is None:
                    colour[member] = known

    scale = 1.0 / (um_per_pixel * dbu)
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    image = np.zeros((height, width, 3), dtype=np.float32)
    image[:, :] = BACKGROUND

    def box(x0, y0, x1, y1):
        column0 = int((x0 - die[0]) * scale)
        column1 = max(column0 + 1, int(round((x1 - die[0]) * scale)))
        row0 = height - max(int(round((y1 - die[1]) * scale)), int((y0 - die[1]) * scale) + 1)
        row1 = height - int((y0 - die[1]) * scale)
        return slice(max(row0, 0), min(row1, height)), slice(max(column0, 0), min(column1, width))

    rows = [cell for cell in cells.values() if not sizes[cell[0]][1] > 10.0]
    if rows:
        low = min(cell[2] for cell in rows)
        high = max(cell[2] for cell in rows) + 3780
        left = min(cell[1] for cell in rows)
        right = max(cell[1] for cell in rows)
        image[box(left, low, right, high)] = CORE

    macros = []
    spares = []
    for name, (master, x, y, orientation) in cells.items():
        cell_width, cell_height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        x1 = x + cell_width * dbu
        y1 = y + cell_height * dbu
        if cell_height > 10.0:
            macros.append((x, y, x1, y1))
            continue
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        if name.startswith("spare_"):
            spares.append((x, y, x1, y1))
            continue
        image[box(x, y, x1, y1)] = colour[name] or UNASSIGNED

    for x0, y0, x1, y1 in macros:
        image[box(x0, y0, x1, y1)] = MACRO_EDGE
        inset = 2.0 * um_per_pixel * dbu
        image[box(x0 + inset, y0 + inset, x1 - inset, y1 - inset)] = MACRO

    for layer, strap_width, x0, y0, x1, y1 in straps:
        shade, alpha = STRAPS[layer]
        half = strap_width / 2
        region = box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
        image[region] = image[region] * (1 - alpha) + np.array(shade) * alpha

    # Spare cells are drawn on top, a few pixels wide, so that each cluster shows
    margin = 1.5 * um_per_pixel * dbu
    for x0, y0, x1, y1 in spares:
        image[box(x0 - margin, y0 - margin, x1 + margin, y1 + margin)] = SPARE

    reach = 3 * um_per_pixel * dbu
    for x, y in pins:
        image[box(x - reach, y - reach, x + reach, y + reach)] = PIN

    pixels = np.clip(image, 0, 255).astype(np.uint8)
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(png_path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        output.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3:])

#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : global-route use drawn from the router's guides
# ============================================================================
"""Usage: congestion_map.py DEF GUIDES PNG [BLOCK_LEF...]

Draws the use of every gcell by the global routes that the flow kept as
route guides: on each layer, the nets whose guide runs through the gcell
along the layer's direction, over the layer's tracks there less the
router's 25% adjustment. A gcell takes the larger of its horizontal (M2,
M4, M6) and vertical (M3, M5, M7) use. Guides of a single gcell, which
only reach a pin, are not counted. Blue is empty, green half full, yellow
80% and red full or over; the partitions are outlined in white. Prints the
share of gcells over 80% and over 100%."""

import collections
import re
import struct
import sys
import zlib

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
ADJUSTMENT = 0.25
PIXELS = 2


def fail(message):
    sys.exit(f"congestion_map: {message}")


def read_def(path):
    die = None
    tracks = collections.defaultdict(list)
    places = []
    with open(path) as text:
        for line in text:
            if line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("TRACKS"):
                words = line.split()
                tracks[words[8]].append((words[1], int(words[2]), int(words[4]), int(words[6])))
            elif line.startswith("    - ") and " FIXED " in line:
                match = re.match(r"\s+- (\S+) (\S+) .*FIXED \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places.append((match.group(2), int(match.group(3)), int(match.group(4))))
    if die is None or not tracks:
        fail(f"no die area or tracks in {path}")
    return die, tracks, places


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_guides(path):
    guides = collections.defaultdict(list)
    net = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) == 1 and words[0] not in ("(", ")"):
                net = words[0]
            elif len(words) == 5 and net:
                guides[net].append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
    if not guides:
        fail(f"no guides in {path}")
    return guides


def colour(value):
    stops = [(0.0, (20, 30, 90)), (0.5, (40, 170, 60)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if value <= high:
            part = (value - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, image):
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in image)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", len(image[0]), len(image), 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        fail(__doc__)
    die, tracks, places = read_def(sys.argv[1])
    guides = read_guides(sys.argv[2])
    sizes = read_sizes(sys.argv[4:])
    x0, y0, x1, y1 = die

    # Gcells, whose size the smallest guide gives
    gcell = min(min(box[2] - box[0], box[3] - box[1]) for boxes in guides.values() for box in boxes)
    columns = (x1 - x0 + gcell - 1) // gcell
    rows = (y1 - y0 + gcell - 1) // gcell

    # Tracks of each direction in every gcell row or column
    row_tracks = [0.0] * rows
    column_tracks = [0.0] * columns
    for layer, entries in tracks.items():
        axis = "Y" if layer in HORIZONTAL else "X" if layer in VERTICAL else None
        if axis is None:
            continue
        positions = {start + index * pitch for kind, start, count, pitch in entries if kind == axis
                     for index in range(count)}
        for position in positions:
            if axis == "Y":
                row_tracks[min((position - y0) // gcell, rows - 1)] += 1 - ADJUSTMENT
            else:
                column_tracks[min((position - x0) // gcell, columns - 1)] += 1 - ADJUSTMENT

    # Nets running through every gcell, by direction
    horizontal = [[0] * columns for _ in range(rows)]
    vertical = [[0] * columns for _ in range(rows)]
    for boxes in guides.values():
        cells = set()
        for bx0, by0, bx1, by1, layer in boxes:
            if layer in HORIZONTAL and bx1 - bx0 > gcell:
                kind = "H"
            elif layer in VERTICAL and by1 - by0 > gcell:
                kind = "V"
            else:
                continue
            for row in range((by0 - y0) // gcell, min((by1 - 1 - y0) // gcell, rows - 1) + 1):
                for column in range((bx0 - x0) // gcell, min((bx1 - 1 - x0) // gcell, columns - 1) + 1):
                    cells.add((kind, layer, row, column))
        for kind, layer, row, column in cells:
            (horizontal if kind == "H" else vertical)[row][column] += 1

    values = [[max(horizontal[row][column] / row_tracks[row] if row_tracks[row] else 0.0,
                   vertical[row][column] / column_tracks[column] if column_tracks[column] else 0.0)
               for column in range(columns)] for row in range(rows)]

    # Picture, north up, with the partitions' outlines
    image = [[colour(values[rows - 1 - y // PIXELS][x // PIXELS]) for x in range(columns * PIXELS)]
             for y in range(rows * PIXELS)]
    scale = PIXELS / gcell
    for master, px, py in places:
        if master not in sizes:
            continue
        width, height = (value * 1000 for value in sizes[master])
        left = int((px - x0) * scale)
        right = min(int((px + width - x0) * scale), columns * PIXELS - 1)
        bottom = rows * PIXELS - 1 - int((py - y0) * scale)
        top = max(rows * PIXELS - 1 - int((py + height - y0) * scale), 0)
        for x in range(left, right + 1):
            image[top][x] = image[bottom][x] = (255, 255, 255)
        for y in range(top, bottom + 1):
            image[y][left] = image[y][right] = (255, 255, 255)
    write_png(sys.argv[3], image)

    total = rows * columns
    over80 = sum(1 for row in values for value in row if value > 0.8)
    over100 = sum(1 for row in values for value in row if value > 1.0)
    print(f"gcells of {gcell / 1000:.2f} um: {total}; over 80%: {over80} ({100.0 * over80 / total:.2f}%); "
          f"over 100%: {over100} ({100.0 * over100 / total:.2f}%); highest {max(max(row) for row in values):.2f}")


if __name__ == "__main__":
    main()

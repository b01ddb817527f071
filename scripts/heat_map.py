#!/usr/bin/env python3
# =============================================================================
# heat_map.py : congestion and IR drop maps as PNG pictures
# =============================================================================
import argparse
import csv
import struct
import sys
import zlib

OVERFLOW = (230, 0, 40)
OUTLINE = (255, 255, 255)
BACKGROUND = (0, 0, 0)


class MapError(Exception):
    pass


# -----------------------------------------------------------------------------
# PNG output
# -----------------------------------------------------------------------------
def png_chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = bytearray()
    for row in reversed(pixels):
        raw.append(0)
        for red, green, blue in row:
            raw += bytes((red, green, blue))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(png_chunk(b"IHDR", header))
        stream.write(png_chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        stream.write(png_chunk(b"IEND", b""))


# -----------------------------------------------------------------------------
# Colours
# -----------------------------------------------------------------------------
# blue, cyan, green, yellow, orange over 0 to 1
STOPS = [(0.0, (20, 30, 120)), (0.25, (0, 150, 200)), (0.5, (30, 180, 60)),
         (0.75, (240, 220, 0)), (1.0, (255, 140, 0))]


def colour(value):
    value = min(max(value, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


# -----------------------------------------------------------------------------
# Raster with macro outlines and a colour bar
# -----------------------------------------------------------------------------
def scale_for(columns, rows, width):
    return max(1, width // columns)


def render(values, columns, rows, die, macros, width, path):
    """values[(i, j)] is a number in 0..1 or the string 'over'."""
    pool = max(1, -(-columns // width))
    cols = -(-columns // pool)
    lines = -(-rows // pool)
    grid = [[None] * cols for _ in range(lines)]
    for (i, j), value in values.items():
        x, y = i // pool, j // pool
        old = grid[y][x]
        if value == "over" or old == "over":
            grid[y][x] = "over"
        elif old is None or value > old:
            grid[y][x] = value
    zoom = scale_for(cols, lines, width)
    bar = max(12, lines * zoom // 40)
    image_width = cols * zoom
    pixels = []
    for step in range(bar):
        pixels.append([colour(x / max(1, image_width - 1)) if step < bar - 4 else BACKGROUND
                       for x in range(image_width)])
    for y in range(lines):
        row = []
        for x in range(cols):
            value = grid[y][x]
            rgb = BACKGROUND if value is None else OVERFLOW if value == "over" else colour(value)
            row.extend([rgb] * zoom)
        for _ in range(zoom):
            pixels.append(list(row))
    for x0, y0, x1, y1 in macros:
        left = int(x0 / die[0] * (image_width - 1))
        right = int(x1 / die[0] * (image_width - 1))
        bottom = bar + int(y0 / die[1] * (lines * zoom - 1))
        top = bar + int(y1 / die[1] * (lines * zoom - 1))
        for x in range(left, right + 1):
            pixels[bottom][x] = OUTLINE
            pixels[top][x] = OUTLINE
        for y in range(bottom, top + 1):
            pixels[y][left] = OUTLINE
            pixels[y][right] = OUTLINE
    write_png(path, pixels)


# -----------------------------------------------------------------------------
# Congestion from gcell_dump.tcl
# -----------------------------------------------------------------------------
def read_gcells(path):
    die = None
    grid_x = grid_y = None
    macros = []
    cells = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "die":
                die = (float(words[1]), float(words[2]))
            elif words[0] == "grid_x":
                grid_x = [float(word) for word in words[1:]]
            elif words[0] == "grid_y":
                grid_y = [float(word) for word in words[1:]]
            elif words[0] == "macro":
                macros.append(tuple(float(word) for word in words[2:6]))
            elif words[0] == "g" and len(words) == 6:
                key = (int(words[2]), int(words[3]))
                capacity, usage = float(words[4]), float(words[5])
                entry = cells.setdefault(key, [0.0, 0.0, False])
                entry[0] += capacity
                entry[1] += usage
                entry[2] = entry[2] or usage > capacity
            else:
                raise MapError(f"{path}:{number}: cannot read '{line.strip()}'")
    if die is None or not grid_x or not grid_y:
        raise MapError(f"{path}: no die or gcell grid")
    if not cells:
        raise MapError(f"{path}: no gcell holds capacity or usage")
    return die, grid_x, grid_y, macros, cells


def congestion(args):
    die, grid_x, grid_y, macros, cells = read_gcells(args.input)
    values = {}
    overflowed = 0
    for key, (capacity, usage, over) in cells.items():
        if over:
            values[key] = "over"
            overflowed += 1
        else:
            values[key] = usage / capacity if capacity else 1.0
    render(values, len(grid_x), len(grid_y), die, macros, args.width, args.output)
    print(f"heat_map: {len(cells)} gcells, {overflowed} with a layer over capacity, {args.output}")


# -----------------------------------------------------------------------------
# IR drop from the sign-off command's voltage table
# -----------------------------------------------------------------------------
def column(header, names):
    for index, title in enumerate(header):
        if title.strip().lower() in names:
            return index
    raise MapError(f"no column among {sorted(names)} in {header}")


def drop_map(args):
    points = []
    with open(args.input, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None:
            raise MapError(f"{args.input}: empty")
        x_col = column(header, {"x", "x_um", "x location"})
        y_col = column(header, {"y", "y_um", "y location"})
        v_col = column(header, {"voltage", "v", "voltage_v"})
        layer_col = None
        if args.layer:
            layer_col = column(header, {"layer"})
        for number, row in enumerate(reader, 2):
            if layer_col is not None and row[layer_col] != args.layer:
                continue
            try:
                points.append((float(row[x_col]), float(row[y_col]), float(row[v_col])))
            except (ValueError, IndexError):
                raise MapError(f"{args.input}:{number}: cannot read {row}")
    if not points:
        raise MapError(f"{args.input}: no point{' on ' + args.layer if args.layer else ''}")
    die = (args.die[0], args.die[1])
    step = args.bin
    columns = int(die[0] / step) + 1
    rows = int(die[1] / step) + 1
    worst = {}
    for x, y, volts in points:
        drop = abs(args.supply - volts) if not args.ground else abs(volts)
        key = (min(columns - 1, int(x / step)), min(rows - 1, int(y / step)))
        worst[key] = max(worst.get(key, 0.0), drop)
    full = args.scale_mv / 1000.0
    values = {key: min(1.0, drop / full) for key, drop in worst.items()}
    render(values, columns, rows, die, [tuple(box) for box in args.macro or []], args.width, args.output)
    print(f"heat_map: {len(points)} points, worst drop {1000 * max(worst.values()):.2f} mV, {args.output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    congestion_parser = commands.add_parser("congestion")
    congestion_parser.add_argument("--in", dest="input", required=True)
    congestion_parser.add_argument("--out", dest="output", required=True)
    congestion_parser.add_argument("--width", type=int, default=900)
    congestion_parser.set_defaults(run=congestion)

    ir_parser = commands.add_parser("ir")
    ir_parser.add_argument("--in", dest="input", required=True)
    ir_parser.add_argument("--out", dest="output", required=True)
    ir_parser.add_argument("--die", type=float, nargs=2, required=True)
    ir_parser.add_argument("--supply", type=float, default=0.7)
    ir_parser.add_argument("--ground", action="store_true")
    ir_parser.add_argument("--layer")
    ir_parser.add_argument("--bin", type=float, default=2.0)
    ir_parser.add_argument("--scale-mv", type=float, default=20.0)
    ir_parser.add_argument("--macro", type=float, nargs=4, action="append")
    ir_parser.add_argument("--width", type=int, default=900)
    ir_parser.set_defaults(run=drop_map)

    args = parser.parse_args()
    try:
        args.run(args)
    except (MapError, OSError) as error:
        print(f"heat_map: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

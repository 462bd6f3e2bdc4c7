#!/usr/bin/env python3
# Static IR-drop maps of rid or a derivative

import argparse
import csv
import hashlib
import json
import math
import os
import re
import struct
import sys
import tomllib
import zlib

GROUND_NETS = {"VSS"}
BIN_UM = 1.0
PIXELS_PER_UM = 4
MARGIN = 16
BAR_WIDTH = 24
TEXT_SCALE = 2

GLYPHS = {
    " ": "00000 00000 00000 00000 00000 00000 00000",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 01100 00100 01000",
    "%": "11000 11001 00010 00100 01000 10011 00011",
    "_": "00000 00000 00000 00000 00000 00000 11111",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000",
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100",
    "Z": "11111 00001 00010 00100 01000 10000 11111",
}

# Colour ramp from no drop to the worst drop
RAMP = [(0.0, (20, 30, 120)), (0.25, (30, 120, 220)), (0.5, (40, 190, 120)),
        (0.75, (240, 210, 40)), (1.0, (210, 30, 30))]
EMPTY = (225, 225, 225)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)


def fail(text):
    print(f"ir_map: FAIL {text}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def colour(share):
    share = min(max(share, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.rows = [bytearray(WHITE * width) for _ in range(height)]

    def dot(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.rows[y][3 * x:3 * x + 3] = bytes(rgb)

    def box(self, x0, y0, x1, y1, rgb, fill=False):
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                if fill or y in (y0, y1) or x in (x0, x1):
                    self.dot(x, y, rgb)

    def text(self, x, y, words, rgb=BLACK, scale=TEXT_SCALE):
        for character in words.upper():
            rows = GLYPHS.get(character, GLYPHS[" "]).split()
            for row, bits in enumerate(rows):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.box(x + column * scale, y + row * scale,
                                 x + column * scale + scale - 1, y + row * scale + scale - 1, rgb, fill=True)
            x += 6 * scale

    def write_png(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                         + chunk(b"IEND", b""))


def read_die(def_path):
    with open(def_path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                return [int(value) / units for value in match.groups()]
    fail(f"{def_path} has no DIEAREA")


def read_floorplan(path):
    with open(path) as stream:
        text = stream.read()
    regions = []
    for name in ("rid_rim", "rid_ao"):
        match = re.search(r"set ::%s \{(.*)\}" % name, text)
        if match:
            numbers = [float(value) for value in re.findall(r"-?[\d.]+", match.group(1))]
            regions += [numbers[i:i + 4] for i in range(0, len(numbers), 4)]
    bumps = [(net, float(x), float(y)) for net, x, y in re.findall(r"\{(\w+) ([\d.]+) ([\d.]+)\}", text)]
    pad = re.search(r"set ::rid_bump_pad ([\d.]+)", text)
    return regions, bumps, float(pad.group(1)) if pad else 0.0


# Read each rail's voltage from the power states
def read_supplies(upf_path):
    with open(upf_path) as stream:
        text = stream.read()
    states = re.findall(r"add_port_state (\w+) -state \{(?:ON|GND) ([\d.]+)\}", text)
    return {net: float(volts) for net, volts in states}


# Check that the sign-off run read this layout
def check_run(signoff, def_path):
    report_path = os.path.join(signoff, "report.json")
    if not os.path.exists(report_path):
        fail(f"no sign-off report in {signoff}: run the whole sign-off first")
    with open(report_path) as stream:
        report = json.load(stream)
    if report.get("early") or "ir" in report.get("not_run", []):
        fail(f"the sign-off run in {signoff} made no IR analysis")
    wanted = os.path.realpath(def_path)
    hashes = [value for key, value in report.get("inputs", {}).items() if os.path.realpath(key) == wanted]
    if not hashes:
        fail(f"the sign-off run in {signoff} did not read {def_path}")
    if hashes[0] != sha256(def_path):
        fail(f"the sign-off run in {signoff} read another version of {def_path}")
    print(f"ir_map: sign-off run on this layout, verdict {report.get('verdict')}")
    return report


# Bin each rail's node voltages into the worst drop of each square
def read_drops(path, net, reference, die):
    if not os.path.exists(path):
        fail(f"no voltage file {path}")
    nodes = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [name.strip() for name in next(reader, [])]
        try:
            x_column = header.index("X location")
            y_column = header.index("Y location")
            volt_column = header.index("Voltage")
        except ValueError:
            fail(f"{path} has no X location, Y location and Voltage columns")
        for row in reader:
            try:
                nodes.append((float(row[x_column]), float(row[y_column]), float(row[volt_column])))
            except (ValueError, IndexError):
                fail(f"{path} has a row that is not a node: {row}")
    if not nodes:
        fail(f"{path} holds no nodes")

    # Refuse a file whose nodes lie beyond the rail, since its analysis then ran at another voltage
    volts = [node[2] for node in nodes]
    beyond = reference - min(volts) if net in GROUND_NETS else max(volts) - reference
    if beyond > 1e-6:
        fail(f"{path} has nodes {beyond * 1e3:.3f} mV beyond the rail's {reference} V")

    # Keep the worst drop of each square
    x0, y0, x1, y1 = die
    columns = math.ceil((x1 - x0) / BIN_UM)
    rows = math.ceil((y1 - y0) / BIN_UM)
    bins = [[None] * columns for _ in range(rows)]
    worst = (0.0, x0, y0)
    for x, y, volt in nodes:
        drop = abs(volt - reference)
        column = min(max(int((x - x0) / BIN_UM), 0), columns - 1)
        row = min(max(int((y - y0) / BIN_UM), 0), rows - 1)
        if bins[row][column] is None or drop > bins[row][column]:
            bins[row][column] = drop
        if drop > worst[0]:
            worst = (drop, x, y)
    print(f"ir_map: {net} has {len(nodes)} nodes at {reference:.2f} V, worst drop "
          f"{worst[0] * 1e3:.2f} mV at ({worst[1]:.2f}, {worst[2]:.2f})")
    return bins, worst


# Spread each square into empty neighbours, so the rails' gaps do not show as holes
def fill_gaps(bins, passes=2):
    rows, columns = len(bins), len(bins[0])
    for _ in range(passes):
        filled = [row[:] for row in bins]
        for row in range(rows):
            for column in range(columns):
                if bins[row][column] is None:
                    around = [bins[r][c] for r, c in ((row - 1, column), (row + 1, column), (row, column - 1),
                                                       (row, column + 1))
                              if 0 <= r < rows and 0 <= c < columns and bins[r][c] is not None]
                    if around:
                        filled[row][column] = max(around)
        bins = filled
    return bins


def draw(net, bins, worst, supply, limit_pct, die, floorplan, out_path, pixels_per_um=PIXELS_PER_UM):
    x0, y0, x1, y1 = die
    rows, columns = len(bins), len(bins[0])
    map_width = round((x1 - x0) * pixels_per_um)
    map_height = round((y1 - y0) * pixels_per_um)
    share = 100 * worst[0] / supply
    title = [f"{net} STATIC DROP",
             f"WORST {worst[0] * 1e3:.2f} MV ({share:.2f} %), LIMIT {limit_pct:g} % OF {supply:.2f} V"]
    title_height = 7 * TEXT_SCALE * 2 + 12
    width = max(MARGIN * 3 + map_width + BAR_WIDTH + 6 * TEXT_SCALE * 9,
                MARGIN * 2 + max(len(line) for line in title) * 6 * TEXT_SCALE)
    height = MARGIN * 2 + title_height + map_height + 7 * TEXT_SCALE + 8
    canvas = Canvas(width, height)
    top = MARGIN + title_height
    scale = worst[0] if worst[0] > 0 else 1.0

    # Title
    canvas.text(MARGIN, MARGIN, title[0])
    canvas.text(MARGIN, MARGIN + 7 * TEXT_SCALE + 6, title[1])

    # Map
    for py in range(map_height):
        y = y1 - (py + 0.5) / pixels_per_um
        row = min(int((y - y0) / BIN_UM), rows - 1)
        line = canvas.rows[top + py]
        for px in range(map_width):
            column = min(int((px + 0.5) / pixels_per_um / BIN_UM), columns - 1)
            value = bins[row][column]
            rgb = EMPTY if value is None else colour(value / scale)
            x = MARGIN + px
            line[3 * x:3 * x + 3] = bytes(rgb)

    def to_pixel(x, y):
        return MARGIN + round((x - x0) * pixels_per_um), top + round((y1 - y) * pixels_per_um)

    # Regions and this rail's bumps
    if floorplan:
        regions, bumps, pad = floorplan
        for rx0, ry0, rx1, ry1 in regions:
            left, upper = to_pixel(rx0, ry1)
            right, lower = to_pixel(rx1, ry0)
            canvas.box(left, upper, right, lower, WHITE)
        for name, bx, by in bumps:
            if name == net:
                left, upper = to_pixel(bx - pad / 2, by + pad / 2)
                right, lower = to_pixel(bx + pad / 2, by - pad / 2)
                canvas.box(left, upper, right, lower, BLACK)
                canvas.box(left + 1, upper + 1, right - 1, lower - 1, BLACK)

    # Worst point
    wx, wy = to_pixel(worst[1], worst[2])
    for offset in range(-8, 9):
        for thickness in (-1, 0, 1):
            canvas.dot(wx + offset, wy + thickness, BLACK)
            canvas.dot(wx + thickness, wy + offset, BLACK)
    canvas.box(MARGIN - 1, top - 1, MARGIN + map_width, top + map_height, BLACK)

    # Colour bar
    bar_x = MARGIN * 2 + map_width
    for py in range(map_height):
        rgb = colour(1.0 - py / max(map_height - 1, 1))
        canvas.box(bar_x, top + py, bar_x + BAR_WIDTH - 1, top + py, rgb, fill=True)
    canvas.box(bar_x - 1, top - 1, bar_x + BAR_WIDTH, top + map_height, BLACK)
    for fraction in (1.0, 0.5, 0.0):
        label_y = top + round((1.0 - fraction) * (map_height - 7 * TEXT_SCALE))
        canvas.text(bar_x + BAR_WIDTH + 6, label_y, f"{fraction * worst[0] * 1e3:.2f}")
    canvas.text(bar_x + BAR_WIDTH + 6, top + map_height + 8, "MV")

    # Die size
    canvas.text(MARGIN, top + map_height + 8, f"{x1 - x0:.1f} X {y1 - y0:.1f} UM")
    canvas.write_png(out_path)
    print(f"ir_map: {net} map written to {out_path} ({width} x {height})")


def main():
    parser = argparse.ArgumentParser(description="Draw the static IR drop of each rail from a sign-off run.")
    parser.add_argument("--signoff", required=True, help="folder of the whole sign-off run of the design")
    parser.add_argument("--name", default="rid", help="the design's name, which starts each file's name")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF that the run read")
    parser.add_argument("--floorplan", default="build/rid/floorplan/floorplan.tcl", help="derived floorplan")
    parser.add_argument("--limits", default="signoff/rid.limits.toml", help="specification's limits")
    parser.add_argument("--upf", default="upf/rid.upf", help="power intent, which gives each rail's voltage")
    parser.add_argument("--out", required=True, help="folder of the maps")
    parser.add_argument("--pixels-per-um", type=float, default=PIXELS_PER_UM, help="scale of the map")
    parser.add_argument("nets", nargs="+")
    args = parser.parse_args()

    # Check the run and read the limit
    check_run(args.signoff, args.def_path)
    with open(args.limits, "rb") as stream:
        limit_pct = tomllib.load(stream).get("limits", {}).get("ir_drop_pct")
    if limit_pct is None:
        fail(f"{args.limits} gives no ir_drop_pct")
    die = read_die(args.def_path)
    floorplan = read_floorplan(args.floorplan) if os.path.exists(args.floorplan) else None

    # Read the rails' voltages
    # A ground net's drop is counted as a share of the highest supply, as for the power nets.
    supplies = read_supplies(args.upf)
    missing = [net for net in args.nets if net not in supplies]
    if missing:
        fail(f"{args.upf} gives no voltage for {', '.join(missing)}")
    supply = max(supplies[net] for net in supplies if net not in GROUND_NETS)

    # Read every rail before drawing any, so that a missing rail leaves no partial set
    rails = {net: read_drops(os.path.join(args.signoff, "ir", f"{net}.voltage.csv"), net, supplies[net], die)
             for net in args.nets}

    # Draw each rail
    os.makedirs(args.out, exist_ok=True)
    for net, (bins, worst) in rails.items():
        draw(net, fill_gaps(bins), worst, supply, limit_pct, die, floorplan,
             os.path.join(args.out, f"{args.name}_ir_{net}.png"), args.pixels_per_um)
    print(f"ir_map: {len(args.nets)} maps written")


if __name__ == "__main__":
    main()

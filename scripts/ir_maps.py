#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_maps.py
# Drop pictures and table of every tile instance
# ------------------------------------------------------------------

import argparse
import math
import re
import struct
import sys
import textwrap
import tomllib
import zlib
from pathlib import Path

import numpy as np

from ir_instances import Refused, analysed_layout, block_instances, drop_of, instance_watts, read_map, supply_volts

# Feed points closer than this belong to one bump
BUMP_LINK_UM = 10.0

# Coordinates of the bump file and the analysis script agree to a DEF unit or two
SAME_POINT_UM = 0.002


# ==================================================================
# Layouts and bumps
# ==================================================================

def read_layout(path, block=None):
    """Outline of a DEF in um, the placements of the block's instances, and the DEF's units."""
    path = Path(path)
    if not path.is_file():
        raise Refused(f"layout missing: {path}")
    units = None
    die = None
    placements = {}
    inside = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    with open(path) as text:
        for line in text:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) != 2:
                    raise Refused(f"{path}: the outline is not a rectangle: {line.strip()}")
                die = [float(value) for point in points for value in point]
                if block is None:
                    break
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and f" {block} " in line:
                match = component.match(line)
                if not match or match.group(2) != block:
                    raise Refused(f"{path}: placement of a {block} not parsed: {line.strip()}")
                placements[match.group(1).lstrip("\\")] = (float(match.group(3)), float(match.group(4)), match.group(5))
    if units is None or die is None:
        raise Refused(f"{path}: no units or no outline")
    die = tuple(value / units for value in die)
    placements = {name: (x / units, y / units, orient) for name, (x, y, orient) in placements.items()}
    return die, placements, units


def read_bumps(path, rails):
    """Feed points of each rail from the bump file, every entry checked."""
    path = Path(path)
    if not path.is_file():
        raise Refused(f"bump file missing: {path}")
    try:
        with open(path, "rb") as text:
            sources = tomllib.load(text)["power"]["sources"]
    except (tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        raise Refused(f"{path}: no [power] sources read ({error})")
    points = {}
    for rail in rails:
        entries = sources.get(rail)
        if not isinstance(entries, list) or not entries:
            raise Refused(f"{path}: no feed points of {rail}")
        parsed = []
        for number, entry in enumerate(entries, start=1):
            if (not isinstance(entry, list) or len(entry) != 3 or not isinstance(entry[0], str)
                    or not all(isinstance(value, (int, float)) for value in entry[1:])):
                raise Refused(f"{path}: {rail} feed point {number} not parsed: {entry}")
            parsed.append((float(entry[1]), float(entry[2])))
        points[rail] = np.array(parsed)
    return points


def analysis_sources(folder, rail, units):
    """Centres of the source boxes that the top's drop analysis was given."""
    path = Path(folder) / f"{rail}.tcl"
    if not path.is_file():
        raise Refused(f"the top's drop analysis script is missing: {path}")
    with open(path) as text:
        listing = next((line for line in text if line.startswith("set ::so::sources [list ")), None)
    if listing is None:
        raise Refused(f"{path}: no source list")
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', listing)
    if not boxes:
        raise Refused(f"{path}: source list not parsed")
    return np.array([((int(x1) + int(x2)) / 2 / units, (int(y1) + int(y2)) / 2 / units)
                     for _, x1, y1, x2, y2 in boxes])


def check_bumps(points, sources, rail, bump_file, folder, die):
    """The bump file must hold exactly the feed points that the analysis used."""
    x0, y0, x1, y1 = die
    outside = [point for point in points if not (x0 <= point[0] <= x1 and y0 <= point[1] <= y1)]
    if outside:
        raise Refused(f"{bump_file}: {len(outside)} {rail} feed points lie outside the top's outline, "
                      f"the first at ({outside[0][0]:.3f}, {outside[0][1]:.3f})")
    matched = 0
    for point in points:
        if np.min(np.hypot(*(sources - point).T)) <= SAME_POINT_UM:
            matched += 1
    if matched != len(points) or len(points) != len(sources):
        raise Refused(f"{bump_file} is not what the top's drop analysis in {folder} was fed on {rail}: "
                      f"{matched} of its {len(points)} points among the analysis's {len(sources)}")


def group_bumps(points):
    """Boxes (x0, y0, x1, y1) around the feed points of each bump."""
    parent = list(range(len(points)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    cells = {}
    for index, (x, y) in enumerate(points):
        cells.setdefault((int(x // BUMP_LINK_UM), int(y // BUMP_LINK_UM)), []).append(index)
    for (column, row), members in cells.items():
        for other_column in (column - 1, column, column + 1):
            for other_row in (row - 1, row, row + 1):
                for first in members:
                    for second in cells.get((other_column, other_row), []):
                        if np.hypot(*(points[first] - points[second])) <= BUMP_LINK_UM:
                            parent[root(first)] = root(second)
    groups = {}
    for index in range(len(points)):
        groups.setdefault(root(index), []).append(points[index])
    boxes = []
    for members in groups.values():
        members = np.array(members)
        boxes.append((*members.min(axis=0), *members.max(axis=0)))
    return sorted(boxes, key=lambda box: (box[1], box[0]))


def bump_centres(boxes):
    return np.array([((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in boxes])


def nearest(centres, x, y):
    return float(np.min(np.hypot(centres[:, 0] - x, centres[:, 1] - y)))


def within(box, xs, ys):
    """True when every point lies inside the box, give or take a DEF unit."""
    return (np.min(xs) >= box[0] - SAME_POINT_UM and np.max(xs) <= box[2] + SAME_POINT_UM
            and np.min(ys) >= box[1] - SAME_POINT_UM and np.max(ys) <= box[3] + SAME_POINT_UM)


def to_top(xs, ys, block_die, placement):
    """Block coordinates to the top's, for the orientations that keep the outline upright."""
    bx0, by0, bx1, by1 = block_die
    px, py, orient = placement
    if orient == "N":
        return px + xs - bx0, py + ys - by0
    if orient == "FN":
        return px + bx1 - xs, py + ys - by0
    if orient == "S":
        return px + bx1 - xs, py + by1 - ys
    if orient == "FS":
        return px + xs - bx0, py + by1 - ys
    raise Refused(f"orientation {orient} of a block instance is not handled")


# ==================================================================
# Pictures
# ==================================================================

# 5 x 7 glyphs, one hex byte a row from the top, bit 4 the left column
GLYPHS = {
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c",
    "A": "0e1111111f1111", "B": "1e11111e11111e", "C": "0e11101010110e", "D": "1c12111111121c",
    "E": "1f10101e10101f", "F": "1f10101e101010", "G": "0e11101711110f", "H": "1111111f111111",
    "I": "0e04040404040e", "J": "0702020202120c", "K": "11121418141211", "L": "1010101010101f",
    "M": "111b1515111111", "N": "11111915131111", "O": "0e11111111110e", "P": "1e11111e101010",
    "Q": "0e11111115120d", "R": "1e11111e141211", "S": "0f10100e01011e", "T": "1f040404040404",
    "U": "1111111111110e", "V": "11111111110a04", "W": "1111111515150a", "X": "11110a040a1111",
    "Y": "1111110a040404", "Z": "1f01020408101f",
    "a": "00000e010f110f", "b": "1010161911111e", "c": "00000e1010110e", "d": "01010d1311110f",
    "e": "00000e111f100e", "f": "0609081c080808", "g": "000f11110f010e", "h": "10101619111111",
    "i": "04000c0404040e", "j": "0200060202120c", "k": "10101214181412", "l": "0c04040404040e",
    "m": "00001a15151111", "n": "00001619111111", "o": "00000e1111110e", "p": "00001e111e1010",
    "q": "00000d130f0101", "r": "00001619101010", "s": "00000e100e011e", "t": "08081c08080906",
    "u": "0000111111130d", "v": "00001111110a04", "w": "0000111115150a", "x": "0000110a040a11",
    "y": "000011110f010e", "z": "00001f0204081f",
    " ": "00000000000000", ".": "00000000000c0c", ",": "000000000c0408", "%": "18190204081303",
    ":": "000c0c000c0c00", "-": "0000001f000000", "_": "0000000000001f", "+": "0004041f040400",
    "(": "02040808080402", ")": "08040202020408", "=": "00001f001f0000", "/": "00010204081000",
    "'": "04040800000000", "?": "0e110102040004",
}

# Palette entries below the colour ramp
WHITE, BLACK, EMPTY, OUTLINE, OVER = range(5)
FIXED_COLOURS = [(255, 255, 255), (0, 0, 0), (215, 215, 215), (110, 110, 110), (230, 0, 230)]
RAMP_STEPS = 64
RAMP_ANCHORS = [(0.0, (40, 30, 140)), (0.25, (30, 110, 230)), (0.5, (40, 200, 160)),
                (0.75, (250, 220, 40)), (1.0, (215, 40, 30))]
FIRST_STEP = len(FIXED_COLOURS)

FONT_WIDTH = 6
LINE_HEIGHT = 10
MARGIN = 6


def palette():
    colours = list(FIXED_COLOURS)
    for step in range(RAMP_STEPS):
        position = step / (RAMP_STEPS - 1)
        for (low, low_colour), (high, high_colour) in zip(RAMP_ANCHORS, RAMP_ANCHORS[1:]):
            if position <= high:
                share = (position - low) / (high - low)
                colours.append(tuple(round(a + share * (b - a)) for a, b in zip(low_colour, high_colour)))
                break
    return colours


class Canvas:
    def __init__(self, width, height):
        self.pixels = np.full((height, width), WHITE, dtype=np.uint8)

    def fill(self, x, y, width, height, colour):
        self.pixels[max(y, 0):y + height, max(x, 0):x + width] = colour

    def frame(self, x, y, width, height, colour):
        self.fill(x, y, width, 1, colour)
        self.fill(x, y + height - 1, width, 1, colour)
        self.fill(x, y, 1, height, colour)
        self.fill(x + width - 1, y, 1, height, colour)

    def text(self, x, y, words, colour=BLACK):
        for index, character in enumerate(words):
            rows = bytes.fromhex(GLYPHS.get(character, GLYPHS["?"]))
            for row, bits in enumerate(rows):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(x + index * FONT_WIDTH + column, y + row, 1, 1, colour)

    def cross(self, x, y):
        for colour, half, thickness in ((WHITE, 6, 3), (BLACK, 5, 1)):
            self.fill(x - half, y - thickness // 2, 2 * half + 1, thickness, colour)
            self.fill(x - thickness // 2, y - half, thickness, 2 * half + 1, colour)

    def write_png(self, path):
        height, width = self.pixels.shape
        raw = b"".join(b"\x00" + self.pixels[row].tobytes() for row in range(height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        colours = bytes(value for colour in palette() for value in colour)
        with open(path, "wb") as image:
            image.write(b"\x89PNG\r\n\x1a\n")
            image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
            image.write(chunk(b"PLTE", colours))
            image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            image.write(chunk(b"IEND", b""))


def raster(box, bin_um, layers):
    """Worst drop in each bin of the box, north up, NaN where no cell lies."""
    x0, y0, x1, y1 = box
    columns = max(int(math.ceil((x1 - x0) / bin_um)), 1)
    rows = max(int(math.ceil((y1 - y0) / bin_um)), 1)
    grid = np.full((rows, columns), np.nan)
    for xs, ys, drops in layers:
        column = np.clip(((xs - x0) / bin_um).astype(int), 0, columns - 1)
        row = np.clip(((y1 - ys) / bin_um).astype(int), 0, rows - 1)
        np.fmax.at(grid, (row, column), drops)

    # Bins that no cell origin falls in take the worst of their neighbours, so
    # that wide cells leave no false holes. The table reads the cells alone.
    padded = np.pad(grid, 1, constant_values=np.nan)
    neighbours = np.stack([padded[1 + down:1 + down + rows, 1 + right:1 + right + columns]
                           for down in (-1, 0, 1) for right in (-1, 0, 1)])
    holes = np.isnan(grid) & ~np.all(np.isnan(neighbours), axis=0)
    grid[holes] = np.nanmax(neighbours[:, holes], axis=0)
    return grid


def nice_ceiling(value):
    """Top of the colour bar and its tick step, a step being 1, 2 or 5 times a power of ten."""
    if value <= 0:
        return 1.0, 0.2
    step = 10 ** math.floor(math.log10(value / 5))
    for factor in (1, 2, 5, 10):
        if value / (factor * step) <= 8:
            step *= factor
            break
    return step * math.ceil(value / step - 1e-9), step


def draw_map(title, box, grid, colour_scale, bumps, worst, outlines, pixels_per_bin, bin_um, rail):
    """One picture: title, map, bump boxes, worst point, colour bar and legend."""
    rows, columns = grid.shape
    high_mv, step_mv, limit_mv, supply = colour_scale
    map_width, map_height = columns * pixels_per_bin, rows * pixels_per_bin
    width = max(map_width, 44 * FONT_WIDTH) + 2 * MARGIN
    top = MARGIN + 2 * LINE_HEIGHT + 2
    height = top + map_height + 6 + 12 + 2 * LINE_HEIGHT + 3 * LINE_HEIGHT + MARGIN
    canvas = Canvas(width, height)
    for line, words in enumerate(title):
        canvas.text(MARGIN, MARGIN + line * LINE_HEIGHT, words)

    # Map
    colours = np.full(grid.shape, EMPTY, dtype=np.uint8)
    known = ~np.isnan(grid)
    share = np.clip(np.nan_to_num(grid) * 1000 / high_mv, 0, 1)
    colours[known] = FIRST_STEP + np.round(share[known] * (RAMP_STEPS - 1)).astype(np.uint8)
    colours[known & (np.nan_to_num(grid) * 1000 > limit_mv)] = OVER
    colours = np.repeat(np.repeat(colours, pixels_per_bin, axis=0), pixels_per_bin, axis=1)
    canvas.pixels[top:top + map_height, MARGIN:MARGIN + map_width] = colours

    def place(x, y):
        return (MARGIN + int(round((x - box[0]) / bin_um * pixels_per_bin)),
                top + int(round((box[3] - y) / bin_um * pixels_per_bin)))

    for x0, y0, x1, y1 in outlines:
        left, upper = place(x0, y1)
        right, lower = place(x1, y0)
        canvas.frame(left, upper, right - left, lower - upper, OUTLINE)
    for x0, y0, x1, y1 in bumps:
        if x1 < box[0] or x0 > box[2] or y1 < box[1] or y0 > box[3]:
            continue
        left, upper = place(max(x0, box[0]), min(y1, box[3]))
        right, lower = place(min(x1, box[2]), max(y0, box[1]))
        canvas.frame(left, upper, max(right - left, 1) + 1, max(lower - upper, 1) + 1, BLACK)
        canvas.frame(left + 1, upper + 1, max(right - left - 1, 1), max(lower - upper - 1, 1), WHITE)
    if worst is not None:
        canvas.cross(*place(*worst))
    canvas.frame(MARGIN - 1, top - 1, map_width + 2, map_height + 2, BLACK)

    # Colour bar
    bar_top = top + map_height + 6
    bar_width = min(map_width, 40 * FONT_WIDTH)
    ramp = FIRST_STEP + np.round(np.linspace(0, 1, bar_width) * (RAMP_STEPS - 1)).astype(np.uint8)
    ramp[np.linspace(0, high_mv, bar_width) > limit_mv] = OVER
    canvas.pixels[bar_top:bar_top + 8, MARGIN:MARGIN + bar_width] = ramp
    canvas.frame(MARGIN - 1, bar_top - 1, bar_width + 2, 10, BLACK)
    ticks = int(round(high_mv / step_mv))
    for tick in range(ticks + 1):
        value = tick * step_mv
        x = MARGIN + int(round(value / high_mv * (bar_width - 1)))
        canvas.fill(x, bar_top + 8, 1, 3, BLACK)
        label = f"{value:g}"
        canvas.text(min(max(x - len(label) * FONT_WIDTH // 2, 0), width - len(label) * FONT_WIDTH), bar_top + 12, label)
    legend = [
        f"drop in mV, 0 to {high_mv:g} mV = 0 to {100 * high_mv / 1000 / supply:.2f}%",
        f"of {supply:g} V at the workload's power",
        f"boxes: {rail} bumps, cross: worst point",
        f"grey: no cell, magenta: over {100 * limit_mv / 1000 / supply:.2f}%",
    ]
    for line, words in enumerate(legend):
        canvas.text(MARGIN, bar_top + 12 + LINE_HEIGHT + line * LINE_HEIGHT, words)
    return canvas


# ==================================================================
# Table
# ==================================================================

def judge(rail, tiles, tile_drop_mv):
    """Name the worst instance of a rail and the facts that set it apart."""
    worst = max(tiles, key=lambda row: row["total_mv"])
    others = [row for row in tiles if row is not worst]
    low = min(row["pin_mv"] for row in others)
    high = max(row["pin_mv"] for row in others)
    words = [f"{worst['instance']} is worst on {rail} because the top's drop at its node is "
             f"{worst['pin_mv']:.2f} mV against {low:.2f} to {high:.2f} mV at the others, "
             f"while the tile's own drop is {tile_drop_mv:.2f} mV in every instance."]
    facts = []
    if worst["bumps_near"] < min(row["bumps_near"] for row in others):
        facts.append(f"it has the fewest {rail} bumps within one tile width of its node "
                     f"({worst['bumps_near']} against {min(row['bumps_near'] for row in others)} "
                     f"to {max(row['bumps_near'] for row in others)})")
    if round(worst["pin_bump_um"], 1) > round(max(row["pin_bump_um"] for row in others), 1):
        facts.append(f"its node is the farthest from a {rail} bump ({worst['pin_bump_um']:.1f} um against "
                     f"{min(row['pin_bump_um'] for row in others):.1f} to "
                     f"{max(row['pin_bump_um'] for row in others):.1f} um)")
    if worst["power_mw"] > max(row["power_mw"] for row in others) * 1.001:
        facts.append(f"it draws the most power ({worst['power_mw']:.2f} mW)")
    if facts:
        sentence = " and ".join(facts)
        words.append(sentence[0].upper() + sentence[1:] + ".")
    else:
        words.append("Its power, its bumps within one tile width and its node's distance to a bump do not "
                     "set it apart, so the cause lies in the top's grid around it.")
    return worst, " ".join(words)


def rst_table(header, cells):
    widths = [max(len(line[index]) for line in cells + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()

    return [rule, line(header), rule] + [line(values) for values in cells] + [rule]


def write_tables(out, rows, reasons, scale):
    columns = ["instance", "rail", "mv_1x", "pct_1x", f"mv_{scale:g}x", f"pct_{scale:g}x", "x_um", "y_um",
               "bump_um", "pin_mv", "block_mv", "pin_bump_um", "bumps_near", "power_mw"]
    with open(out / "ir_maps.tsv", "w") as table:
        table.write("\t".join(columns) + "\n")
        for row in rows:
            table.write("\t".join([row["instance"], row["rail"],
                                   f"{row['total_mv']:.3f}", f"{row['pct']:.3f}",
                                   f"{scale * row['total_mv']:.3f}", f"{scale * row['pct']:.3f}",
                                   f"{row['x']:.2f}", f"{row['y']:.2f}", f"{row['bump_um']:.1f}",
                                   f"{row['pin_mv']:.3f}", f"{row['block_mv']:.3f}",
                                   f"{row['pin_bump_um']:.1f}", str(row["bumps_near"]),
                                   f"{row['power_mw']:.2f}"]) + "\n")

    drops = rst_table(
        ["Instance", "Rail", "mV 1x", "% 1x", f"mV {scale:g}x", f"% {scale:g}x", "x um", "y um", "Bump um"],
        [[row["instance"], row["rail"], f"{row['total_mv']:.2f}", f"{row['pct']:.2f}",
          f"{scale * row['total_mv']:.2f}", f"{scale * row['pct']:.2f}",
          f"{row['x']:.1f}", f"{row['y']:.1f}", f"{row['bump_um']:.1f}"] for row in rows])
    nodes = rst_table(
        ["Instance", "Rail", "Node mV", "Tile mV", "Node to bump um", "Bumps near", "Power mW"],
        [[row["instance"], row["rail"], f"{row['pin_mv']:.2f}", f"{row['block_mv']:.2f}",
          f"{row['pin_bump_um']:.1f}", str(row["bumps_near"]), f"{row['power_mw']:.2f}"]
         for row in rows if row["power_mw"] > 0])
    paragraphs = [
        "The worst static drop of every tile instance and of the top's own cells is listed below for "
        "each rail, at the workload's power and scaled. An instance's figure is the top's drop at its "
        "node, the one point where the top's analysis loads the instance, plus the tile's own map. The "
        "position is in the top's coordinates, and the last column gives the distance from it to the "
        "centre of the nearest bump of the rail.",
        drops,
        "The facts behind each instance's share of the top's drop follow. Bumps near counts the rail's "
        "bumps within one tile width of the node.",
        nodes,
    ] + reasons
    lines = ["========================", "Static drop per instance", "========================", ""]
    for paragraph in paragraphs:
        lines += paragraph if isinstance(paragraph, list) else textwrap.wrap(paragraph, 76)
        lines.append("")
    (out / "ir_maps.rst").write_text("\n".join(lines))


# ==================================================================
# Hot spots
# ==================================================================

def read_cells(path):
    """Cell type of every component of a DEF, and whether it is a physical-only cell."""
    path = Path(path)
    if not path.is_file():
        raise Refused(f"layout missing: {path}")
    declared = None
    cells = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s")
    with open(path) as text:
        for line in text:
            if declared is None:
                if line.startswith("COMPONENTS"):
                    declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if line.lstrip().startswith("-"):
                match = component.match(line)
                if not match:
                    raise Refused(f"{path}: component not parsed: {line.strip()}")
                cells[match.group(1)] = (match.group(2), "+ SOURCE DIST" in line)
    if declared is None or len(cells) != declared:
        raise Refused(f"{path}: {len(cells)} components read where the section declares {declared}")
    return cells


def check_names(names, cells, rail, layout):
    unknown = [name for name in names if name not in cells]
    if unknown:
        raise Refused(f"{rail}: {len(unknown)} cells of the voltage map are not in {layout}, "
                      f"the first {unknown[0]}, so the map and the layout differ")


def cell_group(name):
    """The unit a cell belongs to, or the stem of a flow-made cell's name."""
    if "." in name:
        return name.split(".")[0].replace("\\", "")
    match = re.match(r"[A-Za-z]+(?:_[A-Za-z]+)*", name)
    return match.group(0) if match else name


def counted(words, most):
    tally = {}
    for word in words:
        tally[word] = tally.get(word, 0) + 1
    ranked = sorted(tally.items(), key=lambda item: (-item[1], item[0]))[:most]
    return ", ".join(f"{word} {count}" for word, count in ranked)


def hot_spots(own_drops, offset, floor, xs, ys, bin_um):
    """Median, worst and threshold of a map, and its hot points merged into spots of touching bins."""
    drops = own_drops + offset
    median = float(np.median(drops))
    worst = float(np.max(drops))
    half_spread = median + (worst - median) / 2
    hot = np.nonzero((drops > half_spread) & (own_drops >= floor))[0]
    bins = {}
    for index in hot:
        bins.setdefault((int(math.floor(xs[index] / bin_um)), int(math.floor(ys[index] / bin_um))), []).append(index)
    spots = []
    seen = set()
    for start in sorted(bins):
        if start in seen:
            continue
        seen.add(start)
        waiting = [start]
        members = []
        while waiting:
            column, row = waiting.pop()
            members += bins[(column, row)]
            for neighbour in ((column + dx, row + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)):
                if neighbour in bins and neighbour not in seen:
                    seen.add(neighbour)
                    waiting.append(neighbour)
        spots.append(np.array(members))
    spots.sort(key=lambda members: -float(np.max(drops[members])))
    return median, worst, max(half_spread, floor + offset), spots


def describe_spot(members, drops, xs, ys, local_xs, local_ys, names, cells):
    """Extent, worst drop and the cells under one spot."""
    logic = [index for index in members if not cells[names[index]][1]]
    worst_cell = max(logic, key=lambda index: drops[index]) if logic else None
    spot = {
        "x": (float(np.min(xs[members])), float(np.max(xs[members]))),
        "y": (float(np.min(ys[members])), float(np.max(ys[members]))),
        "local": None,
        "mv": 1000 * float(np.max(drops[members])),
        "points": len(members),
        "cells": len(logic),
        "worst_cell": names[worst_cell] if logic else "-",
        "worst_type": cells[names[worst_cell]][0] if logic else "-",
        "groups": counted([cell_group(names[index]) for index in logic], 4) or "physical cells only",
        "types": counted([cells[names[index]][0] for index in logic], 4) or "-",
    }
    if local_xs is not None:
        spot["local"] = ((float(np.min(local_xs[members])), float(np.max(local_xs[members]))),
                         (float(np.min(local_ys[members])), float(np.max(local_ys[members]))))
    return spot


def span(pair):
    return f"{pair[0]:.1f} to {pair[1]:.1f}"


def write_hot_tables(out, maps, supply, top_floor_pct, block_floor_pct, bin_um):
    columns = ["instance", "rail", "median_mv", "worst_mv", "hot_above_mv", "spot", "x0_um", "x1_um", "y0_um",
               "y1_um", "tile_x0_um", "tile_x1_um", "tile_y0_um", "tile_y1_um", "spot_mv", "spot_pct",
               "points", "cells", "worst_cell", "worst_type", "groups", "types"]
    cells = []
    with open(out / "ir_hotspots.tsv", "w") as table:
        table.write("\t".join(columns) + "\n")
        for item in maps:
            head = [item["instance"], item["rail"], f"{item['median_mv']:.3f}", f"{item['worst_mv']:.3f}",
                    f"{item['hot_above_mv']:.3f}"]
            if not item["spots"]:
                table.write("\t".join(head + ["none"] + ["-"] * (len(columns) - len(head) - 1)) + "\n")
                cells.append([item["instance"], item["rail"], f"{item['median_mv']:.2f}", f"{item['worst_mv']:.2f}",
                              f"{item['hot_above_mv']:.2f}", "none", "", "", "", "", "", ""])
                continue
            for number, spot in enumerate(item["spots"], start=1):
                if spot["local"]:
                    local_text = [f"{value:.2f}" for pair in spot["local"] for value in pair]
                else:
                    local_text = ["-"] * 4
                table.write("\t".join(head + [str(number), f"{spot['x'][0]:.2f}", f"{spot['x'][1]:.2f}",
                                              f"{spot['y'][0]:.2f}", f"{spot['y'][1]:.2f}"] + local_text + [
                    f"{spot['mv']:.3f}", f"{100 * spot['mv'] / 1000 / supply:.3f}", str(spot["points"]),
                    str(spot["cells"]), spot["worst_cell"], spot["worst_type"], spot["groups"], spot["types"]]) + "\n")
                worst_cell = f"``{spot['worst_cell']}`` {spot['worst_type']}" if spot["cells"] else "-"
                cells.append([item["instance"], item["rail"], f"{item['median_mv']:.2f}", f"{item['worst_mv']:.2f}",
                              f"{item['hot_above_mv']:.2f}", str(number), span(spot["x"]), span(spot["y"]),
                              f"{spot['mv']:.2f}", str(spot["cells"]), worst_cell, spot["groups"]])

    found = sum(len(item["spots"]) for item in maps)
    if found:
        verdict = (f"The rule finds {found} hot spots in {sum(1 for item in maps if item['spots'])} of the "
                   f"{len(maps)} maps.")
    else:
        verdict = f"No spot of any of the {len(maps)} maps is hot by the rule."
    paragraphs = [
        "A point of a map is hot when its drop at the workload's power exceeds the map's median by more than "
        "half of the map's spread (worst minus median), and reaches at least half of its level's share "
        f"({top_floor_pct:g}% of the supply for the top's own cells, {block_floor_pct:g}% for the tile). An "
        "instance's map holds the top's drop at its node, so the second test takes the tile's own part of "
        "the drop. Hot above gives the drop at which both tests are met. Hot points whose "
        f"{bin_um:g} um bins touch form one spot, and its extent is that of its cells, in the top's "
        "coordinates. " + verdict,
        "The spots of every map are listed below, worst first, with one row for a map that has none. The "
        "worst cell and the groups leave out fillers, decaps and tap cells. A group is the cell's unit, or "
        "the stem of the name of a cell that the flow added.",
        rst_table(["Instance", "Rail", "Median mV", "Worst mV", "Hot above mV", "Spot", "x um", "y um",
                   "Spot mV", "Cells", "Worst cell", "Groups"], cells),
    ]
    lines = ["", "=========", "Hot spots", "=========", ""]
    for paragraph in paragraphs:
        lines += paragraph if isinstance(paragraph, list) else textwrap.wrap(paragraph, 76)
        lines.append("")
    with open(out / "ir_maps.rst", "a") as text:
        text.write("\n".join(lines))
    return found


# ==================================================================
# Figures
# ==================================================================

def main():
    parser = argparse.ArgumentParser(description="Drop pictures and table of every block instance and the top")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-ir", required=True, help="folder of the top's NET.voltage.csv, NET.log and NET.tcl")
    parser.add_argument("--block-ir", required=True, help="folder of the block's NET.voltage.csv and NET.log")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--bumps", required=True, help="the top's bump feed points")
    parser.add_argument("--power-rail", default="VDD")
    parser.add_argument("--ground-rail", default="VSS")
    parser.add_argument("--scale", type=float, default=1.25, help="power over the workload's")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="limit per rail at the scaled power")
    parser.add_argument("--top-share-pct", type=float, default=1.9, help="the top's share of the drop limit at the workload's power")
    parser.add_argument("--block-share-pct", type=float, default=0.5, help="the block's share of the drop limit at the workload's power")
    parser.add_argument("--bin-um", type=float, default=1.0)
    parser.add_argument("--spot-bin-um", type=float, default=1.0, help="hot points in touching bins form one spot")
    parser.add_argument("--block-pixels", type=int, default=2, help="pixels a bin in a block picture")
    parser.add_argument("--top-pixels", type=int, default=1, help="pixels a bin in the top's picture")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    rails = [(arguments.power_rail, False), (arguments.ground_rail, True)]
    try:
        for folder, layout in ((arguments.top_ir, arguments.top_def), (arguments.block_ir, arguments.block_def)):
            print(analysed_layout(folder, layout, "ir maps"))
        supply = supply_volts(arguments.top_ir, arguments.power_rail)
        if abs(supply - supply_volts(arguments.block_ir, arguments.power_rail)) > 1e-6 or supply <= 0:
            raise Refused(f"the supplies of {arguments.top_ir} and {arguments.block_ir} differ or are not positive")
        instances = block_instances(arguments.top_netlist, arguments.top, arguments.block)
        watts = instance_watts(arguments.top_ir, instances, arguments.power_rail)
        top_die, placements, units = read_layout(arguments.top_def, arguments.block)
        block_die, _, _ = read_layout(arguments.block_def)
        if sorted(placements) != sorted(instances):
            raise Refused(f"the instances of {arguments.block} differ between {arguments.top_netlist} "
                          f"({len(instances)}) and {arguments.top_def} ({len(placements)})")
        feed_points = read_bumps(arguments.bumps, [rail for rail, _ in rails])
        bumps = {}
        for rail, _ in rails:
            check_bumps(feed_points[rail], analysis_sources(arguments.top_ir, rail, units), rail,
                        arguments.bumps, arguments.top_ir, top_die)
            bumps[rail] = group_bumps(feed_points[rail])

        footprints = {}
        for instance in instances:
            corners = to_top(np.array([block_die[0], block_die[2]]), np.array([block_die[1], block_die[3]]),
                             block_die, placements[instance])
            footprints[instance] = (min(corners[0]), min(corners[1]), max(corners[0]), max(corners[1]))
            if not within(top_die, corners[0], corners[1]):
                raise Refused(f"{instance} reaches outside the outline of {arguments.top_def}")
        tile_width = block_die[2] - block_die[0]
        top_cells = read_cells(arguments.top_def)
        block_cells = read_cells(arguments.block_def)
        top_floor = supply * arguments.top_share_pct / 2 / 100
        block_floor = supply * arguments.block_share_pct / 2 / 100

        # Drops per rail
        rows = []
        reasons = []
        layers = {}
        hot_maps = []
        for rail, ground in rails:
            block_rows = read_map(arguments.block_ir, rail)
            block_x = np.array([row[1] for row in block_rows])
            block_y = np.array([row[2] for row in block_rows])
            block_drop = np.array([drop_of(row[3], supply, ground) for row in block_rows])
            block_names = [row[0] for row in block_rows]
            check_names(block_names, block_cells, rail, arguments.block_def)
            if not within(block_die, block_x, block_y):
                raise Refused(f"{rail}: the block's map reaches outside the outline of {arguments.block_def}")
            hottest = int(np.argmax(block_drop))
            top_rows = read_map(arguments.top_ir, rail)
            own = [row for row in top_rows if row[0] not in placements]
            top_x = np.array([row[1] for row in own])
            top_y = np.array([row[2] for row in own])
            top_drop = np.array([drop_of(row[3], supply, ground) for row in own])
            top_names = [row[0] for row in own]
            check_names(top_names, top_cells, rail, arguments.top_def)
            if not within(top_die, top_x, top_y):
                raise Refused(f"{rail}: the top's map reaches outside the outline of {arguments.top_def}")
            centres = bump_centres(bumps[rail])

            rail_layers = [(top_x, top_y, top_drop)]
            tiles = []
            for instance in instances:
                pins = [row for row in top_rows if row[0] == instance]
                if not pins:
                    raise Refused(f"{rail}: no node of {instance} in the top's voltage map")
                node = max(pins, key=lambda row: drop_of(row[3], supply, ground))
                pin_drop = drop_of(node[3], supply, ground)
                xs, ys = to_top(block_x, block_y, block_die, placements[instance])
                rail_layers.append((xs, ys, block_drop + pin_drop))

                # The share test takes the tile's own part of the drop, since
                # the top's part at the node belongs to the top's share
                median, worst_drop, above, spots = hot_spots(block_drop, pin_drop, block_floor, xs, ys,
                                                             arguments.spot_bin_um)
                hot_maps.append({
                    "instance": instance, "rail": rail, "median_mv": 1000 * median, "worst_mv": 1000 * worst_drop,
                    "hot_above_mv": 1000 * above,
                    "spots": [describe_spot(members, block_drop + pin_drop, xs, ys, block_x, block_y, block_names,
                                            block_cells) for members in spots],
                })
                x, y = float(xs[hottest]), float(ys[hottest])
                total = pin_drop + block_drop[hottest]
                tiles.append({
                    "instance": instance, "rail": rail, "total_mv": 1000 * total, "pct": 100 * total / supply,
                    "x": x, "y": y, "bump_um": nearest(centres, x, y),
                    "pin_mv": 1000 * pin_drop, "block_mv": 1000 * block_drop[hottest],
                    "pin_bump_um": nearest(centres, node[1], node[2]),
                    "bumps_near": int(np.sum(np.hypot(centres[:, 0] - node[1], centres[:, 1] - node[2]) <= tile_width)),
                    "power_mw": 1000 * watts[instance],
                })
            top_worst = int(np.argmax(top_drop))
            x, y = float(top_x[top_worst]), float(top_y[top_worst])
            rows += tiles
            rows.append({
                "instance": arguments.top, "rail": rail, "total_mv": 1000 * top_drop[top_worst],
                "pct": 100 * top_drop[top_worst] / supply, "x": x, "y": y, "bump_um": nearest(centres, x, y),
                "pin_mv": 0.0, "block_mv": 0.0, "pin_bump_um": 0.0, "bumps_near": 0, "power_mw": 0.0,
            })
            median, worst_drop, above, spots = hot_spots(top_drop, 0.0, top_floor, top_x, top_y, arguments.spot_bin_um)
            hot_maps.append({
                "instance": arguments.top, "rail": rail, "median_mv": 1000 * median, "worst_mv": 1000 * worst_drop,
                "hot_above_mv": 1000 * above,
                "spots": [describe_spot(members, top_drop, top_x, top_y, None, None, top_names, top_cells)
                          for members in spots],
            })
            worst, reason = judge(rail, tiles, 1000 * block_drop[hottest])
            reasons.append(reason)
            layers[rail] = rail_layers
    except Refused as refusal:
        print(f"FAIL  ir maps: {refusal}")
        return 1

    # Pictures at one colour scale per rail
    limit_mv = 1000 * supply * arguments.limit_pct / arguments.scale / 100
    pictures = 0
    for rail, _ in rails:
        rail_rows = [row for row in rows if row["rail"] == rail]
        high_mv, step_mv = nice_ceiling(max(row["total_mv"] for row in rail_rows))
        colour_scale = (high_mv, step_mv, limit_mv, supply)
        for row in rail_rows:
            instance = row["instance"]
            title = [f"{instance} {rail}, at the workload's power",
                     f"worst {row['total_mv']:.2f} mV {row['pct']:.2f}%, {arguments.scale * row['pct']:.2f}% "
                     f"at {arguments.scale:g}x"]
            if instance == arguments.top:
                box = top_die
                grid = raster(box, arguments.bin_um, layers[rail])
                outlines = list(footprints.values())
                pixels_per_bin = arguments.top_pixels
                title[0] = f"{instance} {rail} with every tile instance, at the workload's power"
                title[1] = f"worst of the top's own cells {row['total_mv']:.2f} mV {row['pct']:.2f}%, " \
                           f"{arguments.scale * row['pct']:.2f}% at {arguments.scale:g}x"
            else:
                box = footprints[instance]
                index = instances.index(instance)
                grid = raster(box, arguments.bin_um, [layers[rail][index + 1]])
                outlines = []
                pixels_per_bin = arguments.block_pixels
            canvas = draw_map(title, box, grid, colour_scale, bumps[rail], (row["x"], row["y"]), outlines,
                              pixels_per_bin, arguments.bin_um, rail)
            canvas.write_png(out / f"{instance}_{rail}.png")
            pictures += 1

    write_tables(out, rows, reasons, arguments.scale)
    found = write_hot_tables(out, hot_maps, supply, arguments.top_share_pct / 2, arguments.block_share_pct / 2,
                             arguments.spot_bin_um)
    print(f"{'instance':10} {'rail':4} {'mV':>6} {'%':>5} {f'{arguments.scale:g}x %':>7} "
          f"{'x um':>7} {'y um':>6} {'bump um':>7}")
    for row in rows:
        print(f"{row['instance']:10} {row['rail']:4} {row['total_mv']:6.2f} {row['pct']:5.2f} "
              f"{arguments.scale * row['pct']:7.2f} {row['x']:7.1f} {row['y']:6.1f} {row['bump_um']:7.1f}")
    for reason in reasons:
        print(reason)

    # Hot spots
    rule = (f"over the map's median by half its spread and at least {arguments.top_share_pct / 2:g}% "
            f"({1000 * top_floor:.2f} mV) at the top, {arguments.block_share_pct / 2:g}% "
            f"({1000 * block_floor:.2f} mV) in the tile")
    for item in hot_maps:
        if item["spots"]:
            spot = item["spots"][0]
            where = f"x {span(spot['x'])}, y {span(spot['y'])} um"
            if spot["local"]:
                where += f" (tile x {span(spot['local'][0])}, y {span(spot['local'][1])})"
            count = f"{len(item['spots'])} hot spot" + ("s" if len(item["spots"]) > 1 else "")
            print(f"HOT   ir maps: {item['instance']} {item['rail']}, {count}, the worst "
                  f"{spot['mv']:.2f} mV at {where}, median {item['median_mv']:.2f}, worst {item['worst_mv']:.2f}, "
                  f"hot above {item['hot_above_mv']:.2f} mV, {spot['groups']}")
    if found:
        print(f"NOTE  ir maps: {found} hot spots in {sum(1 for item in hot_maps if item['spots'])} of "
              f"{len(hot_maps)} maps by the rule ({rule}), listed in ir_hotspots.tsv")
    else:
        print(f"NOTE  ir maps: no spot is hot by the rule ({rule}) in any of the {len(hot_maps)} maps")
    print(f"PASS  ir maps: {pictures} pictures and the tables ir_maps.tsv, ir_hotspots.tsv and ir_maps.rst in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""IR-drop reports and maps of VDD_TILE, VDD_AON and VSS over the tile and cluster levels."""

import argparse
import csv
import heapq
import json
import math
import os
import pathlib
import re
import struct
import sys
import tomllib
import zlib

try:
    import klayout.db as kdb
except ImportError:
    print("FAIL ir_maps: the klayout module, which draws the pictures' text, is not installed for this Python")
    sys.exit(1)

ROOT = pathlib.Path(__file__).resolve().parents[2]

SCALE = 1.25
LIMIT_PCT = 3.0
SRAM = "fakeram_256x128"
SRAM_MIN_MW = 5.0
TILE = "mxu_tile"
TILE_COUNT = 8

# Each rail: the tile's own net (the cluster connects the tile's VDD to
# VDD_TILE) and the cluster's net. The tile has no part in VDD_AON.
RAILS = {
    "VDD_TILE": ("VDD", "VDD_TILE"),
    "VDD_AON": (None, "VDD_AON"),
    "VSS": ("VSS", "VSS"),
}
SUPPLY_NETS = {"mxu_tile": "VDD", "mxu_cluster": "VDD_TILE"}
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# Sign-off outputs

def sign_off_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise Failure(f"missing {path}")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"cannot parse {path}: {error}")


def ir_item(report, path, net):
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Failure(f"missing the ir check in {path}")
    item = next((item for item in check.get("items", []) if item.get("name") == f"drop/{net}"), None)
    if item is None:
        raise Failure(f"missing the item drop/{net} of the ir check in {path}")
    found = re.match(r"\s*([-\d.eE+]+) % \(at most ([\d.]+)\)", item.get("text", ""))
    if not found:
        raise Failure(f"cannot parse the drop in '{item.get('text')}' ({path})")
    return float(found.group(1)), float(found.group(2)), item.get("status", "?")


def solver_log(folder, net):
    path = folder / "ir" / f"{net}.log"
    if not path.is_file():
        raise Failure(f"missing {path}")
    text = path.read_text()
    fields = {}
    for key, label in (("power", "Total power"), ("supply", "Supply voltage"), ("worst", "Worstcase IR drop")):
        found = re.search(rf"^{label}\s*:\s*([-\d.eE+]+) [WV]\s*$", text, re.M)
        if not found:
            raise Failure(f"cannot parse '{label}' in {path}")
        fields[key] = float(found.group(1))
    if "SCRIPT FINISHED" not in text:
        raise Failure(f"{path} does not end in SCRIPT FINISHED")
    return fields


def voltages(folder, net):
    path = folder / "ir" / f"{net}.voltage.csv"
    if not path.is_file():
        raise Failure(f"missing {path}")
    points = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            raise Failure(f"cannot parse {path}: header {header}")
        for row in reader:
            try:
                if len(row) != 6:
                    raise ValueError(f"{len(row)} fields")
                values = [float(value) for value in row[3:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError("not a finite number")
                points.append((row[0], *values))
            except ValueError as error:
                raise Failure(f"cannot parse {path} line {reader.line_num}: {error}")
    if not points:
        raise Failure(f"no voltages in {path}")
    return points


class Level:
    """One net of one level: drops per pin in volts, the solver's figures and the sign-off item."""

    def __init__(self, folder, level, net, instances):
        self.level = level
        self.net = net
        self.log = solver_log(folder, net)
        report = sign_off_report(folder)
        self.pct, self.share, self.status = ir_item(report, folder / "report.json", net)
        self.level_mw = report.get("figures", {}).get("power_mw")
        notes = " ".join(report.get("checks", {}).get("power", {}).get("notes", []))
        found = re.search(rf"each {TILE} counts with the ([\d.]+) mW", notes)
        self.tile_mw = float(found.group(1)) if found else None
        if not isinstance(self.level_mw, (int, float)):
            raise Failure(f"missing the figure power_mw in {folder / 'report.json'}")
        supply_log = self.log if self.log["supply"] > 0 else solver_log(folder, SUPPLY_NETS[level])
        self.supply = supply_log["supply"]
        if self.supply <= 0:
            raise Failure(f"no supply voltage for {level} {net}")
        ground = self.log["supply"] == 0
        # Filler and tap cells draw nothing; they show the grid but are left out of the worst pins.
        self.points = []
        for name, x, y, volts in voltages(folder, net):
            name = plain(name)
            self.points.append((name, x, y, volts if ground else self.log["supply"] - volts,
                                instances.get(name, ("", 0.0))[1] > 0))
        self.worst = max(self.points, key=lambda point: point[3])
        # A voltage map from another run than the report would show here.
        if 100 * self.worst[3] / self.supply > self.pct + 0.01:
            raise Failure(f"{level} {net}: the voltage map's worst pin ({1e3 * self.worst[3]:.2f} mV) exceeds "
                          f"the sign-off figure {self.pct} %")


def power_table(folder):
    """Each instance's cell and power in watts from the sign-off power run."""
    table = folder / "power" / "instances.tsv"
    if not table.is_file():
        raise Failure(f"missing {table}")
    instances = {}
    with open(table, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        for row in reader:
            try:
                instances[row["instance"]] = (row["cell"], float(row["total_w"]))
            except (KeyError, TypeError, ValueError):
                raise Failure(f"cannot parse {table} line {reader.line_num}")
    if not instances:
        raise Failure(f"no instances in {table}")
    return instances


def sram_power(instances, limits):
    if not limits.is_file():
        raise Failure(f"missing {limits}")
    added = tomllib.loads(limits.read_text()).get("power", {}).get("macro_mw", {}).get(SRAM, 0.0)
    rows = [(name, 1e3 * watts, added) for name, (cell, watts) in instances.items() if cell == SRAM]
    if len(rows) != 4:
        raise Failure(f"{len(rows)} of 4 SRAMs in the tile's power table")
    return sorted(rows)


# Layout

def def_layout(path, masters):
    """Die area, placed instances of the given masters and placement blockages, in um."""
    if not path.is_file():
        raise Failure(f"missing {path}")
    units = die = None
    instances = []
    blockages = []
    section = None
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("BLOCKAGES"):
                    section = "blockages"
                elif line.startswith("SPECIALNETS"):
                    break
            elif line.startswith("END "):
                section = None
            elif section == "components":
                fields = line.split(None, 3)
                if len(fields) >= 3 and fields[2] in masters:
                    found = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                    if not found:
                        raise Failure(f"cannot parse the placement of {fields[1]} in {path}")
                    instances.append((plain(fields[1]), fields[2], float(found.group(1)), float(found.group(2)),
                                      found.group(3)))
            elif section == "blockages" and "PLACEMENT" in line:
                found = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    blockages.append([float(value) for value in found.groups()])
    if units is None or die is None:
        raise Failure(f"cannot parse the units or the die area of {path}")
    scale = 1.0 / units
    return ([value * scale for value in die],
            [(name, master, x * scale, y * scale, orient) for name, master, x, y, orient in instances],
            [[value * scale for value in box] for box in blockages])


def lef_size(path, macro):
    if not path.is_file():
        raise Failure(f"missing {path}")
    found = re.search(rf"^MACRO {re.escape(macro)}\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", path.read_text(), re.M | re.S)
    if not found:
        raise Failure(f"cannot parse the size of {macro} in {path}")
    return float(found.group(1)), float(found.group(2))


def footprint(x, y, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def tile_transform(x, y, orient, die):
    """Maps the tile's own coordinates into the cluster. The north row is mirrored about the x axis (FS)."""
    left, bottom, right, top = die
    if orient == "N":
        return lambda u, v: (x + u - left, y + v - bottom)
    if orient == "FS":
        return lambda u, v: (x + u - left, y + top - v)
    if orient == "FN":
        return lambda u, v: (x + right - u, y + v - bottom)
    if orient == "S":
        return lambda u, v: (x + right - u, y + top - v)
    raise Failure(f"tile orientation {orient} is not handled")


class Cluster:
    """Floorplan of the cluster with the tile and SRAM outlines, read from both levels' DEF."""

    def __init__(self, tile_folder, cluster_folder, sram_lef):
        self.tile_die, srams, _ = def_layout(tile_folder / "layout" / "final.def", {SRAM})
        sram_size = lef_size(sram_lef, SRAM)
        self.srams = [(name, footprint(x, y, orient, sram_size)) for name, _, x, y, orient in srams]
        if len(self.srams) != 4:
            raise Failure(f"{len(self.srams)} of 4 SRAMs placed in the tile's DEF")

        self.die, tiles, self.blockages = def_layout(cluster_folder / "layout" / "final.def", {TILE})
        tile_size = (self.tile_die[2] - self.tile_die[0], self.tile_die[3] - self.tile_die[1])
        self.tiles = {}
        for name, _, x, y, orient in sorted(tiles, key=lambda tile: int(re.findall(r"\d+", tile[0])[-1])):
            self.tiles[name] = (footprint(x, y, orient, tile_size), tile_transform(x, y, orient, self.tile_die), orient)
        if len(self.tiles) != TILE_COUNT:
            raise Failure(f"{len(self.tiles)} of {TILE_COUNT} tiles placed in the cluster's DEF")

        # The spine is the band between the rows.
        boxes = [box for box, _, _ in self.tiles.values()]
        middle = (self.die[1] + self.die[3]) / 2
        self.spine = (self.die[0], max(box[3] for box in boxes if box[1] < middle),
                      self.die[2], min(box[1] for box in boxes if box[1] > middle))


# Rails

class Rail:
    """Both levels of one rail, with every pin's drop in the cluster's coordinates."""

    def __init__(self, name, tile, cluster, floorplan):
        self.name = name
        self.tile = tile
        self.cluster = cluster
        self.tile_mw = cluster.tile_mw
        self.levels = [level for level in (tile, cluster) if level]
        self.supply = cluster.supply
        if tile and abs(tile.supply - cluster.supply) > 1e-6:
            raise Failure(f"{name}: the tile runs at {tile.supply} V and the cluster at {cluster.supply} V")

        # Drops at the tile's supply pins in the cluster's analysis
        by_name = {point[0]: point for point in cluster.points}
        self.tile_drops = {}
        if tile:
            for tile_name in floorplan.tiles:
                if tile_name not in by_name:
                    raise Failure(f"{name}: no voltage at {tile_name} in the cluster's {cluster.net} map")
                self.tile_drops[tile_name] = by_name[tile_name][3]

        # Pins: the top's own cells at their cluster drop, and every tile pin
        # at its tile drop plus the cluster drop at that tile.
        self.points = [point for point in cluster.points if point[0] not in floorplan.tiles]
        for tile_name, offset in self.tile_drops.items():
            transform = floorplan.tiles[tile_name][1]
            for point_name, x, y, drop, draws in tile.points:
                u, v = transform(x, y)
                self.points.append((f"{tile_name}/{point_name}", u, v, drop + offset, draws))

        # Macro footprints take the drop of their pins.
        self.boxes = []
        if tile:
            sram_drops = {point[0]: point[3] for point in tile.points}
            for tile_name, offset in self.tile_drops.items():
                transform = floorplan.tiles[tile_name][1]
                for sram_name, (left, bottom, right, top) in floorplan.srams:
                    if sram_name not in sram_drops:
                        raise Failure(f"{name}: no voltage at {sram_name} in the tile's {tile.net} map")
                    corners = [transform(left, bottom), transform(right, top)]
                    self.boxes.append(((min(c[0] for c in corners), min(c[1] for c in corners),
                                        max(c[0] for c in corners), max(c[1] for c in corners)),
                                       sram_drops[sram_name] + offset))

    def pct(self, volts):
        return 100.0 * volts / self.supply

    def summed_pct(self):
        return sum(level.pct for level in self.levels)


# Report

def report(rail, floorplan, srams):
    lines = []
    out = lines.append
    summed = rail.summed_pct()
    scaled = SCALE * summed
    margin = LIMIT_PCT - scaled
    worst = max(rail.points, key=lambda point: point[3])
    levels = " and ".join(f"{level.level} {level.net}" for level in rail.levels)

    out(f"{rail.name} static IR drop, {levels}")
    out("")
    out(f"Supply {rail.supply:.3f} V. Each level's drop is the sign-off ir check's, at the workload's power;")
    out(f"the specification's load is {SCALE} times that power, and static drop scales with it.")
    out("")
    for level in rail.levels:
        out(f"Power of {level.level} at the workload {level.level_mw:.2f} mW (sign-off power check), "
            f"on {level.net} {1e3 * level.log['power']:.3g} mW")
    rail_mw = 1e3 * rail.cluster.log["power"]
    out(f"Power of the rail {rail_mw:.3g} mW at the workload, {SCALE * rail_mw:.3g} mW at {SCALE} times")
    if rail.tile and rail.tile_mw and abs(rail.tile_mw - rail.tile.level_mw) > 0.005 * rail.tile.level_mw:
        out(f"Note that the cluster's run counts each tile at {rail.tile_mw:.2f} mW where the tile's run gives "
            f"{rail.tile.level_mw:.2f} mW ({100 * (rail.tile.level_mw / rail.tile_mw - 1):+.1f}%). The tiles' share "
            f"of the cluster drop scales with it.")
    out("")
    out(f"{'Level':<13}{'Net':<10}{'Drop (mV)':>11}{'Drop (%)':>10}{'Share (%)':>11}  "
        f"{'Sign-off':<10}Worst pin (x, y in um)")
    for level in rail.levels:
        name, x, y, _, _ = level.worst
        out(f"{level.level:<13}{level.net:<10}{10 * level.pct * level.supply:>11.2f}"
            f"{level.pct:>10.3f}{level.share:>11.1f}  {level.status:<10}{name} ({x:.3f}, {y:.3f})")
    out("")
    out(f"Sum of the levels' drops      {summed:.3f} % at the workload's power")
    out(f"At {SCALE} times the power      {scaled:.3f} % ({1e3 * scaled / 100 * rail.supply:.2f} mV), "
        f"limit {LIMIT_PCT:.1f} %, margin {margin:.3f} % ({1e3 * margin / 100 * rail.supply:.2f} mV)")
    out(f"Worst single pin              {SCALE * rail.pct(worst[3]):.3f} % at {SCALE} times, {worst[0]} "
        f"({worst[1]:.3f}, {worst[2]:.3f})")

    if rail.tile_drops:
        out("")
        out(f"Tiles at {SCALE} times the workload's power (cluster: at the tile's supply pins)")
        out(f"{'Tile':<20}{'Orient':<8}{'Cluster (%)':>12}{'Tile worst (%)':>16}{'Combined (%)':>14}")
        tile_worst = rail.tile.worst[3]
        for tile_name, offset in rail.tile_drops.items():
            out(f"{tile_name:<20}{floorplan.tiles[tile_name][2]:<8}{SCALE * rail.pct(offset):>12.3f}"
                f"{SCALE * rail.pct(tile_worst):>16.3f}{SCALE * rail.pct(offset + tile_worst):>14.3f}")

    out("")
    out(f"Ten worst pins of cells that draw power, at {SCALE} times the workload's power")
    out(f"{'#':>3}  {'Drop (%)':>9}{'Drop (mV)':>11}  {'x (um)':>9}{'y (um)':>9}  Instance")
    drawing = (point for point in rail.points if point[4])
    for rank, (name, x, y, drop, _) in enumerate(heapq.nlargest(10, drawing, key=lambda point: point[3]), 1):
        out(f"{rank:>3}  {SCALE * rail.pct(drop):>9.3f}{1e3 * SCALE * drop:>11.2f}  {x:>9.3f}{y:>9.3f}  {name}")

    if srams:
        out("")
        out("SRAM power in the tile's analysis (Liberty at the workload plus the limits' adder)")
        out(f"{'Instance':<28}{'Liberty (mW)':>13}{'Added (mW)':>12}{'Counted (mW)':>14}{'Least (mW)':>12}")
        for instance, liberty, added in srams:
            out(f"{instance:<28}{liberty:>13.2f}{added:>12.2f}{liberty + added:>14.2f}{SRAM_MIN_MW:>12.2f}")

    out("")
    if rail.tile_drops:
        out("The cluster's analysis ties each tile's supply pins to one node that draws the tile's power, so the")
        out("cluster part is one figure per tile. The tile's analysis feeds the tile at its pins with ideal")
        out("supplies. The map adds the two for every pin of the tile, in each of the eight positions, and the")
        out("limit is judged on the sum of the levels' worst drops, which is never below the worst pin.")
    else:
        out("The rail is the cluster's alone, so the limit is judged on the cluster's drop.")

    verdicts = []
    good = scaled <= LIMIT_PCT
    verdicts.append((good, f"ir_map_{rail.name.lower()}: {scaled:.3f}% at {SCALE} times the workload's power "
                           f"({summed:.3f}% summed over the levels; at most {LIMIT_PCT}%, margin {margin:.3f}%)"))
    for instance, liberty, added in srams:
        counted = liberty + added
        verdicts.append((counted >= SRAM_MIN_MW, f"ir_map_sram_power: {instance} counts {counted:.2f} mW "
                                                 f"(at least {SRAM_MIN_MW} mW)"))
    out("")
    for good, text in verdicts:
        out(f"{'PASS' if good else 'FAIL'} {text}")
    return "\n".join(lines) + "\n", all(good for good, _ in verdicts)


# Pictures

# Blue to red, the ColorBrewer RdYlBu scheme without its darkest ends
COLOURS = [(69, 117, 180), (116, 173, 209), (171, 217, 233), (224, 243, 248),
           (254, 224, 144), (253, 174, 97), (244, 109, 67), (215, 48, 39)]
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
GREY = (200, 200, 200)


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(COLOURS) - 1)
    index = min(int(fraction), len(COLOURS) - 2)
    weight = fraction - index
    low, high = COLOURS[index], COLOURS[index + 1]
    return tuple(round(a + (b - a) * weight) for a, b in zip(low, high))


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(WHITE * (width * height))

    def set(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            at = 3 * (y * self.width + x)
            self.pixels[at:at + 3] = bytes(rgb)

    def rectangle(self, left, top, right, bottom, rgb):
        left, right = max(left, 0), min(right, self.width)
        row = bytes(rgb) * max(right - left, 0)
        for y in range(max(top, 0), min(bottom, self.height)):
            at = 3 * (y * self.width + left)
            self.pixels[at:at + len(row)] = row

    def outline(self, left, top, right, bottom, rgb, thickness=1, dash=0):
        for step in range(thickness):
            for x in range(left, right + 1):
                if not dash or (x // dash) % 2 == 0:
                    self.set(x, top + step, rgb)
                    self.set(x, bottom - step, rgb)
            for y in range(top, bottom + 1):
                if not dash or (y // dash) % 2 == 0:
                    self.set(left + step, y, rgb)
                    self.set(right - step, y, rgb)

    def text(self, x, y, string, height, rgb=BLACK, anchor="left"):
        """Writes a line of text with its top at y. KLayout's stroke font gives the glyphs."""
        oversample = 4
        generator = kdb.TextGenerator.default_generator()
        region = generator.text(string, generator.dheight() / (height * oversample))
        box = region.bbox()
        columns = (box.width() + oversample - 1) // oversample + 1
        rows = (box.height() + oversample - 1) // oversample + 1
        cover = region.rasterize(kdb.Point(box.left, box.bottom), kdb.Vector(oversample, oversample),
                                 kdb.Vector(oversample, oversample), columns, rows)
        if anchor == "right":
            x -= columns
        elif anchor == "centre":
            x -= columns // 2
        for row in range(rows):
            for column in range(columns):
                weight = min(cover[row][column] / oversample ** 2, 1.0)
                if weight <= 0.05:
                    continue
                px, py = x + column, y + rows - 1 - row
                if 0 <= px < self.width and 0 <= py < self.height:
                    at = 3 * (py * self.width + px)
                    for channel in range(3):
                        self.pixels[at + channel] = round(self.pixels[at + channel] * (1 - weight)
                                                          + rgb[channel] * weight)
        return columns

    def save(self, path):
        raw = b"".join(b"\0" + bytes(self.pixels[3 * y * self.width:3 * (y + 1) * self.width])
                       for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height,
                                                                           8, 2, 0, 0, 0))
                         + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def picture(rail, floorplan, path, pixels_per_um, font):
    left_margin, right_margin = 5 * font, 7 * font
    top_margin, bottom_margin = 4 * font, 4 * font
    die_left, die_bottom, die_right, die_top = floorplan.die
    columns = round((die_right - die_left) * pixels_per_um)
    rows = round((die_top - die_bottom) * pixels_per_um)
    canvas = Canvas(left_margin + columns + right_margin, top_margin + rows + bottom_margin)

    def to_pixel(x, y):
        return (left_margin + int((x - die_left) * pixels_per_um),
                top_margin + rows - 1 - int((y - die_bottom) * pixels_per_um))

    # Worst drop in each pixel, in % at the specification's load
    grid = [-1.0] * (columns * rows)
    for (left, bottom, right, top), drop in rail.boxes:
        value = SCALE * rail.pct(drop)
        for row in range(max(int((die_top - top) * pixels_per_um), 0), min(int((die_top - bottom) * pixels_per_um), rows)):
            for column in range(max(int((left - die_left) * pixels_per_um), 0),
                                min(int((right - die_left) * pixels_per_um), columns)):
                grid[row * columns + column] = max(grid[row * columns + column], value)
    # Each pin covers about a micron, so that rows of supply pins leave no gaps.
    reach = int(pixels_per_um / 2)
    for _, x, y, drop, _ in rail.points:
        column = int((x - die_left) * pixels_per_um)
        row = rows - 1 - int((y - die_bottom) * pixels_per_um)
        value = SCALE * rail.pct(drop)
        for near_row in range(max(row - reach, 0), min(row + reach + 1, rows)):
            for near_column in range(max(column - reach, 0), min(column + reach + 1, columns)):
                at = near_row * columns + near_column
                if value > grid[at]:
                    grid[at] = value
    values = [value for value in grid if value >= 0]
    low, high = min(values), max(values)
    span = max(high - low, 1e-9)

    # Heat map, hatched where there is no pin of the rail
    for row in range(rows):
        for column in range(columns):
            value = grid[row * columns + column]
            if value >= 0:
                rgb = colour((value - low) / span)
            elif (row + column) % 6 == 0:
                rgb = GREY
            else:
                continue
            at = 3 * ((top_margin + row) * canvas.width + left_margin + column)
            canvas.pixels[at:at + 3] = bytes(rgb)

    # Outlines: tiles, spine and monitor keep-out
    thickness = max(1, round(pixels_per_um / 1.5))
    for index, (box, _, _) in enumerate(floorplan.tiles.values()):
        x0, y1 = to_pixel(box[0], box[1])
        x1, y0 = to_pixel(box[2], box[3])
        canvas.outline(x0, y0, x1, y1, BLACK, thickness)
        canvas.text((x0 + x1) // 2, (y0 + y1) // 2 - font // 2, str(index), font, BLACK, "centre")
    x0, y1 = to_pixel(floorplan.spine[0], floorplan.spine[1])
    x1, y0 = to_pixel(floorplan.spine[2], floorplan.spine[3])
    canvas.outline(x0, y0, x1, y1, BLACK, thickness, dash=3 * font // 2)
    canvas.text(x0 + font, y0 + font // 3, "spine", font, BLACK)
    for box in floorplan.blockages:
        x0, y1 = to_pixel(box[0], box[1])
        x1, y0 = to_pixel(box[2], box[3])
        canvas.outline(x0, y0, x1, y1, BLACK, thickness)

    # Worst pin, a cross
    worst = max(rail.points, key=lambda point: point[3])
    x, y = to_pixel(worst[1], worst[2])
    size = font // 2 + 2
    for rgb, width in ((BLACK, 2), (WHITE, 0)):
        for step in range(-size, size + 1):
            for offset in range(-width, width + 1):
                canvas.set(x + step + offset, y + step, rgb)
                canvas.set(x + step + offset, y - step, rgb)

    # Frame and axes in um, ticks on the bump pitch
    canvas.outline(left_margin - 1, top_margin - 1, left_margin + columns, top_margin + rows, BLACK)
    tick = font // 2
    for position in range(0, int(die_right - die_left) + 1, 50):
        x, _ = to_pixel(die_left + position, die_bottom)
        canvas.rectangle(x, top_margin + rows, x + 1, top_margin + rows + tick, BLACK)
        if position % 100 == 0:
            canvas.text(x, top_margin + rows + tick + 2, str(position), font, BLACK, "centre")
    for position in range(0, int(die_top - die_bottom) + 1, 50):
        _, y = to_pixel(die_left, die_bottom + position)
        canvas.rectangle(left_margin - tick, y, left_margin, y + 1, BLACK)
        if position % 100 == 0:
            canvas.text(left_margin - tick - 3, y - font // 2, str(position), font, BLACK, "right")
    canvas.text(left_margin + columns // 2, top_margin + rows + 2 * font + 2, "x (um)", font, BLACK, "centre")
    canvas.text(4, 2 * font, "y (um)", font, BLACK)
    grids = "tile + cluster grid" if rail.tile else "cluster grid"
    canvas.text(left_margin, font // 2, f"{rail.name} drop, {grids}, {SCALE} x power (% of {rail.supply:.2f} V)",
                font, BLACK)

    # Colour bar in % of the supply, with the limit where it falls inside
    bar_left = left_margin + columns + 2 * font
    bar_width = font
    for row in range(rows):
        canvas.rectangle(bar_left, top_margin + row, bar_left + bar_width, top_margin + row + 1,
                         colour(1 - row / max(rows - 1, 1)))
    canvas.outline(bar_left - 1, top_margin - 1, bar_left + bar_width, top_margin + rows, BLACK)
    for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
        y = top_margin + round((1 - fraction) * (rows - 1))
        canvas.rectangle(bar_left + bar_width, y, bar_left + bar_width + tick, y + 1, BLACK)
        canvas.text(bar_left + bar_width + tick + 3, y - font // 2, f"{low + fraction * span:.2f}", font, BLACK)
    if low <= LIMIT_PCT <= high:
        y = top_margin + round((1 - (LIMIT_PCT - low) / span) * (rows - 1))
        canvas.rectangle(bar_left - tick, y, bar_left + bar_width + tick, y + 2, BLACK)
    canvas.text(bar_left + bar_width // 2, top_margin + rows + tick + 2, "%", font, BLACK, "centre")
    canvas.save(path)


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", type=pathlib.Path, default=ROOT / "build" / "signoff" / "mxu_tile",
                        help="the tile's sign-off folder")
    parser.add_argument("--cluster", type=pathlib.Path, default=ROOT / "build" / "signoff" / "mxu_cluster",
                        help="the cluster's sign-off folder")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "ir")
    parser.add_argument("--images", type=pathlib.Path,
                        help="folder for the small pictures of VDD_TILE and VDD_AON (ir_RAIL.png)")
    parser.add_argument("--sram-lef", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("FLOW_HOME", "/nonexistent"))
                        / "platforms" / "asap7" / "lef" / f"{SRAM}.lef")
    parser.add_argument("--tile-limits", type=pathlib.Path, default=ROOT / "signoff" / "mxu_tile.limits.toml")
    args = parser.parse_args()

    passed = True
    try:
        floorplan = Cluster(args.tile, args.cluster, args.sram_lef)
        tile_power = power_table(args.tile)
        cluster_power = power_table(args.cluster)
        srams = sram_power(tile_power, args.tile_limits)
        rails = []
        for name, (tile_net, cluster_net) in RAILS.items():
            tile = Level(args.tile, "mxu_tile", tile_net, tile_power) if tile_net else None
            rails.append(Rail(name, tile, Level(args.cluster, "mxu_cluster", cluster_net, cluster_power), floorplan))
    except Failure as error:
        print(f"FAIL ir_maps: {error}")
        sys.exit(1)

    args.out.mkdir(parents=True, exist_ok=True)
    for rail in rails:
        text, good = report(rail, floorplan, srams if rail.name == "VDD_TILE" else [])
        passed &= good
        (args.out / f"{rail.name}.rpt").write_text(text)
        for line in text.splitlines():
            if line.startswith(("PASS", "FAIL")):
                print(line)
        picture(rail, floorplan, args.out / f"{rail.name}.png", 2.0, 16)
        small = args.out / f"{rail.name}_small.png"
        picture(rail, floorplan, small, 0.66, 11)
        if args.images and rail.name != "VSS":
            args.images.mkdir(parents=True, exist_ok=True)
            (args.images / f"ir_{rail.name}.png").write_bytes(small.read_bytes())
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()

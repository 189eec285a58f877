#!/usr/bin/env python3
"""Free area of a placed layout by unit and channel, with a density map, for placing spare cells."""

import argparse
import math
import os
import struct
import sys
import zlib

from def_lef import DIODES, FILLERS, LayoutError, read_def, read_lefs
from unit_placement import middle_box, unit_of

TILE = 50.0
PIXEL = 2.0
SRAM_MARGIN = 50.0

# Site states in the row grid; 0 is a site with no row
EMPTY, FILLER, LOGIC, DIODE, MACRO = 1, 2, 3, 4, 5

NO_ROWS = (48, 48, 48)
SRAM = (200, 200, 200)
RAMP = [(0.0, (20, 30, 110)), (0.25, (30, 120, 210)), (0.5, (60, 180, 90)), (0.75, (240, 200, 40)), (1.0, (210, 40, 30))]


def centre_span(low, high, origin, step):
    """Indices of the sites whose centres lie in [low, high)."""
    first = math.ceil((low - origin) / step - 0.5 - 1e-9)
    end = math.ceil((high - origin) / step - 0.5 - 1e-9)
    return first, max(first, end)


class SiteGrid:
    def __init__(self, layout, sites):
        names = {row[1] for row in layout.rows}
        missing = [name for name in names if name not in sites]
        if missing:
            raise LayoutError("no LEF gives the site %s" % missing[0])
        sizes = {sites[name] for name in names}
        if len(sizes) != 1:
            raise LayoutError("rows of more than one site size: %s" % sorted(sizes))
        self.width, self.height = sizes.pop()
        self.area = self.width * self.height
        self.x0 = min(row[2] for row in layout.rows)
        self.y0 = min(row[3] for row in layout.rows)
        self.columns = round((max(row[2] + row[4] * row[6] for row in layout.rows) - self.x0) / self.width) + 1
        self.rows = {}
        self.segments = {}
        for name, site, x, y, across, up, step_x, step_y in layout.rows:
            if across > 1 and abs(step_x - self.width) > 1e-6 or up > 1 and abs(step_y - self.height) > 1e-6:
                raise LayoutError("row %s does not step by its site" % name)
            column = (x - self.x0) / self.width
            for level in range(up):
                index = (y + level * self.height - self.y0) / self.height
                if abs(column - round(column)) > 1e-6 or abs(index - round(index)) > 1e-6:
                    raise LayoutError("row %s is off the site grid" % name)
                index = round(index)
                grid = self.rows.setdefault(index, bytearray(self.columns))
                first = round(column)
                grid[first:first + across] = bytes([EMPTY]) * across
                self.segments.setdefault(index, []).append((first, first + across))

    def row_centre(self, index):
        return self.y0 + (index + 0.5) * self.height

    def mark(self, x0, y0, x1, y1, code):
        """Marks the row sites whose centres lie in the box and returns how many there were."""
        first_row, end_row = centre_span(y0, y1, self.y0, self.height)
        first, end = centre_span(x0, x1, self.x0, self.width)
        marked = 0
        for index in range(first_row, end_row):
            for low, high in self.segments.get(index, ()):
                low, high = max(low, first), min(high, end)
                if low < high:
                    self.rows[index][low:high] = bytes([code]) * (high - low)
                    marked += high - low
        return marked

    def count(self, x0, y0, x1, y1):
        """Sites by state in the box, counted by their centres."""
        counts = dict.fromkeys(range(MACRO + 1), 0)
        first_row, end_row = centre_span(y0, y1, self.y0, self.height)
        first, end = centre_span(x0, x1, self.x0, self.width)
        for index in range(first_row, end_row):
            grid = self.rows.get(index)
            if grid is None:
                continue
            part = grid[max(first, 0):max(end, 0)]
            for code in range(1, MACRO + 1):
                counts[code] += part.count(code)
        return counts


def classify(component, masters):
    if component.master in FILLERS:
        return FILLER
    if component.master in DIODES:
        return DIODE
    if masters[component.master].kind.startswith("BLOCK"):
        return MACRO
    return LOGIC


def merge(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def colour(density):
    for (low, start), (high, stop) in zip(RAMP, RAMP[1:]):
        if density <= high:
            share = (density - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(start, stop))
    return RAMP[-1][1]


def write_png(path, width, height, rows, comment):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + row for row in rows)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1")))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        masters, sites = read_lefs(args.lef)
        layout = read_def(args.def_file, masters)
        if not layout.rows:
            raise LayoutError("%s has no rows" % args.def_file)
        grid = SiteGrid(layout, sites)
    except LayoutError as error:
        print("FAIL spare measure: %s" % error)
        return 1

    # Cells on the row grid
    cells = dict.fromkeys((FILLER, LOGIC, DIODE, MACRO), 0)
    areas = dict.fromkeys((FILLER, LOGIC, DIODE, MACRO), 0.0)
    logic_sites = 0
    macros = []
    points = {}
    for component in layout.components:
        code = classify(component, masters)
        cells[code] += 1
        areas[code] += component.area()
        marked = grid.mark(component.x, component.y, component.x + component.width, component.y + component.height, code)
        if code == MACRO:
            macros.append((component.x, component.y, component.x + component.width, component.y + component.height))
        elif code == LOGIC:
            logic_sites += marked
            unit = unit_of(component.name, component.master)
            if unit != "(flat)":
                points.setdefault(unit, []).append((component.x, component.y))

    totals = dict.fromkeys(range(MACRO + 1), 0)
    for row in grid.rows.values():
        for code in range(1, MACRO + 1):
            totals[code] += row.count(code)
    site = grid.area
    rows_total = sum(totals[code] for code in range(1, MACRO + 1)) * site
    rows_open = sum(totals[code] for code in (EMPTY, FILLER, LOGIC, DIODE)) * site
    empty = totals[EMPTY] * site
    free = areas[FILLER] + empty
    die_x0, die_y0, die_x1, die_y1 = layout.die

    # Unit boxes
    boxes = {unit: middle_box(unit_points) for unit, unit_points in points.items()}
    unit_rows = []
    for unit in sorted(boxes):
        box = boxes[unit]
        counts = grid.count(*box)
        row_area = sum(counts[code] for code in (EMPTY, FILLER, LOGIC, DIODE)) * site
        logic = counts[LOGIC] * site
        unit_rows.append((unit, len(points[unit]), box, (box[2] - box[0]) * (box[3] - box[1]), row_area, logic,
                          (counts[EMPTY] + counts[FILLER]) * site, logic / row_area if row_area else None))

    # Channels beside the SRAM columns and elsewhere
    sram_columns = merge((box[0], box[2]) for box in macros)
    zones = [centre_span(low - SRAM_MARGIN, high + SRAM_MARGIN, grid.x0, grid.width) for low, high in sram_columns]
    channel = {"inside": [0, 0], "sram": [0, 0], "rest": [0, 0]}
    for index, row in grid.rows.items():
        centre = grid.row_centre(index)
        covered = []
        for box in boxes.values():
            if box[1] <= centre < box[3]:
                covered.append(centre_span(box[0], box[2], grid.x0, grid.width))
        covered = merge(span for span in covered if span[0] < span[1])
        cuts = sorted({0, grid.columns} | {value for span in covered + zones for value in span})
        for low, high in zip(cuts, cuts[1:]):
            middle = (low + high) / 2
            if any(a <= middle < b for a, b in covered):
                region = "inside"
            elif any(a <= middle < b for a, b in zones):
                region = "sram"
            else:
                region = "rest"
            part = row[max(low, 0):max(high, 0)]
            channel[region][0] += part.count(EMPTY) + part.count(FILLER)
            channel[region][1] += part.count(EMPTY) + part.count(FILLER) + part.count(LOGIC) + part.count(DIODE)

    # Density tiles
    across = math.ceil((die_x1 - die_x0) / TILE - 1e-9)
    up = math.ceil((die_y1 - die_y0) / TILE - 1e-9)
    tiles = []
    for ty in range(up):
        for tx in range(across):
            box = (die_x0 + tx * TILE, die_y0 + ty * TILE, min(die_x0 + (tx + 1) * TILE, die_x1),
                   min(die_y0 + (ty + 1) * TILE, die_y1))
            counts = grid.count(*box)
            row_area = sum(counts[code] for code in (EMPTY, FILLER, LOGIC, DIODE)) * site
            tiles.append((box, counts[LOGIC] * site, row_area, counts[LOGIC] * site / row_area if row_area else None))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "density.csv"), "w") as handle:
        handle.write("x0,y0,x1,y1,logic_um2,row_um2,density\n")
        for box, logic, row_area, density in tiles:
            handle.write("%.2f,%.2f,%.2f,%.2f,%.2f,%.2f,%s\n"
                         % (box + (logic, row_area, "" if density is None else "%.4f" % density)))

    # Picture, north up
    width = math.ceil((die_x1 - die_x0) / PIXEL - 1e-9)
    height = math.ceil((die_y1 - die_y0) / PIXEL - 1e-9)
    tile_colours = [bytes(NO_ROWS if density is None else colour(density)) for box, logic, row_area, density in tiles]
    tile_of_column = [min(int((px + 0.5) * PIXEL / TILE), across - 1) for px in range(width)]
    pixel_macros = [(int((box[0] - die_x0) / PIXEL), int((box[1] - die_y0) / PIXEL),
                     math.ceil((box[2] - die_x0) / PIXEL), math.ceil((box[3] - die_y0) / PIXEL)) for box in macros]
    picture = []
    for py in range(height - 1, -1, -1):
        ty = min(int((py + 0.5) * PIXEL / TILE), up - 1)
        row = bytearray(b"".join(tile_colours[ty * across + tx] for tx in tile_of_column))
        for x0, y0, x1, y1 in pixel_macros:
            if y0 <= py < y1:
                row[3 * x0:3 * x1] = bytes(SRAM) * (x1 - x0)
        picture.append(bytes(row))
    write_png(os.path.join(args.out, "density.png"), width, height, picture,
              "Logic density in %.0f um tiles of %s, by scripts/spare_measure.py" % (TILE, args.def_file))

    # Report
    dense = [tile for tile in tiles if tile[3] is not None]
    densest = max(dense, key=lambda tile: tile[3])
    lines = [
        "Area of %s, by scripts/spare_measure.py" % args.def_file,
        "",
        "%-34s %14s %10s" % ("item", "um2", "count"),
        "%-34s %14.0f %10s" % ("die %.2f x %.2f um" % (die_x1 - die_x0, die_y1 - die_y0),
                               (die_x1 - die_x0) * (die_y1 - die_y0), ""),
        "%-34s %14.0f %10s" % ("core rows", rows_total, "%d rows" % len(layout.rows)),
        "%-34s %14.0f %10s" % ("core rows outside macros", rows_open, ""),
        "%-34s %14.0f %10d" % ("macros (SRAM)", areas[MACRO], cells[MACRO]),
        "%-34s %14.0f %10d" % ("logic cells", areas[LOGIC], cells[LOGIC]),
        "%-34s %14.0f %10d" % ("antenna diodes", areas[DIODE], cells[DIODE]),
        "%-34s %14.0f %10d" % ("fillers", areas[FILLER], cells[FILLER]),
        "%-34s %14.0f %10s" % ("empty row sites", empty, "%d sites" % totals[EMPTY]),
        "%-34s %14.0f %10s" % ("free area (fillers and empty sites)", free, ""),
        "",
        "standard-cell utilization (logic / rows outside macros): %.1f%%" % (100 * areas[LOGIC] / rows_open),
        "free area: %.1f%% of the rows outside macros" % (100 * free / rows_open),
    ]
    if abs(logic_sites * site - areas[LOGIC]) > 0.01:
        lines.append("logic cells off the rows or overlapping: %.0f um2" % (areas[LOGIC] - logic_sites * site))
    lines += [
        "",
        "Free area by unit box (the middle 90% of each unit's named cells, um; boxes overlap)",
        "",
        "%-14s %6s %-28s %9s %9s %9s %9s %7s" % ("unit", "cells", "box", "box_um2", "rows_um2", "logic_um2",
                                                "free_um2", "density"),
    ]
    for unit, count, box, box_area, row_area, logic, unit_free, density in unit_rows:
        lines.append("%-14s %6d (%5.0f,%5.0f)-(%5.0f,%5.0f)  %9.0f %9.0f %9.0f %9.0f %7s"
                     % ((unit, count) + box + (box_area, row_area, logic, unit_free,
                                               "-" if density is None else "%.3f" % density)))
    zone_text = ", ".join("%.0f to %.0f" % (max(low - SRAM_MARGIN, die_x0), min(high + SRAM_MARGIN, die_x1))
                          for low, high in sram_columns)
    lines += [
        "",
        "Free area by region (rows outside macros)",
        "",
        "%-58s %10s %10s %7s" % ("region", "free_um2", "rows_um2", "free"),
    ]
    for key, text in (("inside", "inside any unit box"),
                      ("sram", "channels beside the SRAMs (x %s um)" % zone_text),
                      ("rest", "other channels")):
        free_sites, row_sites = channel[key]
        lines.append("%-58s %10.0f %10.0f %6.1f%%" % (text, free_sites * site, row_sites * site,
                                                      100 * free_sites / row_sites if row_sites else 0))
    lines += [
        "",
        "Density map: %d x %d tiles of %.0f um, %d with rows, logic / rows from %.3f to %.3f (densest at %.0f, %.0f)"
        % (across, up, TILE, len(dense), min(tile[3] for tile in dense), densest[3], densest[0][0], densest[0][1]),
        "density.png: %.0f um a pixel, north up, density from blue (0) through green and yellow to red (1),"
        % PIXEL,
        "SRAMs light grey, tiles without rows dark grey.",
    ]
    with open(os.path.join(args.out, "measure.txt"), "w") as handle:
        handle.write("".join(line.rstrip() + "\n" for line in lines))
    print("\n".join(line.rstrip() for line in lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())

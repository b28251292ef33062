#!/usr/bin/env python3
"""Places the spare cell clusters of one level on the free sites of its floorplan DEF."""

import argparse
import math
import re
import sys

import netlist

SITE_HEIGHT_TOLERANCE = 1e-6


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="floorplan DEF, taps and macros placed")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and block LEFs")
    parser.add_argument("--level", required=True, choices=["slice", "top"])
    parser.add_argument("--cell", action="append", required=True, metavar="ROLE=MASTER",
                        help="one cell of a cluster; roles flop_* are left out of channel clusters")
    parser.add_argument("--radius", action="append", required=True, metavar="REGION=UM",
                        help="coverage radius of a region: slice, top, channel")
    parser.add_argument("--slice-master", default="prf_slice")
    parser.add_argument("--axi-ports", default="axi_*", help="pattern of the ports that the AXI registers serve")
    parser.add_argument("--out", required=True, help="Tcl plan to write")
    return parser.parse_args()


# Floorplan geometry: rows, placed instances and port pins, in um

class Row:
    def __init__(self, y, x0, x1, orient, site_width, site_height):
        self.y = y
        self.x0 = x0
        self.x1 = x1
        self.orient = orient
        self.site_width = site_width
        self.height = site_height
        self.free = [(x0, x1)]

    @property
    def centre(self):
        return self.y + self.height / 2

    def take(self, x0, x1):
        kept = []
        for start, end in self.free:
            if x1 <= start or x0 >= end:
                kept.append((start, end))
                continue
            if start < x0:
                kept.append((start, x0))
            if x1 < end:
                kept.append((x1, end))
        self.free = kept

    def fits(self, x0, x1):
        return any(start <= x0 + 1e-9 and x1 <= end + 1e-9 for start, end in self.free)


def read_floorplan(path, macros):
    text = netlist.open_text(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sites = {}
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, orient, count, lines, step, _ = match.groups()
        if int(lines) != 1:
            raise netlist.ParseError(f"{path}: row of {lines} lines not understood")
        if site not in sites:
            sites[site] = site_size(site)
        width, height = sites[site]
        x0 = int(x) / units
        rows.append(Row(int(y) / units, x0, x0 + int(count) * int(step) / units, orient, width, height))
    if not rows:
        raise netlist.ParseError(f"{path}: no ROW")

    components = section(text, "COMPONENTS", path)
    placed = []
    for statement in components.split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = netlist.plain_name(words[1]), words[2]
        location = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not location:
            continue
        if master not in macros:
            raise netlist.ParseError(f"{path}: no LEF for {master}")
        x, y = int(location.group(2)) / units, int(location.group(3)) / units
        orient = location.group(4)
        width, height = macros[master].width, macros[master].height
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        placed.append((name, master, x, y, x + width, y + height))

    pins = {}
    for statement in section(text, "PINS", path).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        location = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if location:
            pins[netlist.plain_name(words[1])] = (int(location.group(2)) / units, int(location.group(3)) / units)
    return rows, placed, pins


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise netlist.ParseError(f"{path}: no {name} section")
    return match.group(1)


SITE_SIZES = {}


def site_size(site):
    if site not in SITE_SIZES:
        raise netlist.ParseError(f"site {site} is in no LEF given")
    return SITE_SIZES[site]


def read_sites(paths):
    for path in paths:
        site = None
        with netlist.open_text(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) == 2 and words[0] == "SITE":
                    site = words[1]
                elif site and words[:1] == ["SIZE"]:
                    SITE_SIZES[site] = (float(words[1]), float(words[3]))
                elif site and words[:1] == ["END"] and words[1:2] == [site]:
                    site = None


# Clusters: cells packed into a few rows of one width

class Shape:
    def __init__(self, width, rows):
        self.width = width
        self.rows = rows

    @property
    def height(self):
        return len(self.rows)


def pack(cells, width):
    """Rows of (role, master, offset, cell width), first fit, widest cells first."""
    rows = []
    for role, master, cell_width in sorted(cells, key=lambda cell: (-cell[2], cell[0])):
        if cell_width > width + 1e-9:
            return None
        for row in rows:
            used = sum(entry[3] for entry in row)
            if used + cell_width <= width + 1e-9:
                row.append((role, master, used, cell_width))
                break
        else:
            rows.append([(role, master, 0.0, cell_width)])
    return Shape(width, rows)


def shapes_for(cells, site_width):
    total = sum(cell[2] for cell in cells)
    widest = max(cell[2] for cell in cells)
    shapes = []
    for rows in (2, 3, 4, 6, 8, 12):
        width = max(widest, math.ceil(total / rows / site_width - 1e-9) * site_width)
        while True:
            shape = pack(cells, width)
            if shape is not None and shape.height <= rows:
                break
            width += site_width
        if all(abs(shape.width - other.width) > 1e-9 for other in shapes):
            shapes.append(shape)
    return shapes


class Spot:
    """A place where a cluster of one shape fits: its rows, bottom up, and x."""

    def __init__(self, rows, x, shape):
        self.rows = rows
        self.x = x
        self.shape = shape
        self.box = (x, rows[0].y, x + shape.width, rows[-1].y + rows[-1].height)
        self.cx = (self.box[0] + self.box[2]) / 2
        self.cy = (self.box[1] + self.box[3]) / 2


class Levels:
    """Row segments of a region by height, to stack a cluster over abutting rows."""

    def __init__(self, rows):
        self.heights = sorted({round(row.y, 6) for row in rows})
        self.rows = {}
        for row in rows:
            self.rows.setdefault(round(row.y, 6), []).append(row)

    def stack(self, level, x, shape):
        stacked = []
        for offset in range(shape.height):
            if level + offset >= len(self.heights):
                return None
            height = self.heights[level + offset]
            if offset and abs(height - stacked[-1].y - stacked[-1].height) > SITE_HEIGHT_TOLERANCE:
                return None
            row = next((r for r in self.rows[height] if r.fits(x, x + shape.width)), None)
            if row is None:
                return None
            stacked.append(row)
        return stacked


def spots_of(rows, shapes, x_step, level_step):
    """Every place, on a grid of x_step and level_step rows, where some shape fits on free sites."""
    levels = Levels(rows)
    spots = []
    for level, height in enumerate(levels.heights):
        if level % level_step:
            continue
        for row in levels.rows[height]:
            for start, end in row.free:
                x = row.x0 + math.ceil((start - row.x0) / row.site_width - 1e-9) * row.site_width
                while x < end:
                    for shape in shapes:
                        stacked = levels.stack(level, x, shape)
                        if stacked:
                            spots.append(Spot(stacked, x, shape))
                            break
                    x += x_step
    return spots


# Coverage: every site centre of the region within the radius of a cluster centre

def uncovered(region, centres, radius):
    """Sites left uncovered: for each row with a hole, the row and the first such site centre."""
    holes = []
    for row in region:
        intervals = []
        for cx, cy in centres:
            reach = radius - abs(row.centre - cy)
            if reach >= 0:
                intervals.append((cx - reach, cx + reach))
        intervals.sort()
        first = row.x0 + row.site_width / 2
        last = row.x1 - row.site_width / 2
        x = first
        for start, end in intervals:
            if start > x + 1e-9:
                break
            x = max(x, end + 1e-9)
            if x > last:
                break
        if x <= last + 1e-9:
            site = math.ceil((x - first) / row.site_width - 1e-9)
            holes.append((row, first + site * row.site_width))
    return holes


def overlaps(box, boxes):
    return any(box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3] for other in boxes)


class Grid:
    """Spots bucketed on a coarse grid, for the nearest free spot to a point."""

    def __init__(self, spots, bucket):
        self.bucket = bucket
        self.cells = {}
        for spot in spots:
            key = (int(spot.cx // bucket), int(spot.cy // bucket))
            self.cells.setdefault(key, []).append(spot)

    def near(self, x, y, radius):
        kx, ky = int(x // self.bucket), int(y // self.bucket)
        reach = int(radius // self.bucket) + 1
        for i in range(kx - reach, kx + reach + 1):
            for j in range(ky - reach, ky + reach + 1):
                for spot in self.cells.get((i, j), ()):
                    if abs(spot.cx - x) + abs(spot.cy - y) <= radius:
                        yield spot

    def nearest(self, x, y, taken, limit):
        kx, ky = int(x // self.bucket), int(y // self.bucket)
        best = None
        for ring in range(int(limit // self.bucket) + 2):
            for i in range(kx - ring, kx + ring + 1):
                for j in range(ky - ring, ky + ring + 1):
                    if max(abs(i - kx), abs(j - ky)) != ring:
                        continue
                    for spot in self.cells.get((i, j), ()):
                        distance = abs(spot.cx - x) + abs(spot.cy - y)
                        if (best is None or distance < best[0]) and not overlaps(spot.box, taken):
                            best = (distance, spot)
            if best is not None and best[0] <= ring * self.bucket:
                break
        return best[1] if best else None


def repair(region, chosen, grid, radius):
    """Adds spots until nothing is uncovered, each time the one near the first hole that covers most holes."""
    while True:
        holes = uncovered(region, [(s.cx, s.cy) for s in chosen], radius)
        if not holes:
            return chosen
        row, x = holes[0]
        taken = [s.box for s in chosen]
        candidates = [s for s in grid.near(x, row.centre, radius) if not overlaps(s.box, taken)]
        if not candidates:
            raise RuntimeError(f"no free spot covers the site at ({x:.3f}, {row.y:.3f})")
        nearby = [(hole_row, hole_x) for hole_row, hole_x in holes
                  if abs(hole_x - x) + abs(hole_row.centre - row.centre) <= 2 * radius]
        best = None
        for spot in candidates:
            gain = sum(1 for hole_row, hole_x in nearby
                       if abs(spot.cx - hole_x) + abs(spot.cy - hole_row.centre) <= radius)
            key = (gain, -abs(spot.cx - x) - abs(spot.cy - row.centre))
            if best is None or key > best[0]:
                best = (key, spot)
        chosen.append(best[1])


def prune(region, chosen, radius):
    """Drops clusters that the others make redundant, last placed first."""
    kept = list(chosen)
    for spot in reversed(chosen):
        rest = [s for s in kept if s is not spot]
        if not uncovered(region, [(s.cx, s.cy) for s in rest], radius):
            kept = rest
    return kept


def plan_region(region, spots, radius):
    """Fewest clusters from a diamond lattice of pitch near the radius, snapped to free spots."""
    if not spots:
        raise RuntimeError("no free spot in the region")
    grid = Grid(spots, 2.0)
    x_low = min(row.x0 for row in region)
    x_high = max(row.x1 for row in region)
    y_low = min(row.y for row in region)
    y_high = max(row.y + row.height for row in region)
    best = None
    for scale in (1.0, 0.9):
        pitch = radius * scale
        steps = 6
        for step_x in range(2 * steps):
            for step_y in range(steps):
                ox = x_low + step_x * pitch / steps - pitch
                oy = y_low + step_y * pitch / steps - pitch
                chosen = []
                j = 0
                while oy + j * pitch <= y_high + pitch:
                    cy = oy + j * pitch
                    i = j % 2
                    while ox + i * pitch <= x_high + pitch:
                        cx = ox + i * pitch
                        i += 2
                        if not any(abs(row.centre - cy) <= radius and row.x0 - radius <= cx <= row.x1 + radius
                                   for row in region):
                            continue
                        spot = grid.nearest(cx, cy, [s.box for s in chosen], pitch)
                        if spot is not None:
                            chosen.append(spot)
                    j += 1
                if best is not None and len(chosen) > best[0][0] + 4:
                    continue
                chosen = prune(region, repair(region, chosen, grid, radius), radius)
                score = (len(chosen), sum(s.shape.height for s in chosen))
                if best is None or score < best[0]:
                    best = (score, chosen)
    return sorted(improve(region, best[1], grid, radius), key=lambda s: (round(s.cy, 3), round(s.cx, 3)))


def improve(region, chosen, grid, radius):
    """Replaces two neighbouring clusters by what repair then needs, while that saves one."""
    chosen = list(chosen)
    better = True
    while better:
        better = False
        for first in range(len(chosen)):
            for second in range(first + 1, len(chosen)):
                a, b = chosen[first], chosen[second]
                if abs(a.cx - b.cx) + abs(a.cy - b.cy) > 2 * radius:
                    continue
                rest = [s for s in chosen if s is not a and s is not b]
                trial = prune(region, repair(region, rest, grid, radius), radius)
                if len(trial) < len(chosen):
                    chosen = trial
                    better = True
                    break
            if better:
                break
    return chosen


def main():
    args = parse_arguments()
    macros = netlist.read_lef(args.lef)
    read_sites(args.lef)
    rows, placed, pins = read_floorplan(args.def_path, macros)

    # Sites under placed cells (taps) are not free
    for name, master, x0, y0, x1, y1 in placed:
        if macros[master].kind.startswith("BLOCK"):
            continue
        for row in rows:
            if row.y < y1 - 1e-9 and y0 < row.y + row.height - 1e-9:
                row.take(x0, x1)

    cells = []
    for entry in args.cell:
        role, master = entry.split("=")
        if master not in macros:
            raise SystemExit(f"no LEF for {master}")
        cells.append((role, master, macros[master].width))
    radii = dict((region, float(value)) for region, value in (entry.split("=") for entry in args.radius))

    # Regions: the slice's rows; the top region above the slices and the channel rows beside and between them
    if args.level == "slice":
        regions = [("s", "slice", rows, True)]
    else:
        slices = [p for p in placed if p[1] == args.slice_master]
        if not slices:
            raise SystemExit(f"no {args.slice_master} instance in {args.def_path}")
        top_edge = max(p[5] for p in slices)
        regions = [("t", "top", [row for row in rows if row.y >= top_edge - 1e-9], True),
                   ("c", "channel", [row for row in rows if row.y < top_edge - 1e-9], False)]

    pattern = re.compile(args.axi_ports.replace("*", ".*"))
    axi = [xy for name, xy in pins.items() if pattern.fullmatch(name)]
    if args.level == "top" and not axi:
        raise SystemExit(f"no port matches {args.axi_ports}")
    axi_centre = (sum(p[0] for p in axi) / len(axi), sum(p[1] for p in axi) / len(axi)) if axi else None

    lines = [f"# Spare clusters of the {args.level}: written by scripts/spare_plan.py from the floorplan"]
    for letter, region, region_rows, with_flops in regions:
        if region not in radii:
            raise SystemExit(f"no radius for region {region}")
        radius = radii[region]
        members = [c for c in cells if with_flops or not c[0].startswith("flop")]
        shapes = shapes_for(members, region_rows[0].site_width)
        spots = spots_of(region_rows, shapes, 0.54, 2)
        chosen = plan_region(region_rows, spots, radius)
        print(f"{region}: {len(chosen)} clusters within {radius:g} um of every site, {len(spots)} free spots")
        for number, spot in enumerate(chosen):
            cluster = f"{letter}{number:02d}"
            clock = "none"
            if with_flops:
                clock = "core"
                if args.level == "top":
                    near = abs(spot.cx - axi_centre[0]) + abs(spot.cy - axi_centre[1]) <= radius
                    clock = "axi" if near else "top"
            placements = []
            for row, shape_row in zip(spot.rows, spot.shape.rows):
                for role, master, x_offset, width in shape_row:
                    placements.append(f"{{{role} {master} {spot.x + x_offset:.3f} {row.y:.3f} {row.orient}}}")
            print(f"  {cluster} at ({spot.cx:.2f}, {spot.cy:.2f}) um, {spot.shape.width:.3f} um x "
                  f"{spot.shape.height} rows, clock {clock}")
            lines.append(f"lappend spare_plan [list {cluster} {region} {clock} "
                         f"{spot.cx:.3f} {spot.cy:.3f} {{{' '.join(placements)}}}]")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except (netlist.ParseError, RuntimeError) as error:
        sys.exit(f"spare plan: {error}")

import argparse
import math
import sys

import numpy


def fail(message):
    print(f"spare plan: {message}", file=sys.stderr)
    sys.exit(1)


# LAYOUT DUMP
def read_dump(path):
    rows = []
    cells = []
    fill = []
    registers = []
    masters = {}
    wires = []
    site_width = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "site":
                site_width = int(words[1])
            elif kind == "row":
                rows.append((int(words[1]), int(words[2]), int(words[3]), words[4]))
            elif kind == "cell":
                cells.append((int(words[1]), int(words[2]), int(words[3]), int(words[4])))
            elif kind == "fill":
                fill.append((words[1], int(words[2]), int(words[3]), int(words[4])))
            elif kind == "register":
                registers.append((words[1], int(words[2]), int(words[3])))
            elif kind == "master":
                masters[words[1]] = (int(words[2]), words[3].split(",") if len(words) > 3 else [], {})
            elif kind == "pin":
                masters[words[1]][2].setdefault(words[2], []).append(tuple(int(word) for word in words[3:7]))
            elif kind == "wire":
                wires.append(tuple(int(word) for word in words[1:5]))
            elif kind == "end":
                break
            else:
                fail(f"{path}:{number}: unknown line '{kind}'")
        else:
            fail(f"{path} ends before its end line")
    if site_width is None or not rows:
        fail(f"{path} holds no site or no rows")
    return site_width, rows, cells, fill, registers, masters, wires


# FREE SITES
# A row's free sites are those that only fill covers. Each row keeps a list
# of free intervals in sites, which placed spares split.
class Row:
    def __init__(self, x0, y, x1, orient, site_width):
        self.x0 = x0
        self.y = y
        self.orient = orient
        self.sites = (x1 - x0) // site_width
        self.taken = numpy.zeros(self.sites, dtype=bool)
        self.fill = {}

    def index_intervals(self):
        self.intervals = []
        start = None
        for index, taken in enumerate(self.taken):
            if not taken and start is None:
                start = index
            elif taken and start is not None:
                self.intervals.append((start, index))
                start = None
        if start is not None:
            self.intervals.append((start, self.sites))

    def take(self, site, width):
        for k, (start, end) in enumerate(self.intervals):
            if start <= site and site + width <= end:
                pieces = [piece for piece in ((start, site), (site + width, end)) if piece[1] > piece[0]]
                self.intervals[k:k + 1] = pieces
                return
        raise ValueError("site is not free")


# PIN ACCESS
# A spare must keep a way into each of its pins for a change in metal alone,
# so it goes only where no M1 or M2 signal wire crosses its footprint or
# passes within a site of it.
ACCESS_MARGIN = 54                   # nm beside the footprint
RAIL_BAND = 20                       # nm at each row edge, where the rails run


def attach_wires(rows, wires, row_height):
    by_y = {}
    for row in rows:
        by_y.setdefault(row.y, []).append(row)
    bands = {y: [] for y in by_y}
    for x0, y0, x1, y1 in wires:
        for y in range((y0 // row_height) * row_height - row_height, y1 + row_height, row_height):
            if y in bands and y0 < y + row_height and y1 > y:
                bands[y].append((x0, y0, x1, y1))
    for y, row_list in by_y.items():
        array = numpy.array(bands[y], dtype=numpy.int64).reshape(-1, 4)
        for row in row_list:
            row.wires = array


def footprint_clear(row, x, width, row_height):
    wires = row.wires
    hits = ((wires[:, 0] < x + width + ACCESS_MARGIN) & (wires[:, 2] > x - ACCESS_MARGIN)
            & (wires[:, 1] < row.y + row_height - RAIL_BAND) & (wires[:, 3] > row.y + RAIL_BAND))
    return not hits.any()


def build_rows(site_width, rows, cells, fill, row_height):
    by_y = {}
    for x0, y, x1, orient in rows:
        by_y.setdefault(y, []).append(Row(x0, y, x1, orient, site_width))

    def mark(x0, y0, x1, y1, value, owner=None):
        for y, row_list in by_y.items():
            if y >= y1 or y + row_height <= y0:
                continue
            for row in row_list:
                first = max(0, (x0 - row.x0) // site_width)
                last = min(row.sites, -(-(x1 - row.x0) // site_width))
                if first >= last:
                    continue
                if owner is None:
                    row.taken[first:last] = value
                else:
                    for site in range(first, last):
                        row.fill[site] = owner

    for x0, y0, x1, y1 in cells:
        mark(x0, y0, x1, y1, True)
    for name, x0, y0, x1 in fill:
        mark(x0, y0, x1, y0 + row_height, None, owner=name)
    rows = [row for row_list in by_y.values() for row in row_list]
    for row in rows:
        row.index_intervals()
    return rows


# COVERAGE
def site_points(rows, site_width, row_height, step):
    points = []
    for row in rows:
        stride = max(1, step // site_width)
        for site in range(0, row.sites, stride):
            points.append((row.x0 + site * site_width + site_width // 2, row.y + row_height // 2))
    return numpy.array(points, dtype=float)


# ISLANDS
def place_cells(index, center, mix, rows, site_width, row_height, masters, reach):
    cx, cy = center
    placed = []
    order = sorted(range(len(mix)), key=lambda k: -masters[mix[k][1]][0])
    near_rows = sorted(rows, key=lambda row: abs(row.y + row_height / 2 - cy))
    near_rows = [row for row in near_rows if abs(row.y + row_height / 2 - cy) <= reach]
    for k in order:
        name, master = mix[k]
        width = masters[master][0] // site_width
        best = None
        for row in near_rows:
            dy = abs(row.y + row_height / 2 - cy)
            if best is not None and dy >= best[0]:
                break
            for start, end in row.intervals:
                if end - start < width:
                    continue
                ideal = (cx - row.x0) / site_width - width / 2
                first = int(min(max(round(ideal), start), end - width))
                for site in sorted(range(start, end - width + 1), key=lambda site: abs(site - first)):
                    x = row.x0 + site * site_width
                    distance = math.hypot(x + width * site_width / 2 - cx, dy)
                    if best is not None and distance >= best[0]:
                        break
                    if footprint_clear(row, x, width * site_width, row_height):
                        best = (distance, row, site)
                        break
        if best is None or best[0] > reach:
            fail(f"island {index}: no free run for {name} ({master}) within {reach / 1000:.1f} um of "
                 f"({cx / 1000:.1f}, {cy / 1000:.1f})")
        distance, row, site = best
        row.take(site, width)
        removed = {row.fill[s] for s in range(site, site + width) if s in row.fill}
        placed.append({"name": f"spare_{index:02d}_{name}", "master": master,
                       "x": row.x0 + site * site_width, "y": row.y, "orient": row.orient,
                       "width": width * site_width, "removed": removed})
    return placed


def cell_center(cell, row_height):
    return (cell["x"] + cell["width"] / 2, cell["y"] + row_height / 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", required=True)
    parser.add_argument("--mix", required=True, help="name:MASTER pairs of one island, ties last")
    parser.add_argument("--tie-low", required=True)
    parser.add_argument("--reach", type=float, required=True, help="um from any site to an island")
    parser.add_argument("--plan-reach", type=float, required=True, help="um, the reach that islands are placed for")
    parser.add_argument("--dense-reach", type=float, required=True, help="um, among the registers named")
    parser.add_argument("--dense-registers", nargs="+", required=True, help="instance prefixes")
    parser.add_argument("--grid", type=float, required=True, help="um, pitch of the island candidates")
    parser.add_argument("--tie-pins", type=int, required=True, help="most pins on one tie cell")
    parser.add_argument("--tie-distance", type=float, required=True, help="um from a tie cell to its pins")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    site_width, row_list, cells, fill, registers, masters, wires = read_dump(args.dump)
    row_height = 270
    microns = 1000
    rows = build_rows(site_width, row_list, cells, fill, row_height)
    attach_wires(rows, wires, row_height)
    mix = [tuple(entry.split(":")) for entry in args.mix.split()]
    for name, master in mix:
        if master not in masters:
            fail(f"master {master} is not in the dump")
    ties = [k for k, (name, master) in enumerate(mix) if master == args.tie_low]
    if not ties:
        fail(f"the island holds no {args.tie_low}")

    points = site_points(rows, site_width, row_height, 2 * microns)
    distance = numpy.full(len(points), numpy.inf)
    planned = numpy.full(len(points), numpy.inf)
    islands = []

    # An island's gates go first, nearest its point, and each low tie then
    # goes to the middle of a group of their inputs taken in turn along x.
    logic = [entry for entry in mix if entry[1] != args.tie_low]
    low_ties = [entry for entry in mix if entry[1] == args.tie_low]

    def add_island(center):
        index = len(islands)
        spares = place_cells(index, center, logic, rows, site_width, row_height, masters, args.plan_reach * microns)
        pins = sorted((cell_center(cell, row_height) for cell in spares for pin in masters[cell["master"]][1]))
        size = -(-len(pins) // len(low_ties))
        placed = list(spares)
        for k, entry in enumerate(low_ties):
            group = numpy.array(pins[k * size:(k + 1) * size])
            placed += place_cells(index, group.mean(axis=0), [entry], rows, site_width, row_height, masters,
                                  args.plan_reach * microns)
        spares = [cell for cell in spares if not cell["name"].endswith("tiehi")]
        centers = numpy.array([cell_center(cell, row_height) for cell in spares])
        middle = centers.mean(axis=0)
        islands.append({"cells": placed, "center": middle, "point": numpy.array(center), "dense": False})
        numpy.minimum(planned, numpy.hypot(points[:, 0] - center[0], points[:, 1] - center[1]), out=planned)
        numpy.minimum(distance, numpy.hypot(points[:, 0] - middle[0], points[:, 1] - middle[1]), out=distance)

    # Dense islands first, by farthest point among the registers named. The
    # rest cover the rows greedily: each next island goes to the point of a
    # grid that brings the most sites within the planned reach.
    dense = numpy.array([(x, y) for name, x, y in registers
                         if any(name.startswith(prefix) for prefix in args.dense_registers)], dtype=float)
    if len(dense) == 0:
        fail("no register matches the dense prefixes")
    add_island(dense.mean(axis=0))
    dense_distance = numpy.hypot(dense[:, 0] - islands[-1]["point"][0], dense[:, 1] - islands[-1]["point"][1])
    while dense_distance.max() > args.dense_reach * microns:
        far = dense[int(dense_distance.argmax())]
        add_island(far)
        numpy.minimum(dense_distance, numpy.hypot(dense[:, 0] - islands[-1]["point"][0],
                                                  dense[:, 1] - islands[-1]["point"][1]), out=dense_distance)
    dense_count = len(islands)
    for island in islands:
        island["dense"] = True

    reach = args.plan_reach * microns
    pitch = args.grid * microns
    xs = numpy.arange(points[:, 0].min(), points[:, 0].max() + pitch, pitch)
    ys = numpy.arange(points[:, 1].min(), points[:, 1].max() + pitch, pitch)
    grid = numpy.array([(x, y) for y in ys for x in xs])
    reached = [numpy.flatnonzero(numpy.hypot(points[:, 0] - x, points[:, 1] - y) <= reach) for x, y in grid]
    while planned.max() > reach:
        open_points = planned > reach
        gains = numpy.array([numpy.count_nonzero(open_points[indices]) for indices in reached])
        add_island(grid[int(gains.argmax())])
        print(f"island {len(islands) - 1}: {gains.max()} sites, {numpy.count_nonzero(planned > reach)} left",
              file=sys.stderr)

    worst = distance.max() / microns
    if worst > args.reach:
        fail(f"a site lies {worst:.1f} um from the nearest island, over {args.reach} um")

    # TIES
    # Each input pin of a spare goes to the nearest tie cell of its island
    # that has room left.
    tie_nets = []
    pin_count = 0
    longest = 0.0
    for index, island in enumerate(islands):
        tie_cells = [cell for cell in island["cells"] if cell["master"] == args.tie_low]
        load = {cell["name"]: [] for cell in tie_cells}
        pins = []
        for cell in island["cells"]:
            if cell["master"] == args.tie_low or cell["name"].endswith("tiehi"):
                continue
            for pin in masters[cell["master"]][1]:
                pins.append((cell, pin))
        pins.sort(key=lambda entry: (entry[0]["y"], entry[0]["x"]))
        for cell, pin in pins:
            here = cell_center(cell, row_height)
            options = sorted(tie_cells, key=lambda tie: math.dist(cell_center(tie, row_height), here))
            options = [tie for tie in options if len(load[tie["name"]]) < args.tie_pins]
            if not options:
                fail(f"island {index}: {len(pins)} pins exceed {len(tie_cells)} tie cells of {args.tie_pins} pins")
            gap = math.dist(cell_center(options[0], row_height), here) / microns
            if gap > args.tie_distance:
                fail(f"island {index}: {cell['name']}/{pin} lies {gap:.1f} um from its tie cell")
            longest = max(longest, gap)
            load[options[0]["name"]].append(f"{cell['name']}/{pin}")
            pin_count += 1
        for tie in tie_cells:
            tie_nets.append((tie["name"].replace("tielo", "tie"), tie["name"], load[tie["name"]]))

    # PLAN
    removed = sorted({name for island in islands for cell in island["cells"] for name in cell["removed"]})
    with open(args.out, "w") as stream:
        stream.write("# Written by scripts/spare_plan.py from the layout dump.\n")
        stream.write(f"set spare_removed_fill {{{' '.join(removed)}}}\n")
        stream.write("set spare_cells {\n")
        for island in islands:
            for cell in island["cells"]:
                stream.write(f"  {{{cell['name']} {cell['master']} {cell['x']} {cell['y']} {cell['orient']}}}\n")
        stream.write("}\n")
        stream.write("set spare_tie_nets {\n")
        for net, tie, loads in tie_nets:
            stream.write(f"  {{{net} {tie} {{{' '.join(loads)}}}}}\n")
        stream.write("}\n")

    with open(args.summary, "w") as stream:
        spare_total = sum(len(island["cells"]) for island in islands)
        stream.write(f"islands: {len(islands)} ({dense_count} among the control registers)\n")
        stream.write(f"cells: {spare_total}, of which {len(tie_nets)} low ties\n")
        stream.write(f"fill removed: {len(removed)}\n")
        stream.write(f"farthest site from an island: {worst:.1f} um\n")
        stream.write(f"tie pins: {pin_count}, farthest from its tie cell {longest:.1f} um\n")
        for index, island in enumerate(islands):
            cx, cy = island["center"] / microns
            xs = [cell["x"] / microns for cell in island["cells"]]
            ys = [cell["y"] / microns for cell in island["cells"]]
            stream.write(f"island {index:02d}: center {cx:.1f} {cy:.1f}, spans x {min(xs):.1f}-{max(xs):.1f} "
                         f"y {min(ys):.1f}-{max(ys):.1f}{' dense' if island['dense'] else ''}\n")


if __name__ == "__main__":
    main()

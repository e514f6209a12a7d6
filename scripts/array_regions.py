#!/usr/bin/env python3
import argparse
import collections
import re
import sys

sequential_pattern = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
gate_pattern = re.compile(r"^ICG")
repeater_pattern = re.compile(r"^(BUF|INV|HB)")
window_macro = "fakeram7_64x256"
block_macro = "fakeregfile_64x64"
regions = ("west strip", "channel", "south strip", "over a macro")


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    sizes = {}
    pitches = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = layer = None
        for line in open(path, errors="ignore"):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "LAYER" and macro is None and len(fields) == 2:
                layer = fields[1]
            elif fields[0] == "PITCH" and layer:
                pitches[layer] = float(fields[1])
            elif fields[0] == "MACRO":
                macro, pin = fields[1], None
            elif fields[0] == "SIZE" and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
            elif fields[0] == "DIRECTION" and pin and fields[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
    return sizes, pitches, outputs


def read_def(path):
    units = 1000.0
    cells = {}
    nets = {}
    section = None
    net = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
            continue
        if line.startswith("COMPONENTS"):
            section = "components"
            continue
        if line.startswith("NETS"):
            section = "nets"
            continue
        if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            section = None
            continue
        if section == "components":
            match = re.search(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                cells[unescape(match.group(1))] = (match.group(2), int(match.group(3)) / units,
                                                   int(match.group(4)) / units, match.group(5))
        elif section == "nets":
            stripped = line.strip()
            if stripped.startswith("- "):
                net = {"pins": [], "wires": [], "routed": False, "use": "SIGNAL"}
                nets[unescape(stripped.split()[1])] = net
                stripped = stripped.split(None, 2)[2] if len(stripped.split()) > 2 else ""
            if net is None:
                continue
            use = re.search(r"\+ USE (\w+)", stripped)
            if use:
                net["use"] = use.group(1)
            route = re.match(r"(?:\+ ROUTED|NEW) (\w+) (.*)", stripped)
            if route:
                net["routed"] = True
                points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", route.group(2).split("RECT")[0])
                if len(points) == 2 and "VIA" not in route.group(2).split()[-1]:
                    (x0, y0), (x1, y1) = points
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    net["wires"].append((route.group(1), int(x0) / units, int(y0) / units,
                                         int(x1) / units, int(y1) / units))
            elif not net["routed"]:
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", stripped):
                    net["pins"].append((unescape(inst), unescape(pin)))
            if stripped.endswith(";"):
                net = None
    return cells, nets


def overlap(low, high, box_low, box_high):
    return max(0.0, min(high, box_high) - max(low, box_low))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+")
    parser.add_argument("--shapes", help="shapes file of the unit picture, for the cells that it gives the array")
    args = parser.parse_args()
    sizes, pitches, outputs = read_lef(args.lef_files)
    cells, nets = read_def(args.def_file)

    # MACRO COLUMNS
    windows = {name: cell for name, cell in cells.items() if cell[0] == window_macro}
    blocks = {name: cell for name, cell in cells.items() if cell[0] == block_macro}
    if len(windows) != 8 or len(blocks) != 2:
        sys.exit(f"array_regions: expected 8 {window_macro} and 2 {block_macro}")
    width, height = sizes[window_macro]
    lefts = sorted({cell[1] for cell in windows.values()})
    west_x0, east_x0 = lefts[0], lefts[-1]
    west_x1 = west_x0 + width
    bottom = min(cell[2] for cell in windows.values())
    top = max(cell[2] for cell in windows.values()) + height
    macro_boxes = [(cell[1], cell[2], cell[1] + sizes[cell[0]][0], cell[2] + sizes[cell[0]][1])
                   for cell in list(windows.values()) + list(blocks.values())]
    print(f"west column x {west_x0:.3f} to {west_x1:.3f}, east column from x {east_x0:.3f}, "
          f"columns y {bottom:.3f} to {top:.3f}")
    for name, cell in sorted(blocks.items()):
        print(f"block buffer {name} x {cell[1]:.3f}, y {cell[2]:.3f}")

    # A cell counts where its centre lies. The west strip is all of the rows
    # west of the west column and north of the columns' foot, so it takes in
    # the rows north and south of the block buffers as well as those west of them.
    def region(x, y):
        for x0, y0, x1, y1 in macro_boxes:
            if x0 <= x < x1 and y0 <= y < y1:
                return "over a macro"
        if y < bottom:
            return "south strip"
        if x < west_x0:
            return "west strip"
        return "channel"

    def centre(name):
        master, x, y, orient = cells[name]
        w, h = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        return x + w / 2, y + h / 2

    # ARRAY BY REGION
    counts = collections.defaultdict(collections.Counter)
    rows = collections.defaultdict(collections.Counter)
    for name, (master, _, _, _) in cells.items():
        if not name.startswith("u_array."):
            continue
        if sequential_pattern.match(master):
            kind = "flip-flops"
        elif gate_pattern.match(master):
            kind = "clock gates"
        else:
            kind = "other named cells"
        place = region(*centre(name))
        counts[kind][place] += 1
        row = re.match(r"u_array\.g_row\[(\d+)\]", name)
        if kind == "flip-flops" and row:
            rows[int(row.group(1))][place] += 1
    if args.shapes:
        for line in open(args.shapes):
            fields = line.split()
            if fields and fields[0] == "cell" and fields[1] == "u_array":
                x0, y0, x1, y1 = (float(value) for value in fields[2:6])
                counts["cells (unit picture)"][region((x0 + x1) / 2, (y0 + y1) / 2)] += 1
    print("array by region: " + ", ".join(regions))
    for kind, found in counts.items():
        total = sum(found.values())
        shares = ", ".join(f"{found[place]} ({100.0 * found[place] / total:.1f}%)" for place in regions)
        print(f"  {kind}: {total}: {shares}")

    print("array rows, flip-flops in the west strip: " +
          ", ".join(f"{row} {100.0 * rows[row]['west strip'] / sum(rows[row].values()):.0f}%" for row in sorted(rows)))

    # WINDOW ROW NETS
    # Window rows leave the macros' rd_out pins, pass the read register
    # (u_window.rd_data) and the row bus register (u_array.win_bus_q), and
    # each stage may be buffered on its way.
    driver_of = {}
    inputs_of = collections.defaultdict(list)
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            if inst in cells and pin in outputs.get(cells[inst][0], ()):
                driver_of[name] = (inst, pin)
            elif inst in cells:
                inputs_of[inst].append(name)
    net_of_output = collections.defaultdict(list)
    for name, (inst, _) in driver_of.items():
        net_of_output[inst].append(name)
    stages = {
        "macro outputs": lambda inst, pin: cells[inst][0] == window_macro and pin.startswith("rd_out"),
        "read register": lambda inst, pin: inst.startswith("u_window.rd_data"),
        "row bus register": lambda inst, pin: inst.startswith("u_array.win_bus_q"),
    }
    print("window row nets, with their buffers, by the region of their driver:")
    for stage, test in stages.items():
        tree = [name for name, (inst, pin) in driver_of.items() if test(inst, pin)]
        for name in tree:
            for inst, _ in nets[name]["pins"]:
                if inst != driver_of[name][0] and inst in cells and repeater_pattern.match(cells[inst][0]):
                    tree.extend(net_of_output[inst])
        drivers = collections.Counter(region(*centre(driver_of[name][0])) for name in tree)
        print(f"  {stage}: {len(tree)} nets, " + ", ".join(f"{place} {count}" for place, count in drivers.most_common()))

    # NETS ACROSS THE WEST COLUMN
    # Signal nets with pins both in the channel and in the west strip, by the
    # cell behind their buffers and inverters
    def source(name):
        inst = driver_of[name][0]
        for _ in range(32):
            if not repeater_pattern.match(cells[inst][0]) or not inputs_of[inst]:
                break
            upstream = inputs_of[inst][0]
            if upstream not in driver_of:
                break
            inst = driver_of[upstream][0]
        if re.match(r"u_array\.win_bus_q", inst):
            return "row bus register"
        if re.match(r"u_array\.g_row\[\d+\]\.u_row\.g_(single|double)\.win_", inst):
            return "row window registers"
        if inst.startswith("u_array."):
            return "other array registers"
        if inst.startswith("u_"):
            return "registers outside the array"
        return "logic"

    def over_column(name):
        over = collections.Counter()
        below = 0.0
        for layer, x0, y0, x1, y1 in nets[name]["wires"]:
            low_x, high_x = sorted((x0, x1))
            low_y, high_y = sorted((y0, y1))
            if low_y == high_y and bottom <= low_y < top:
                over[layer] += overlap(low_x, high_x, west_x0, west_x1)
            elif low_y == high_y:
                below += overlap(low_x, high_x, west_x0, west_x1)
            elif west_x0 < low_x < west_x1:
                over[layer] += overlap(low_y, high_y, bottom, top)
        return over, below

    classes = collections.defaultdict(list)
    for name, net in nets.items():
        if name not in driver_of or not net["wires"] or net["use"] != "SIGNAL":
            continue
        places = {region(*centre(inst)) for inst, _ in net["pins"] if inst in cells}
        if {"channel", "west strip"} <= places:
            classes[source(name)].append(name)
    classes["every signal net"] = [name for name, net in nets.items() if net["use"] == "SIGNAL"]
    print("signal nets with pins in both the channel and the west strip, by source:")
    for kind, crossing in sorted(classes.items(), key=lambda item: len(item[1])):
        over = collections.Counter()
        below = 0.0
        for name in crossing:
            found, under = over_column(name)
            over.update(found)
            below += under
        print(f"  {kind}: {len(crossing)} nets, wire over the west column (um): " +
              ", ".join(f"{layer} {over[layer]:.0f}" for layer in sorted(over) if over[layer] >= 0.5) +
              f"; across its width below its foot: {below:.0f}")
    area = (west_x1 - west_x0) * (top - bottom)
    print("track length over the west column (um): " +
          ", ".join(f"{layer} {area / pitches[layer]:.0f}" for layer in ("M5", "M6", "M7") if layer in pitches))

if __name__ == "__main__":
    main()

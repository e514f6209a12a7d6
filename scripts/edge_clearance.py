#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = Path(path).read_text(errors="ignore")
        for match in re.finditer(r"(?m)^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+")
    args = parser.parse_args()
    sizes = macro_sizes(args.lef_files)

    # DEF
    units = None
    die = None
    section = None
    cell_x = cell_y = 0.0
    wire_x = {}
    wire_y = {}
    for line in open(args.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (max(numbers[0::2]) / units, max(numbers[1::2]) / units)
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END "):
            section = None
        elif section == "components":
            match = re.search(r"- \S+ (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                if match.group(1) not in sizes:
                    sys.exit(f"edges: no size for {match.group(1)}")
                width, height = sizes[match.group(1)]
                if match.group(4) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                cell_x = max(cell_x, int(match.group(2)) / units + width)
                cell_y = max(cell_y, int(match.group(3)) / units + height)
        elif section == "nets":
            match = re.search(r"(?:ROUTED|NEW) (\w+) (.*)", line)
            if match:
                layer = match.group(1)
                for x, y in re.findall(r"\( (\S+) (\S+)", match.group(2)):
                    if x != "*":
                        wire_x[layer] = max(wire_x.get(layer, 0.0), int(x) / units)
                    if y != "*":
                        wire_y[layer] = max(wire_y.get(layer, 0.0), int(y) / units)
    if units is None or die is None or not wire_x:
        sys.exit(f"edges: no units, die area or routed nets in {args.def_file}")

    # REPORT
    # Wires are measured at their centre lines.
    print(f"edges: die {die[0]:.3f} x {die[1]:.3f} um")
    print(f"edges: cells {die[1] - cell_y:.3f} um from north, {die[0] - cell_x:.3f} um from east")
    for layer in sorted(wire_x):
        print(f"edges: {layer} wires {die[1] - wire_y[layer]:.3f} um from north, {die[0] - wire_x[layer]:.3f} um from east")


if __name__ == "__main__":
    main()

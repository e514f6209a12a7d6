#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def read_lef(paths):
    """Macro name to (class, width, height) in um, and site name to (width, height)."""
    macros, sites = {}, {}
    for path in paths:
        if not path.is_file():
            raise Unreadable(f"{path} not found")
        kind = name = None
        definitions = False
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                definitions = words[0] == "PROPERTYDEFINITIONS"
            elif definitions:
                continue
            elif words[0] in ("MACRO", "SITE") and len(words) >= 2:
                kind, name = words[0], words[1]
                if kind == "MACRO":
                    macros[name] = [None, None, None]
            elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                kind = name = None
            elif kind == "MACRO" and words[0] == "CLASS":
                macros[name][0] = " ".join(words[1:]).rstrip(" ;")
            elif kind and words[0] == "SIZE" and len(words) >= 4:
                width, height = float(words[1]), float(words[3])
                if kind == "MACRO":
                    macros[name][1:] = [width, height]
                else:
                    sites[name] = (width, height)
    missing = [name for name, (kind, width, _) in macros.items() if kind is None or width is None]
    if missing:
        raise Unreadable(f"no class or size in the LEF for {', '.join(missing[:5])}")
    return {name: tuple(value) for name, value in macros.items()}, sites


def statements(text, section):
    start = re.search(rf"^{section}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^END\s+{section}\b", text, re.M)
    if not start or not end:
        raise Unreadable(f"no {section} section")
    return [part.strip() for part in text[start.end():end.start()].split(";") if part.strip()]


def main():
    parser = argparse.ArgumentParser(description="Cell, tap and macro area over the core area of a placed DEF.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--lef", required=True, type=Path, nargs="+")
    parser.add_argument("--range", type=float, nargs=2, default=[55.0, 80.0], metavar=("LOW", "HIGH"),
                        help="utilization bounds, percent")
    args = parser.parse_args()

    try:
        if not args.def_file.is_file():
            raise Unreadable(f"{args.def_file} not found")
        macros, sites = read_lef(args.lef)
        text = args.def_file.read_text()
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise Unreadable("no UNITS DISTANCE MICRONS")
        dbu = float(units.group(1))

        # CORE
        # The rows span the core, so their bounding box is taken as its outline.
        boxes = []
        for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                               r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
            site, x, y, columns, lines = row.group(1), int(row.group(2)), int(row.group(3)), int(row.group(4)), int(row.group(5))
            if site not in sites:
                raise Unreadable(f"site {site} is not in the LEF")
            width, height = (round(size * dbu) for size in sites[site])
            step_x = int(row.group(6) or width)
            step_y = int(row.group(7) or height)
            boxes.append((x, y, x + (columns - 1) * step_x + width, y + (lines - 1) * step_y + height))
        if not boxes:
            raise Unreadable("no ROW")
        core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))
        core_width, core_height = (core[2] - core[0]) / dbu, (core[3] - core[1]) / dbu
        core_area = core_width * core_height

        # AREAS
        areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
        counts = dict.fromkeys(areas, 0)
        for statement in statements(text, "COMPONENTS"):
            words = statement.split()
            if words[0] != "-" or len(words) < 3:
                raise Unreadable(f"component not read: {statement[:80]}")
            master = words[2]
            if master not in macros:
                raise Unreadable(f"{master} is not in the LEF")
            if not re.search(r"\+\s*(PLACED|FIXED|COVER)\b", statement):
                raise Unreadable(f"{words[1]} is not placed")
            kind, width, height = macros[master]
            if kind == "BLOCK":
                group = "macros"
            elif kind in ("CORE WELLTAP", "ENDCAP", "ENDCAP PRE", "ENDCAP POST"):
                group = "taps"
            elif kind == "CORE SPACER":
                group = "fill"
            elif kind.startswith("CORE"):
                group = "cells"
            else:
                raise Unreadable(f"{master} has class {kind}")
            areas[group] += width * height
            counts[group] += 1
    except Unreadable as error:
        print(f"FAIL utilization: {args.def_file}: {error}")
        return 1

    used = areas["cells"] + areas["taps"] + areas["macros"]
    utilization = 100.0 * used / core_area
    low, high = args.range
    verdict = "PASS" if low <= utilization <= high else "FAIL"
    print(f"{verdict} utilization: {utilization:.1f}% of the core {core_width:.3f} x {core_height:.3f} um "
          f"(range {low:.0f} to {high:.0f}%)")
    for group, label in (("cells", "cells"), ("taps", "taps"), ("macros", "macros"), ("fill", "fill and decap, left out")):
        print(f"  {label}: {counts[group]}, {areas[group]:.1f} um2")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

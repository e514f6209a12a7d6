#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLAVOURS = ("L", "R", "SL")


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a flat netlist by threshold flavour.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--macros", nargs="*", default=["fakeram7_64x256", "fakeregfile_64x64"])
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share, percent")
    args = parser.parse_args()

    if not args.netlist.is_file():
        print(f"FAIL vt_mix: {args.netlist} not found")
        return 1

    modules = 0
    flavours = Counter()
    macros = Counter()
    unknown = Counter()
    for line in args.netlist.read_text().splitlines():
        if re.match(r"^\s*module\s", line):
            modules += 1
            continue
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        master = match.group(1)
        flavour = FLAVOUR.search(master)
        if flavour:
            flavours[flavour.group(1)] += 1
        elif master in args.macros:
            macros[master] += 1
        else:
            unknown[master] += 1

    if modules != 1:
        print(f"FAIL vt_mix: {args.netlist} holds {modules} modules, a flat netlist has one")
        return 1
    if unknown:
        names = ", ".join(f"{name} ({count})" for name, count in unknown.most_common(5))
        print(f"FAIL vt_mix: cells of no known flavour: {names}")
        return 1
    total = sum(flavours.values())
    if total == 0:
        print(f"FAIL vt_mix: no standard cell in {args.netlist}")
        return 1

    counts = ", ".join(f"{name} {flavours[name]} ({100.0 * flavours[name] / total:.1f}%)" for name in FLAVOURS)
    share = 100.0 * flavours["SL"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} vt_mix: SLVT {share:.1f}% of {total} cells (limit {args.limit:.0f}%); {counts}; "
          f"macros {sum(macros.values())} apart")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys
from collections import OrderedDict
from pathlib import Path


def read_chains(path):
    """Chain index to (clock, flip-flop names from scan_in to scan_out), from the stitch report."""
    if not path.is_file():
        sys.exit(f"scan_chains: {path} not found")
    chains = OrderedDict()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            sys.exit(f"scan_chains: {path}:{number} is not 'chain clock instance': {line}")
        index, clock, name = int(fields[0]), fields[1], fields[2].replace("\\", "")
        chain_clock, flops = chains.setdefault(index, (clock, []))
        if chain_clock != clock:
            sys.exit(f"scan_chains: chain {index} has flip-flops on {chain_clock} and {clock}")
        flops.append(name)
    if not chains:
        sys.exit(f"scan_chains: {path} lists no chain")
    return chains


def lengths(args):
    chains = read_chains(args.report)
    if sorted(chains) != list(range(len(chains))):
        sys.exit(f"scan_chains: chains {sorted(chains)} are not numbered from 0")
    lines = [f"+length{index}={len(flops)}" for index, (_, flops) in sorted(chains.items())]
    args.out.write_text("\n".join(lines) + "\n")
    for index, (clock, flops) in sorted(chains.items()):
        print(f"chain {index}: {clock}, {len(flops)} flip-flops in the stitch report")


def cut(args):
    chains = read_chains(args.report)
    if args.chain not in chains:
        sys.exit(f"scan_chains: no chain {args.chain} in {args.report}")
    flops = chains[args.chain][1]
    victim = flops[len(flops) // 2]

    # An escaped identifier ends at white space, so the name is matched up to it
    start = re.compile(r"^\s*\w+\s+\\?" + re.escape(victim) + r"\s*\(")
    text = args.netlist.read_text().splitlines(keepends=True)
    for number, line in enumerate(text):
        if start.match(line):
            break
    else:
        sys.exit(f"scan_chains: {victim} not found in {args.netlist}")

    changed = False
    for position in range(number, len(text)):
        text[position], count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[position])
        if count:
            changed = True
            break
        if ");" in text[position]:
            break
    if not changed:
        sys.exit(f"scan_chains: {victim} has no SI connection in {args.netlist}")
    args.out.write_text("".join(text))
    print(f"chain {args.chain}: SI of {victim} (flip-flop {len(flops) // 2 + 1} of {len(flops)}) tied low in {args.out}")


def main():
    parser = argparse.ArgumentParser(description="Chain lengths from the stitch report, and a netlist with one chain cut.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("lengths", help="write the chain lengths as plusargs")
    command.add_argument("report", type=Path)
    command.add_argument("--out", required=True, type=Path)
    command.set_defaults(run=lengths)

    command = commands.add_parser("cut", help="copy a netlist with the scan input of one flip-flop tied low")
    command.add_argument("report", type=Path)
    command.add_argument("netlist", type=Path)
    command.add_argument("--chain", type=int, default=5)
    command.add_argument("--out", required=True, type=Path)
    command.set_defaults(run=cut)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()

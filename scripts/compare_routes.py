import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)(.*?);\s*$", re.S | re.M)


def read_nets(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        print(f"FAIL routes: {error}")
        sys.exit(1)
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        print(f"FAIL routes: {path} has no NETS section")
        sys.exit(1)
    declared = int(text[start:].split()[1])
    entries = {match.group(1): match.group(2) for match in ENTRY.finditer(text, start, end)}
    if len(entries) != declared:
        print(f"FAIL routes: {path} declares {declared} nets and holds {len(entries)}")
        sys.exit(1)
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF whose wires must stay")
    parser.add_argument("--final", required=True)
    parser.add_argument("--changed", help="file of the nets that the change may reroute or add")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = read_nets(args.start)
    final = read_nets(args.final)
    allowed = set()
    if args.changed:
        with open(args.changed) as stream:
            allowed = {line.strip() for line in stream if line.strip()}
    moved = sorted(name for name in start if name in final and final[name] != start[name])
    added = sorted(name for name in final if name not in start)
    removed = sorted(name for name in start if name not in final)
    unlisted = [name for name in moved + added + removed if name not in allowed]
    with open(args.report, "w") as stream:
        stream.write(f"nets: {len(start)} at the start, {len(final)} at the end\n")
        stream.write(f"rerouted: {len(moved)}, added: {len(added)}, removed: {len(removed)}\n")
        for kind, names in (("rerouted", moved), ("added", added), ("removed", removed)):
            for name in names:
                stream.write(f"{kind} {name}{'' if name in allowed else ' (not listed)'}\n")
    print(f"routes: {len(moved)} rerouted, {len(added)} added, {len(removed)} removed, "
          f"{len(unlisted)} not listed, report in {args.report}")
    if unlisted:
        print(f"FAIL routes: {len(unlisted)} nets changed that the change does not list, first {unlisted[0]}")
        sys.exit(1)
    print("PASS routes")


if __name__ == "__main__":
    main()

import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)(.*?);\s*$", re.S | re.M)


def fail(message):
    print(f"splice: {message}", file=sys.stderr)
    sys.exit(1)


# NETS SECTION
# Each entry of the section, by name, with its text and its place in the file.
def read_nets(path):
    with open(path) as stream:
        text = stream.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no NETS section")
    start = text.index("\n", start + 1) + 1
    entries = {}
    for match in ENTRY.finditer(text, start, end):
        entries[match.group(1)] = (match.start(), match.end(), match.group(0))
    return text, entries


def connections(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF whose other nets are kept")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--nets", required=True, help="file of the nets to take from the scratch session")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as stream:
        names = [line.strip() for line in stream if line.strip()]
    if not names:
        fail(f"{args.nets} names no net")
    text, base = read_nets(args.base)
    _, routed = read_nets(args.routed)

    pieces = []
    last = 0
    for name in sorted(names, key=lambda name: base[name][0] if name in base else -1):
        if name not in base:
            fail(f"{name} is not in {args.base}")
        if name not in routed:
            fail(f"{name} is not in {args.routed}")
        begin, end, entry = base[name]
        new = routed[name][2]
        if connections(entry) != connections(new):
            fail(f"{name} joins other pins in {args.routed}")
        if "+ ROUTED" not in new:
            fail(f"{name} has no wiring in {args.routed}")
        pieces.append(text[last:begin])
        pieces.append(new)
        last = end
    pieces.append(text[last:])
    with open(args.out, "w") as stream:
        stream.write("".join(pieces))
    print(f"splice: {len(names)} nets from {args.routed} into {args.out}")


if __name__ == "__main__":
    main()

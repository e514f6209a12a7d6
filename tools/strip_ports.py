import argparse
import re
import sys


def strip(text, top, ports):
    header = re.compile(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\);", re.S)
    found = header.search(text)
    if not found:
        sys.exit(f"strip_ports: no module {top}")
    names = [name.strip() for name in found.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"strip_ports: {top} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    start, end = found.span(1)
    text = text[:start] + kept + text[end:]

    body_end = text.find("endmodule", end)
    body = text[end:body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration of {port}")
    return text[:end] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with outputs of its top turned into plain wires.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.copy, "w") as target:
        target.write(strip(text, args.top, args.port))


if __name__ == "__main__":
    main()

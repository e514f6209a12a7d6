#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);")


def read_modules(path):
    text = path.read_text()
    modules = {}
    for match in MODULE.finditer(text):
        name = match.group(1)
        ports = [port.strip() for port in match.group(2).split(",") if port.strip()]
        directions = {}
        for line in text[match.end():].splitlines():
            if not line.strip() or line.strip().startswith("//"):
                continue
            declaration = DECLARATION.match(line)
            if not declaration:
                break
            for port in declaration.group(2).split(","):
                directions[port.strip()] = declaration.group(1)
        missing = [port for port in ports if port not in directions]
        if missing:
            sys.exit(f"cell_models: {path.name}: {name} declares no direction for {', '.join(missing)}")
        modules[name] = [(port, directions[port]) for port in ports]
    return modules


def wrapper(name, model, ports):
    lines = [f"module {name} ({', '.join(port for port, _ in ports)});"]
    lines += [f"  {direction} {port};" for port, direction in ports]
    connections = ", ".join(f".{port}({port})" for port, _ in ports)
    lines.append(f"  {model} u_cell ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write modules of other threshold flavours around the kit's cell models.")
    parser.add_argument("--models", required=True, type=Path, nargs="+", help="the kit's Verilog cell models")
    parser.add_argument("--suffix", default="_ASAP7_75t_R", help="suffix of the modelled cells")
    parser.add_argument("--flavour", required=True, nargs="+", help="suffixes to write, such as _ASAP7_75t_L")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    modules = {}
    for path in args.models:
        if not path.is_file():
            sys.exit(f"cell_models: {path} not found")
        modules.update(read_modules(path))
    models = {name: ports for name, ports in modules.items() if name.endswith(args.suffix)}
    if not models:
        sys.exit(f"cell_models: no module ends in {args.suffix}")

    # Same time unit as the kit's models, so that no module inherits another's
    text = ["`timescale 1ns/10ps"]
    for flavour in args.flavour:
        for model, ports in sorted(models.items()):
            name = model[: -len(args.suffix)] + flavour
            text.append(wrapper(name, model, ports))
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n\n".join(text) + "\n")
    print(f"cell_models: {len(models)} cells in {len(args.flavour)} flavours, {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram|fakeregfile)")
TIE = re.compile(r"^TIE(HI|LO)")
FUNCTION = re.compile(r"^([A-Z0-9]+?)x[0-9p]+f?_ASAP7_75t_[A-Z]+$")


# NETLIST
def read_directions(lef_files):
    """Output pins of every macro in the LEF files."""
    outputs = defaultdict(set)
    for path in lef_files:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
    return outputs


def read_netlist(path):
    """Ports, and instances as name -> (master, {pin: net}), from a flat gate netlist."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, flags=re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    instances = {}
    token = r"(\\\S+|[A-Za-z_][\w$]*)"
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+" + token + r"\s*\((.*?)\);", flags=re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            value = value.strip()
            if value.startswith("{"):
                nets = [net.strip().lstrip("\\") for net in value.strip("{} ").split(",")]
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
            elif value:
                pins[pin] = value.lstrip("\\")
        instances[name.lstrip("\\")] = (master, pins)
    if re.search(r"^\s*assign\b", text, flags=re.M):
        sys.exit(f"eco_cone: {path} has assign statements, which this reader does not follow")
    return ports, instances


def register_name(name):
    """A register's name without the cell type that synthesis appends."""
    return name.split("$_", 1)[0]


def read_functions(liberty_files):
    """Boolean function of each output pin, as a Python expression over input pins."""
    functions = defaultdict(dict)
    for path in liberty_files:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = pin = None
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    return functions


class Design:
    def __init__(self, path, outputs):
        self.ports, self.instances = read_netlist(path)
        self.outputs = outputs
        self.driver = {}
        for name, kind in self.ports.items():
            if kind == "input":
                self.driver[name] = ("port", name)
        for name, (master, pins) in self.instances.items():
            if master not in outputs:
                sys.exit(f"eco_cone: no LEF gives the pins of {master} ({name})")
            for pin, net in pins.items():
                if pin in outputs[master]:
                    if net in self.driver:
                        sys.exit(f"eco_cone: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.registers = {register_name(name): name for name, (master, _) in self.instances.items()
                          if SEQUENTIAL.match(master)}
        self.values = {}

    # STRUCTURE
    # Nets with equal structure over registers and ports carry equal
    # functions. Buffers are transparent, sizes and flavours are ignored.
    def signature(self, net):
        if not hasattr(self, "signature_of"):
            self.signature_of = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature_of:
                stack.pop()
                continue
            owner, pin = self.driver[current]
            if owner == "port":
                self.signature_of[current] = ("port", pin)
                stack.pop()
                continue
            master, pins = self.instances[owner]
            if SEQUENTIAL.match(master):
                self.signature_of[current] = ("register", register_name(owner), pin)
                stack.pop()
                continue
            inputs = sorted((name, value) for name, value in pins.items() if name not in self.outputs[master])
            missing = [value for _, value in inputs if value not in self.signature_of]
            if missing:
                stack.extend(missing)
                continue
            function = FUNCTION.match(master)
            kind = function.group(1) if function else master
            if kind == "BUF":
                self.signature_of[current] = self.signature_of[inputs[0][1]]
            else:
                self.signature_of[current] = hash((kind, pin) + tuple((name, self.signature_of[value])
                                                                      for name, value in inputs))
            stack.pop()
        return self.signature_of[net]

    # SIMULATION
    # Registers and ports take the same random words in both netlists, so a
    # register whose next state the patch changes shows a different word.
    def value(self, net, leaf, functions, mask):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                sys.exit(f"eco_cone: net {current} has no driver")
            owner, pin = self.driver[current]
            if owner == "port":
                self.values[current] = leaf(("port", pin))
                stack.pop()
                continue
            master, pins = self.instances[owner]
            if SEQUENTIAL.match(master):
                self.values[current] = leaf(("register", register_name(owner), pin))
                stack.pop()
                continue
            if TIE.match(master):
                self.values[current] = mask if master.startswith("TIEHI") else 0
                stack.pop()
                continue
            missing = [value for name, value in pins.items()
                       if name not in self.outputs[master] and value not in self.values]
            if missing:
                stack.extend(missing)
                continue
            if pin not in functions.get(master, {}):
                sys.exit(f"eco_cone: no function for {master}/{pin}")
            inputs = {name: self.values[value] for name, value in pins.items() if name not in self.outputs[master]}
            self.values[current] = eval(functions[master][pin], {}, {"v": inputs}) & mask
            stack.pop()
        return self.values[net]


# CONE
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="netlist that the frozen layout was built from")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--registers", nargs="+", required=True, help="registers whose next state the patch changes")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--out", required=True, help="Tcl file for the ECO script")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    functions = read_functions(args.liberty)
    frozen = Design(args.frozen, outputs)
    patched = Design(args.patched, outputs)
    if set(frozen.ports) != set(patched.ports):
        sys.exit("eco_cone: the patched netlist has other ports")
    removed = sorted(set(frozen.registers) - set(patched.registers))
    if removed:
        sys.exit(f"eco_cone: the patch removes registers, which this ECO does not handle: {removed[:5]}")

    # REGISTERS
    added = sorted(base for base in patched.registers if base not in frozen.registers)
    listed = []
    for base in args.registers:
        if base not in frozen.registers or base not in patched.registers:
            sys.exit(f"eco_cone: register {base} is not in both netlists")
        listed.append(base)

    # CHECK BY SIMULATION
    random.seed(1)
    mask = (1 << args.patterns) - 1
    leaves = {}

    def leaf(key):
        if key not in leaves:
            leaves[key] = random.getrandbits(args.patterns)
        return leaves[key]

    unlisted = []
    for base in sorted(set(frozen.registers) & set(patched.registers)):
        old_master, old_pins = frozen.instances[frozen.registers[base]]
        new_master, new_pins = patched.instances[patched.registers[base]]
        for pin, net in new_pins.items():
            if pin in outputs[new_master] or pin == "CLK" or pin not in old_pins:
                continue
            if frozen.value(old_pins[pin], leaf, functions, mask) != patched.value(net, leaf, functions, mask):
                if base not in listed:
                    unlisted.append(f"{base}/{pin}")
    if unlisted:
        sys.exit("eco_cone: the patch changes registers that are not listed: " + " ".join(unlisted[:10]))
    for name, kind in patched.ports.items():
        if kind == "output" and name in patched.driver:
            owner = patched.driver[name][0]
            if owner != "port" and not SEQUENTIAL.match(patched.instances[owner][0]) and \
                    frozen.value(name, leaf, functions, mask) != patched.value(name, leaf, functions, mask):
                sys.exit(f"eco_cone: output {name} changes outside a register, which this ECO does not handle")

    # CONE
    # The cone of each listed or added register is copied from the patched
    # netlist, down to registers, ports and nets that the frozen netlist
    # already builds the same way. Such a net is given with every frozen net
    # of that structure, since layout may have removed some of them.
    existing = defaultdict(list)
    for net in frozen.driver:
        existing[frozen.signature(net)].append(net)
    copied = {}
    references = {}

    def reference(net):
        if net in references:
            return references[net]
        owner, pin = patched.driver[net]
        if owner == "port":
            references[net] = ("port", net)
            return references[net]
        master, pins = patched.instances[owner]
        if SEQUENTIAL.match(master):
            base = register_name(owner)
            if base in frozen.registers:
                references[net] = ("pin", frozen.registers[base], pin)
            else:
                references[net] = ("new", net)
            return references[net]
        signature = patched.signature(net)
        if signature in existing:
            references[net] = ("net",) + tuple(existing[signature][:8])
            return references[net]
        references[net] = ("new", net)
        copied[owner] = master
        for name, value in pins.items():
            if name not in outputs[master]:
                reference(value)
        return references[net]

    targets = [(patched.registers[base], True) for base in added] + \
              [(patched.registers[base], False) for base in listed]
    for name, is_new in targets:
        master, pins = patched.instances[name]
        for pin, net in pins.items():
            if pin in outputs[master]:
                if is_new:
                    references[net] = ("new", net)
            elif pin == "CLK" and patched.driver[net][0] == "port":
                references[net] = ("clock", net)
            elif is_new or pin != "CLK":
                reference(net)

    # TCL
    def braced(value):
        return "{" + " ".join("{" + part + "}" for part in value) + "}"

    lines = ["# Generated by scripts/eco_cone.py from the frozen and the patched netlists.", ""]
    lines.append("set eco_new_registers {")
    lines += [f"  {{{{{patched.registers[base]}}} {patched.instances[patched.registers[base]][0]}}}" for base in added]
    lines.append("}")
    lines.append("set eco_new_cells {")
    lines += [f"  {{{{{name}}} {master}}}" for name, master in sorted(copied.items())]
    lines.append("}")
    lines.append("set eco_connections {")
    for name in [patched.registers[base] for base in added] + sorted(copied):
        master, pins = patched.instances[name]
        for pin, net in sorted(pins.items()):
            lines.append(f"  {{{{{name}}} {pin} {braced(references[net])}}}")
    lines.append("}")
    lines.append("set eco_rewired {")
    for base in listed:
        master, pins = patched.instances[patched.registers[base]]
        for pin, net in sorted(pins.items()):
            if pin not in outputs[master] and pin != "CLK":
                lines.append(f"  {{{{{frozen.registers[base]}}} {pin} {braced(references[net])}}}")
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    kinds = Counter(FUNCTION.match(master).group(1) if FUNCTION.match(master) else master
                    for master in copied.values())
    ports = sorted(set(value[1] for value in references.values() if value[0] == "port"))
    summary = [
        f"registers added: {len(added)}",
        f"registers with a new next state: {len(listed)}",
        f"cone gates copied: {len(copied)}",
        f"new nets: {sum(1 for value in references.values() if value[0] == 'new')}",
        f"registers read by the cone: {len(set(value[1] for value in references.values() if value[0] == 'pin'))}",
        f"frozen nets read by the cone: {sum(1 for value in references.values() if value[0] == 'net')}",
        f"ports read by the cone: {' '.join(ports)}",
        "cone gates by function: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())),
        f"simulation: {args.patterns} random patterns, no unlisted register changes",
    ]
    Path(args.summary).write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()

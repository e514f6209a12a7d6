import argparse
import gzip
import re
import sys

import numpy

WORDS = 64                           # 64-bit words of random patterns per net


def fail(message):
    print(f"eco nets: {message}", file=sys.stderr)
    sys.exit(1)


# LIBERTY
# Output functions of the combinational cells. Sequential cells, clock gates
# and macros have none, so their outputs are free in the patterns.
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            end = text.find("\n  cell", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                continue
            outputs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                block = body[pin.end():body.find("timing", pin.end()) if "timing" in body[pin.end():] else len(body)]
                direction = re.search(r"direction\s*:\s*(\w+)", block)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block)
                if direction and direction.group(1) == "output" and function:
                    outputs[pin.group(1)] = function.group(1)
            if outputs:
                functions[name] = outputs
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)
    expression = expression.replace("pins['1']", "ONES").replace("pins['0']", "ZEROS")
    expression = re.sub(r"\b1\b", "ONES", re.sub(r"\b0\b", "ZEROS", expression))
    return compile(expression, text, "eval")


# NETLIST
def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip()
        instances.append((master, name.lstrip("\\"), pins))
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        size = int(width[1:].split(":")[0]) + 1 if width else 0
        for name in names.split(","):
            ports[name.strip()] = (kind, size)
    return instances, ports


def simulate(netlist, liberty, address, seed):
    functions = read_functions(liberty)
    instances, ports = read_netlist(netlist)
    random = numpy.random.default_rng(seed)
    values = {}

    def free(net):
        if net not in values:
            values[net] = random.integers(0, 2**63, size=WORDS, dtype=numpy.uint64) * numpy.uint64(2) \
                + random.integers(0, 2, size=WORDS, dtype=numpy.uint64)
        return values[net]

    # Address patterns: each word of apb_paddr takes one of the favoured
    # word addresses in most patterns, so that decodes are exercised.
    favoured = [int(word, 0) for word in address]
    if favoured:
        choice = random.integers(0, len(favoured) + 1, size=WORDS * 64)
        words = numpy.where(choice < len(favoured), numpy.array(favoured + [0])[choice],
                            random.integers(0, 1024, size=WORDS * 64))
        for bit in range(12):
            if bit < 2:
                bits = random.integers(0, 2, size=WORDS * 64)
            else:
                bits = (words >> (bit - 2)) & 1
            packed = numpy.packbits(bits.astype(numpy.uint8).reshape(WORDS, 64), axis=1, bitorder="little")
            values[f"apb_paddr[{bit}]"] = packed.view(numpy.uint64).reshape(WORDS)
    for name, (kind, size) in ports.items():
        if kind == "input":
            for bit in range(size) if size else [None]:
                free(name if bit is None else f"{name}[{bit}]")

    # Evaluation in topological order: a gate runs once all its inputs are known.
    drivers = {}
    register_outputs = {}
    waiting = []
    for master, name, pins in instances:
        if master in functions:
            waiting.append((master, name, pins))
            for pin, net in pins.items():
                if pin in functions[master]:
                    drivers[net] = name
        else:
            for pin, net in pins.items():
                if pin in ("QN", "Q"):
                    free(net)
                    register_outputs[(name, pin)] = net
    ONES = numpy.full(WORDS, numpy.iinfo(numpy.uint64).max, dtype=numpy.uint64)
    ZEROS = numpy.zeros(WORDS, dtype=numpy.uint64)
    compiled = {(master, pin): compile_function(text) for master, outputs in functions.items()
                for pin, text in outputs.items()}
    pending = waiting
    while pending:
        later = []
        for master, name, pins in pending:
            inputs = {pin: net for pin, net in pins.items() if pin not in functions[master]}
            if any(net not in values for net in inputs.values()):
                later.append((master, name, pins))
                continue
            environment = {"pins": {pin: values[net] for pin, net in inputs.items()}, "ONES": ONES, "ZEROS": ZEROS}
            for pin in functions[master]:
                if pin in pins:
                    values[pins[pin]] = eval(compiled[(master, pin)], environment)
        if len(later) == len(pending):
            for master, name, pins in later:
                for pin, net in pins.items():
                    if pin not in functions[master] and net not in values and net not in drivers:
                        free(net)
            if all(any(net not in values for pin, net in pins.items() if pin not in functions[master])
                   for master, name, pins in later):
                fail(f"{len(later)} gates never get their inputs, first {later[0][1]}")
        pending = later

    return values, register_outputs, ONES, ZEROS


def evaluate(values, register_outputs, ones, zeros, targets_file):
    def port(name, bit=None):
        return values[name if bit is None else f"{name}[{bit}]"]

    def q(register):
        for (name, pin), net in register_outputs.items():
            if name == register or name.startswith(register + "$"):
                return ~values[net] if pin == "QN" else values[net]
        fail(f"no register {register}")

    scope = {"port": port, "q": q, "ONES": ones, "ZEROS": zeros, "numpy": numpy}
    with open(targets_file) as stream:
        exec(stream.read(), scope)
    return scope


def match(values, targets):
    lookup = {}
    for net, value in values.items():
        lookup.setdefault(value.tobytes(), []).append((net, "+"))
        lookup.setdefault((~value).tobytes(), []).append((net, "-"))
    found = {}
    for name, value in targets.items():
        ones = sum(bin(int(word)).count("1") for word in value)
        if ones in (0, WORDS * 64):
            fail(f"target {name} is constant in the patterns")
        found[name] = (ones, sorted(lookup.get(value.tobytes(), [])))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--targets", required=True, help="Python file that defines TARGETS from port() and q()")
    parser.add_argument("--address", nargs="+", default=[], help="word addresses that patterns favour")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    values, register_outputs, ones, zeros = simulate(args.netlist, args.liberty, args.address, args.seed)
    scope = evaluate(values, register_outputs, ones, zeros, args.targets)
    with open(args.out, "w") as stream:
        for name, (count, nets) in match(values, scope["TARGETS"]).items():
            stream.write(f"{name} ({count} of {WORDS * 64} patterns at 1): "
                         f"{' '.join(f'{sign}{net}' for net, sign in nets) or 'none'}\n")
    print(open(args.out).read(), end="")


if __name__ == "__main__":
    main()

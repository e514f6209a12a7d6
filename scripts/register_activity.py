#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CELL = re.compile(r"^\s+(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
BIT_INDEX = re.compile(r"(\[\d+\])+$")


class Unreadable(Exception):
    pass


class Register:
    def __init__(self, name, bits, clock):
        self.name = name
        self.bits = bits
        self.clock = clock
        self.ids = []
        self.dump_bits = 0
        self.edges = 0
        self.loads = 0
        self.last_load = 0
        self.longest_idle = 0
        self.idle_sum = 0
        self.idle_runs = 0

    @property
    def unit(self):
        return self.name.split(".")[0]

    def idle_run(self, length):
        if length > 0:
            self.longest_idle = max(self.longest_idle, length)
            self.idle_sum += length
            self.idle_runs += 1


# REGISTER LIST
def registers_from_netlist(path):
    """Flip-flop instances grouped into RTL words, each with the clock port at the root of its tree."""
    text = path.read_text()
    gated = {}
    flops = []
    for cell, name, body in CELL.findall(text):
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in PIN.findall(body)}
        name = name.lstrip("\\")
        if "GCLK" in pins and "CLK" in pins:
            gated[pins["GCLK"]] = pins["CLK"]
        elif "$_" in name and "DFF" in name:
            if "CLK" not in pins:
                raise Unreadable(f"{path}: flip-flop {name} has no CLK pin")
            flops.append((name, pins["CLK"]))
    if not flops:
        raise Unreadable(f"{path}: no flip-flop instances (names with a $_...DFF... suffix)")

    bits = defaultdict(int)
    clocks = defaultdict(set)
    for name, net in flops:
        word = BIT_INDEX.sub("", name.split("$_")[0])
        seen = set()
        while net in gated and net not in seen:
            seen.add(net)
            net = gated[net]
        bits[word] += 1
        clocks[word].add(net)
    registers = []
    for word in sorted(bits):
        if len(clocks[word]) != 1:
            raise Unreadable(f"{path}: bits of {word} are on several clocks: {', '.join(sorted(clocks[word]))}")
        registers.append(Register(word, bits[word], clocks[word].pop()))
    return registers


def registers_from_table(path):
    """Tab-separated register, bits and clock, with a header line naming those columns."""
    lines = [line.split("\t") for line in path.read_text().splitlines() if line.strip()]
    if not lines:
        raise Unreadable(f"{path}: empty register list")
    header = [column.strip() for column in lines[0]]
    try:
        columns = [header.index(key) for key in ("register", "bits", "clock")]
    except ValueError:
        raise Unreadable(f"{path}: the header must name the columns register, bits and clock")
    registers = []
    for number, fields in enumerate(lines[1:], 2):
        try:
            name, bits, clock = (fields[column].strip() for column in columns)
            registers.append(Register(name, int(bits), clock))
        except (IndexError, ValueError):
            raise Unreadable(f"{path}:{number}: cannot read register, bits and clock")
    if not registers:
        raise Unreadable(f"{path}: no registers listed")
    return registers


def read_registers(path):
    if not path.is_file():
        raise Unreadable(f"{path} not found")
    if path.suffix in (".v", ".sv"):
        return registers_from_netlist(path)
    return registers_from_table(path)


# DUMP HEADER
def read_header(stream, path):
    """Full names of the dump's variables to (identifier, width)."""
    scopes = []
    variables = {}
    tokens = []
    for raw in stream:
        line = raw.decode("ascii", "replace")
        tokens.extend(line.split())
        if "$end" not in tokens:
            continue
        if tokens[0] == "$scope" and len(tokens) >= 4:
            scopes.append(tokens[2])
        elif tokens[0] == "$upscope":
            if not scopes:
                raise Unreadable(f"{path}: $upscope without a scope")
            scopes.pop()
        elif tokens[0] == "$var" and len(tokens) >= 6:
            width, code, name = int(tokens[2]), tokens[3], tokens[4]
            full = ".".join(scopes + [name]).replace(".[", "[")
            variables[full] = (code, width)
        elif tokens[0] == "$enddefinitions":
            return variables
        tokens = []
    raise Unreadable(f"{path}: the header ends before $enddefinitions (empty or truncated dump)")


def attach(registers, variables, scope, path):
    """Give each register the dump identifiers of its elements, in name order."""
    prefix = scope + "." if scope else ""
    elements = {register.name: [] for register in registers}
    for full, (code, width) in variables.items():
        if not full.startswith(prefix):
            continue
        local = full[len(prefix):]
        cuts = [len(local)] + [match.start() for match in re.finditer(r"[\[.]", local)][::-1]
        for cut in cuts:
            if local[:cut] in elements:
                elements[local[:cut]].append((local, code, width))
                break

    missing = [register.name for register in registers if not elements[register.name]]
    if missing:
        shown = ", ".join(missing[:8]) + (f" and {len(missing) - 8} more" if len(missing) > 8 else "")
        raise Unreadable(f"{path}: {len(missing)} registers of the list are not in the dump under '{scope}': {shown}")
    for register in registers:
        for _, code, width in sorted(elements[register.name], key=lambda entry: natural_key(entry[0])):
            if code not in register.ids:
                register.ids.append(code)
                register.dump_bits += width


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# VALUE CHANGES
def scan(stream, path, registers, clock_codes, declared):
    """Count, at every rising edge of each clock, the registers whose word differs across that time step."""
    watched = defaultdict(list)
    for index, register in enumerate(registers):
        for code in register.ids:
            watched[code].append(index)
    for code in clock_codes.values():
        watched.setdefault(code, [])
    by_clock = defaultdict(list)
    for index, register in enumerate(registers):
        by_clock[register.clock].append(index)

    value = {}
    before = {}
    edges = {clock: 0 for clock in clock_codes}
    steps = 0
    started = False
    last_line = b""

    def close_step():
        rising = [clock for clock, code in clock_codes.items()
                  if before.get(code, value.get(code)) == b"0" and value.get(code) == b"1"]
        for clock in rising:
            edges[clock] += 1
        if rising:
            changed = set()
            for code, old in before.items():
                if old != value[code]:
                    changed.update(watched[code])
            for clock in rising:
                edge = edges[clock]
                for index in by_clock[clock]:
                    if index in changed:
                        register = registers[index]
                        register.loads += 1
                        register.idle_run(edge - register.last_load - 1)
                        register.last_load = edge
        before.clear()

    for line in stream:
        last_line = line
        head = line[:1]
        if head == b"#":
            if started:
                close_step()
            else:
                before.clear()
            started = True
            steps += 1
            continue
        if head in (b"0", b"1", b"x", b"z", b"X", b"Z"):
            code, new = line[1:].strip(), head.lower()
        elif head in (b"b", b"B", b"r", b"R"):
            parts = line.split()
            if len(parts) != 2:
                shown = line.decode(errors="replace").strip()[:40]
                raise Unreadable(f"{path}: cannot read the value change '{shown}...' (truncated dump?)")
            new, code = parts[0][1:].lower(), parts[1]
        else:
            continue
        if code not in watched:
            if code not in declared:
                shown = line.decode(errors="replace").strip()[:40]
                raise Unreadable(f"{path}: the value change '{shown}' names no declared variable (corrupt dump?)")
            continue
        if code not in before:
            before[code] = value.get(code)
        value[code] = new

    if not last_line.endswith(b"\n"):
        raise Unreadable(f"{path}: the last line is cut short (truncated dump)")
    if steps == 0:
        raise Unreadable(f"{path}: no time steps after the header (empty dump)")
    close_step()

    unread = [register.name for register in registers if any(code not in value for code in register.ids)]
    if unread:
        raise Unreadable(f"{path}: no value was dumped for {len(unread)} registers, such as {unread[0]}")
    for clock, count in edges.items():
        if count == 0 and by_clock[clock]:
            raise Unreadable(f"{path}: no rising edge of {clock} in the dump")
    for register in registers:
        register.edges = edges[register.clock]
        register.idle_run(register.edges - register.last_load)
    return edges


# REPORTS
def write_table(path, registers):
    with open(path, "w") as out:
        out.write("unit\tregister\tbits\tclock\tedges\tnew_values\tnew_value_fraction\tlongest_idle_run\tmean_idle_run\n")
        for register in sorted(registers, key=lambda r: (r.unit, natural_key(r.name))):
            local = register.name[len(register.unit) + 1:] or register.name
            mean = register.idle_sum / register.idle_runs if register.idle_runs else 0.0
            out.write(f"{register.unit}\t{local}\t{register.bits}\t{register.clock}\t{register.edges}\t{register.loads}\t"
                      f"{register.loads / register.edges:.4f}\t{register.longest_idle}\t{mean:.1f}\n")


def write_summary(path, registers, edges, dump):
    units = defaultdict(lambda: [0, 0, 0, 0])
    for register in registers:
        entry = units[register.unit]
        entry[0] += 1
        entry[1] += register.bits
        entry[2 if register.loads / register.edges < 0.5 else 3] += register.bits
    width = max(len(unit) for unit in units) + 2
    lines = [f"Register activity from {dump}",
             "Rising edges in the dump: " + ", ".join(f"{clock} {count}" for clock, count in sorted(edges.items())),
             "",
             f"{'unit':<{width}}{'registers':>10}{'bits':>9}{'bits <50%':>11}{'bits >=50%':>12}{'share <50%':>12}"]
    total = [0, 0, 0, 0]
    for unit, entry in sorted(units.items(), key=lambda item: -item[1][1]):
        total = [a + b for a, b in zip(total, entry)]
        lines.append(f"{unit:<{width}}{entry[0]:>10}{entry[1]:>9}{entry[2]:>11}{entry[3]:>12}{entry[2] / entry[1]:>12.1%}")
    lines.append(f"{'total':<{width}}{total[0]:>10}{total[1]:>9}{total[2]:>11}{total[3]:>12}{total[2] / total[1]:>12.1%}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="How often each register loads a new value, from a VCD dump.")
    parser.add_argument("--dump", type=Path, required=True, help="VCD file")
    parser.add_argument("--registers", type=Path, required=True,
                        help="gate netlist (.v) or tab-separated list with register, bits and clock columns")
    parser.add_argument("--scope", default="", help="dump scope of the design, such as bench.dut")
    parser.add_argument("--clock", action="append", default=[], metavar="NAME=SIGNAL",
                        help="dump signal of a clock, relative to the scope (default: the clock's own name)")
    parser.add_argument("--table", type=Path, required=True, help="per-register TSV to write")
    parser.add_argument("--summary", type=Path, required=True, help="per-unit summary to write")
    args = parser.parse_args()

    try:
        registers = read_registers(args.registers)
        if not args.dump.is_file():
            raise Unreadable(f"{args.dump} not found")
        if args.dump.suffix == ".fst":
            raise Unreadable(f"{args.dump}: no FST reader is available here, convert the dump to VCD")
        with open(args.dump, "rb") as stream:
            variables = read_header(stream, args.dump)
            if not variables:
                raise Unreadable(f"{args.dump}: the header declares no variables")
            attach(registers, variables, args.scope, args.dump)

            signals = {clock: clock for clock in {register.clock for register in registers}}
            for item in args.clock:
                name, _, signal = item.partition("=")
                if not signal:
                    raise Unreadable(f"--clock {item}: expected NAME=SIGNAL")
                signals[name] = signal
            clock_codes = {}
            for clock, signal in signals.items():
                full = f"{args.scope}.{signal}" if args.scope else signal
                if full not in variables:
                    raise Unreadable(f"{args.dump}: clock {clock} ({full}) is not in the dump")
                code, width = variables[full]
                if width != 1:
                    raise Unreadable(f"{args.dump}: clock {clock} ({full}) is {width} bits wide")
                clock_codes[clock] = code.encode()
            for register in registers:
                register.ids = [code.encode() for code in register.ids]

            declared = {code.encode() for code, _ in variables.values()}
            edges = scan(stream, args.dump, registers, clock_codes, declared)
    except (Unreadable, OSError, UnicodeError) as error:
        print(f"register_activity: {error}", file=sys.stderr)
        return 1

    narrow = [register for register in registers if register.dump_bits < register.bits]
    for register in narrow:
        print(f"register_activity: {register.name} has {register.dump_bits} bits in the dump, "
              f"{register.bits} in the list", file=sys.stderr)
    write_table(args.table, registers)
    write_summary(args.summary, registers, edges, args.dump)
    print(f"{len(registers)} registers, " + ", ".join(f"{count} {clock} edges" for clock, count in sorted(edges.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())

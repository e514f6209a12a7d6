"""Power of a layout on the workload, by cell class and by unit.

Reads sign-off's instance table (power/instances.tsv) and the layout's
netlist. A cell without a unit name counts in the unit of the registers
that its outputs reach.
"""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="routed netlist (Verilog)")
parser.add_argument("table", help="sign-off's power/instances.tsv")
args = parser.parse_args()

# NETLIST
try:
    text = open(args.netlist).read()
except OSError as error:
    sys.exit(f"power_split: {error}")
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
cells = {}
for match in instance_pattern.finditer(text):
    master, name = match.group(1), match.group(2).lstrip("\\")
    if master in ("module", "input", "output", "wire"):
        continue
    cells[name] = (master, {pin: net.strip() for pin, net in pin_pattern.findall(match.group(3))})
if not cells:
    sys.exit(f"power_split: no instances in {args.netlist}")

outputs = collections.defaultdict(list)
loads = collections.defaultdict(list)
for name, (master, pins) in cells.items():
    for pin, net in pins.items():
        if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L") or pin.startswith(("rd_out", "rdata_out")):
            outputs[name].append(net)
        else:
            loads[net].append(name)


def unit_of(name):
    if name.startswith("u_array"):
        return "array"
    match = re.match(r"(u_[a-z_]+)", name)
    return match.group(1) if match else None


def is_register(master):
    return master.startswith(("SDF", "DFF", "ICG", "fake"))


# UNIT BY THE REGISTERS REACHED
reached = {}


def reach(name, depth=0):
    if name in reached:
        return reached[name]
    reached[name] = collections.Counter()
    counts = collections.Counter()
    for net in outputs.get(name, []):
        for load in loads.get(net, []):
            if is_register(cells[load][0]):
                unit = unit_of(load)
                if unit:
                    counts[unit] += 1
            elif depth < 40:
                counts.update(reach(load, depth + 1))
    reached[name] = collections.Counter(dict(counts.most_common(3)))
    return reached[name]


sys.setrecursionlimit(100000)

# CLASSES AND UNITS
class_power = collections.defaultdict(float)
class_count = collections.Counter()
unit_power = collections.defaultdict(float)
rows = 0
try:
    table = open(args.table)
except OSError as error:
    sys.exit(f"power_split: {error}")
header = table.readline().rstrip("\n").split("\t")
if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
    sys.exit(f"power_split: {args.table} has no instance table header")
for number, line in enumerate(table, 2):
    fields = line.rstrip("\n").split("\t")
    if len(fields) != len(header):
        sys.exit(f"power_split: {args.table}:{number} has {len(fields)} fields")
    instance, cell, total = fields[0], fields[1], float(fields[-1]) * 1e3
    rows += 1
    if cell.startswith(("FILLER", "DECAP", "TAP")):
        continue
    if cell.startswith("fake"):
        kind = "macro"
    elif cell.startswith(("SDF", "DFF")):
        kind = "flip-flops"
    elif cell.startswith("ICG"):
        kind = "clock gates"
    elif instance.startswith(("clkbuf", "macro_clock", "eco_clock")):
        kind = "clock-tree buffers"
    elif instance.startswith("hold"):
        kind = "hold buffers"
    elif instance.startswith(("rebuffer", "split", "wire", "load_slew", "max_length", "remap")):
        kind = "repair buffers and inverters"
    elif instance.startswith(("input", "output")):
        kind = "port buffers"
    elif cell.startswith("INV"):
        kind = "synthesis inverters"
    else:
        kind = "other combinational"
    class_power[kind] += total
    class_count[kind] += 1
    if kind == "macro":
        unit = "macros"
    elif kind == "clock-tree buffers":
        unit = "clock tree"
    else:
        unit = unit_of(instance)
        if unit is None:
            counts = reach(instance) if instance in cells else collections.Counter()
            unit = counts.most_common(1)[0][0] if counts else "not assigned"
    unit_power[unit] += total
if rows == 0:
    sys.exit(f"power_split: {args.table} lists no instance")

# REPORT
total = sum(class_power.values())
print(f"total {total:.3f} mW, standard cells {total - class_power['macro']:.3f} mW")
for kind, power in sorted(class_power.items(), key=lambda item: -item[1]):
    print(f"class\t{kind}\t{class_count[kind]}\t{power:.3f}")
for unit, power in sorted(unit_power.items(), key=lambda item: -item[1]):
    print(f"unit\t{unit}\t{power:.3f}")

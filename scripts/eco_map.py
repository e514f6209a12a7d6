import argparse
import sys

import numpy

from eco_nets import evaluate, fail, match, read_functions, read_netlist, simulate, compile_function

SUFFIX = "_ASAP7_75t_L"


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist of the spare-cell base")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--change", required=True, help="Python file of the change: TARGETS, GATES, REGISTER, CUTS")
    parser.add_argument("--address", nargs="+", default=[])
    parser.add_argument("--out", required=True, help="Tcl file for the layout stage")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    values, register_outputs, ones, zeros = simulate(args.netlist, args.liberty, args.address, 1)
    scope = evaluate(values, register_outputs, ones, zeros, args.change)
    found = match(values, scope["TARGETS"])
    instances, ports = read_netlist(args.netlist)
    port_nets = set()
    for name, (kind, size) in ports.items():
        port_nets.update([name] if not size else [f"{name}[{bit}]" for bit in range(size)])

    # FUNCTIONS
    # Nets of the base that carry each function as it is; port nets, which
    # drive only their input buffers, are the last choice.
    functions = {}
    lines = []
    for name, (count, nets) in found.items():
        positive = [net for net, sign in nets if sign == "+"]
        inside = [net for net in positive if net not in port_nets]
        if not positive:
            fail(f"no net of the base carries {name}")
        functions[name] = inside or positive
        lines.append(f"{name}: {' '.join(functions[name])} ({count} of {len(values[positive[0]]) * 64} patterns at 1)")

    pins = {}
    for gate, master, inputs in scope["GATES"]:
        for pin, source in inputs.items():
            if source.startswith("pin:"):
                instance, pin_name = source[4:].rsplit("/", 1)
                for master_name, name, connections in instances:
                    if name == instance or name.startswith(instance + "$"):
                        pins[source] = (name, pin_name, connections[pin_name])
                        break
                else:
                    fail(f"no instance {instance} in the base")

    # CHECK BY SIMULATION
    # The gates, from the cells' own functions, give the expected next
    # states on every pattern.
    cell_functions = read_functions(args.liberty)
    random = numpy.random.default_rng(2)
    register = scope["REGISTER"]
    signal = {register["output"]: random.integers(0, 2**63, size=len(ones), dtype=numpy.uint64) * numpy.uint64(2)
              + random.integers(0, 2, size=len(ones), dtype=numpy.uint64)}
    for gate, master, inputs in scope["GATES"]:
        cell = master + SUFFIX
        if cell not in cell_functions:
            fail(f"{cell} has no function in the libraries")
        environment = {"pins": {}, "ONES": ones, "ZEROS": zeros}
        for pin, source in inputs.items():
            if source in signal:
                environment["pins"][pin] = signal[source]
            elif source in functions:
                environment["pins"][pin] = values[functions[source][0]]
            elif source in pins:
                environment["pins"][pin] = values[pins[source][2]]
            else:
                fail(f"{gate}: input {pin} names {source}, which is neither a function, a pin nor an earlier output")
        (output, text), = cell_functions[cell].items()
        signal[gate] = eval(compile_function(text), environment)
    refused = ~signal[register["output"]]
    old = {source[4:]: values[net] for source, (name, pin, net) in pins.items()}
    for name, value in scope["expected"](refused, old).items():
        if not numpy.array_equal(signal[name], value):
            fail(f"{name} differs from its expected next state")
        lines.append(f"{name}: equals its expected next state on {len(value) * 64} patterns")

    # LAYOUT STAGE
    with open(args.out, "w") as stream:
        stream.write("# Written by scripts/eco_map.py from the change and the base's final netlist.\n")
        stream.write("set eco_functions {\n")
        for name, nets in functions.items():
            stream.write(f"  {name} {{{' '.join(tcl_word(net) for net in nets)}}}\n")
        stream.write("}\nset eco_pins {\n")
        for source, (name, pin, net) in pins.items():
            stream.write(f"  {tcl_word(source)} {{{tcl_word(database_name(name))} {pin}}}\n")
        stream.write("}\nset eco_gates {\n")
        for gate, master, inputs in scope["GATES"]:
            connections = " ".join(f"{pin} {tcl_word(source)}" for pin, source in inputs.items())
            output = next(iter(cell_functions[master + SUFFIX]))
            stream.write(f"  {{{gate} {master}{SUFFIX} {output} {{{connections}}}}}\n")
        stream.write("}\n")
        clock_of = next(name for master, name, connections in instances
                        if name == register["clock_of"] or name.startswith(register["clock_of"] + "$"))
        stream.write(f"set eco_register {{{register['output']} {register['master']}{SUFFIX} {register['data']} "
                     f"{tcl_word(database_name(clock_of))}}}\n")
        stream.write("set eco_cuts {\n")
        for instance, pin, net in scope["CUTS"]:
            name = next(name for master, name, connections in instances
                        if name == instance or name.startswith(instance + "$"))
            stream.write(f"  {{{tcl_word(database_name(name))} {pin} {net}}}\n")
        stream.write("}\n")
    with open(args.summary, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

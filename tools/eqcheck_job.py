import argparse


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def pairs(words):
    return ", ".join(f"{name}: {value}" for name, value in (word.split("=") for word in words))


# Findings of these kinds mean that the RTL leaves values open, which the
# netlist may fill in as it likes.
OPEN_VALUES = {"x", "undriven", "full_case", "parallel_case"}


def leaves_values_open(path):
    with open(path) as findings:
        return any(line.split(maxsplit=1)[0] in OPEN_VALUES for line in findings if line.strip())


def main():
    parser = argparse.ArgumentParser(description="Write the job file of the equivalence check.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="reference netlist, below the job's folder")
    parser.add_argument("--netlist", required=True, help="netlist to prove, below the job's folder")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--reset", nargs="*", default=[], help="NAME=VALUE inputs that reset the design")
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--hold", nargs="*", default=[], help="NAME=VALUE inputs held constant")
    parser.add_argument("--findings", help="findings of the reference")
    parser.add_argument("--hints", help="folder of synthesis stages, below the job's folder")
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    boxes = args.reference + ".boxes"
    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, boxes])}",
        f"  - {quoted([args.netlist, boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.liberty)}",
        "mode: replace",
        "golden_x: " + ("dont_care" if args.findings and leaves_values_open(args.findings) else "free"),
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]

    if args.reset:
        lines.append(f"reset: {{{pairs(args.reset)}}}")
        lines.append(f"reset_cycles: {args.reset_cycles}")

    # Two clocks: glitches and crossings are left to sign-off's own checks.
    if len(args.clock) > 1:
        lines.append("control_rule: off")

    if args.hold:
        lines.append(f"constants: {{{pairs(args.hold)}}}")

    if args.hints:
        lines.append(f"hints: {quoted([args.hints])}")

    lines += [
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    print("\n".join(lines))


if __name__ == "__main__":
    main()

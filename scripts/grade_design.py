import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design.json of the patched copy")
parser.add_argument("--period", type=float, required=True, help="core_clk in ns")
parser.add_argument("--config", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as stream:
    design = json.load(stream)

# CLOCK OF THE GRADE
found = False
for clock in design["clocks"]:
    if clock["port"] == "core_clk":
        clock["period_ns"] = args.period
        clock["target_ns"] = args.period
        found = True
if not found:
    raise SystemExit(f"grade_design: no core_clk in {args.design}")

# FLOW
design["flow"] = {"config": args.config, "sdc": [args.sdc]}

with open(args.out, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")

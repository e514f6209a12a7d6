import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(os.path.join(args.source, "design.json")) as stream:
    design = json.load(stream)


def moved(paths):
    return [os.path.join(args.source, path) for path in paths or []]


# PATHS UNDER THE COPY
design["files"] = moved(design["files"])
design["inc"] = moved(design.get("inc"))
design["spec"] = os.path.join(args.source, design["spec"])
design["model"] = os.path.join(args.source, design["model"])
bench = design["bench"]
bench["files"] = moved(bench["files"])
bench["inc"] = moved(bench.get("inc"))
bench["data"] = moved(bench.get("data"))

# The bench runs from the project's root and reads its cases from
# tests/cases unless told otherwise, so each run names the copy's cases.
cases = os.path.join(args.source, "tests", "cases")
if cases not in bench["data"]:
    raise SystemExit(f"eco_design: the bench's data do not include {cases}")
bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]
flow = design.get("flow") or {}
if flow:
    flow["sdc"] = flow.get("sdc") or []

for path in design["files"] + bench["files"] + [design["spec"], design["model"]]:
    if not os.path.exists(path):
        raise SystemExit(f"eco_design: {path} is missing from the copy")

with open(args.out, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")

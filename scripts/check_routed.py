#!/usr/bin/env python3
import re
import sys

report_path = sys.argv[1] if len(sys.argv) > 1 else "build/layout/finish.rpt"
pending_path = sys.argv[2] if len(sys.argv) > 2 else "signoff/pending"

try:
    report = open(report_path).read()
except OSError as error:
    print(f"FAIL routed: cannot read {report_path}: {error}")
    sys.exit(1)

pending = set()
try:
    for line in open(pending_path):
        words = line.split()
        if words and not line.startswith("#"):
            pending.add(words[0])
except OSError:
    pass


def figure(pattern, name):
    match = re.search(pattern, report)
    if not match:
        print(f"FAIL routed: no '{name}' line in {report_path}")
        sys.exit(1)
    return float(match.group(1))


items = [
    ("router_violations", figure(r"router violations: (\d+)", "router violations"), "seaward_me:routing"),
    ("antenna_violations", figure(r"antenna violations: (\d+)", "antenna violations"), "seaward_me:antenna"),
    ("failed_checks", figure(r"checks failed: (\d+)", "checks failed"), "seaward_me:placement"),
]
setup = figure(r"setup slow: WNS (-?[\d.]+) ps", "setup slow")
hold = figure(r"hold fast: WNS (-?[\d.]+) ps", "hold fast")

failed = 0
for name, value, key in items:
    if value > 0 and key not in pending:
        print(f"FAIL routed {name}: {value:g}")
        failed += 1
    else:
        print(f"PASS routed {name}: {value:g}" + (" (pending)" if value > 0 else ""))
for name, value in (("setup_ss_ps", setup), ("hold_ff_ps", hold)):
    if value < 0 and "seaward_me:slack" not in pending:
        print(f"FAIL routed {name}: {value:g}")
        failed += 1
    else:
        print(f"PASS routed {name}: {value:g}" + (" (pending)" if value < 0 else ""))
sys.exit(1 if failed else 0)

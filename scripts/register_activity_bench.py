#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

BENCH = "tb/seaward_me_tb.sv"

# TRACING SCOPE
# Only the design is traced, and the scope is set when the bench is built.
# Verilator 5.046 writes a triggered event outside the $dumpvars scope as a
# bare '1' with no identifier, which runs into the next line of the dump and
# can swallow a time step.
MODULE = """\
module seaward_me_tb;
"""

MODULE_UNTRACED = """\
module seaward_me_tb;
  /*verilator tracing_off*/
"""

DESIGN = """\
  seaward_me dut (.*);
"""

DESIGN_TRACED = """\
  /*verilator tracing_on*/
  seaward_me dut (.*);
  /*verilator tracing_off*/
"""

# Verilator stops with an internal error (V3Localize, AstVarRef not under
# function) on this fork when tracing is on. The copy starts the three tasks
# from initial blocks of their own, released by a flag that the main block
# sets where the fork stood.
FORK = """\
    fork
      core_clock();
      apb_clock();
      watchdog();
    join_none
"""

RELEASE = """\
    tasks_started = 1;
"""

MAIN = """\
  // MAIN
  initial begin
"""

# The harness opens the dump when block FIRST's first result beat is sampled
# and closes it when block LAST's is, so that the dump holds exactly the edges
# of the bench's steady part.
ACTIVITY = """\
  // ACTIVITY DUMP
  bit tasks_started = 0;

  initial begin wait (tasks_started); core_clock(); end
  initial begin wait (tasks_started); apb_clock(); end
  initial begin wait (tasks_started); watchdog(); end

  import "DPI-C" function void activity_window(input bit open);

  initial begin
    wait (first_beat_edge[{first}] != 0);
    activity_window(1);
    wait (first_beat_edge[{last}] != 0);
    activity_window(0);
  end

"""


class Mismatch(Exception):
    pass


def replace_once(text, old, new, path):
    count = text.count(old)
    if count != 1:
        shown = old.strip().splitlines()[0]
        raise Mismatch(f"{path}: expected the lines starting '{shown}' exactly once, found {count}")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser(description="Tracing copy of the bench and its file list.")
    parser.add_argument("--source", type=Path, required=True, help="tree holding rtl/, tb/ and tests/")
    parser.add_argument("--first", type=int, required=True, help="first block of the dump")
    parser.add_argument("--last", type=int, required=True, help="block whose first beat ends the dump")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    bench = args.source / BENCH
    listing = args.source / "tb" / "bench.f"
    try:
        text = bench.read_text()
        text = replace_once(text, MODULE, MODULE_UNTRACED, bench)
        text = replace_once(text, DESIGN, DESIGN_TRACED, bench)
        text = replace_once(text, FORK, RELEASE, bench)
        text = replace_once(text, MAIN, ACTIVITY.format(first=args.first, last=args.last) + MAIN, bench)
        if text.count("first_beat_edge [MAX_BLOCKS]") != 1:
            raise Mismatch(f"{bench}: no single declaration of first_beat_edge [MAX_BLOCKS]")

        lines = listing.read_text().split()
        if lines.count(BENCH) != 1:
            raise Mismatch(f"{listing}: expected {BENCH} exactly once, found {lines.count(BENCH)}")
        missing = [line for line in lines if not (args.source / line).is_file()]
        if missing:
            raise Mismatch(f"{listing}: {len(missing)} files not under {args.source}, such as {missing[0]}")
    except (Mismatch, OSError) as error:
        print(f"register_activity_bench: {error}", file=sys.stderr)
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    copy = args.out / "seaward_me_tb.sv"
    copy.write_text(text)
    files = [str(copy) if line == BENCH else str(args.source / line) for line in lines]
    (args.out / "bench.f").write_text("\n".join(files) + "\n")
    print(f"register_activity_bench: {copy} from {bench}, dump from block {args.first} to block {args.last}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

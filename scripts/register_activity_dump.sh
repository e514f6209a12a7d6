#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage: scripts/register_activity_dump.sh SOURCE NETLIST OUT" >&2
  echo "  SOURCE   tree with rtl/, tb/ and tests/ (build/eco/src or build/lp/src)" >&2
  echo "  NETLIST  gate netlist of the same RTL, for the register words and their clocks" >&2
  echo "  OUT      folder for the bench copy, the dump and the reports" >&2
  exit 2
}

[ $# -eq 3 ] || usage
source_tree=$1
netlist=$2
out=$3
scripts=$(cd "$(dirname "$0")" && pwd)
export TMPDIR=/tmp

fail() {
  echo "register_activity_dump: $1" >&2
  exit 1
}

command -v verilator > /dev/null || fail "verilator is not on PATH"
[ -d "$source_tree" ] || fail "$source_tree not found"
[ -f "$netlist" ] || fail "$netlist not found"

# STEADY WINDOW
# The workload's steady part, as the bench reports it: blocks 32 to 95.
first_block=32
last_block=96

# BENCH COPY
mkdir -p "$out"
rm -rf "$out/obj"
rm -f "$out"/{seaward_me_tb.sv,bench.f,build.log,workload.log,workload.vcd,activity.log,registers.tsv,summary.txt,groups.txt}
python3 "$scripts/register_activity_bench.py" --source "$source_tree" --first $first_block --last $last_block --out "$out"

# BUILD
echo "register_activity_dump: building the tracing bench, log in $out/build.log"
start=$(date +%s)
{
  verilator --cc --exe --timing --trace --trace-max-array 65536 --trace-max-width 65536 \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --x-initial unique --x-assign unique \
    --top-module seaward_me_tb -o bench -j 4 --Mdir "$out/obj" -f "$out/bench.f" \
    "$scripts/register_activity_main.cpp" &&
    make -s -C "$out/obj" -f Vseaward_me_tb.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1
} > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; fail "the tracing bench does not build"; }
echo "register_activity_dump: built in $(($(date +%s) - start)) s"

# WORKLOAD RUN
dump=$out/workload.vcd
log=$out/workload.log
start=$(date +%s)
status=0
"$out/obj/bench" +verilator+seed+1 +test=workload +period_ns=0.667 +cases="$source_tree/tests/cases" \
  +dump="$dump" > "$log" 2>&1 || status=$?
echo "register_activity_dump: workload ran in $(($(date +%s) - start)) s, log in $log"
last=$(grep -v -E '^(- |FIGURE )' "$log" | grep -v -E '^\s*$' | tail -n 1 || true)
if [ $status -ne 0 ] || grep -q -E '%(Error|Fatal)|ERROR|FATAL|BENCH FAIL' "$log" || [ "$last" != "BENCH PASS" ]; then
  tail -n 10 "$log"
  fail "the workload run failed (exit code $status)"
fi
[ -s "$dump" ] || fail "no dump written to $dump"

steady=$(grep -E "steady part: blocks $first_block to $((last_block - 1)), [0-9]+ cycles" "$log" || true)
[ -n "$steady" ] || fail "$log has no steady part of blocks $first_block to $((last_block - 1))"
cycles=$(sed -E 's/.*, ([0-9]+) cycles.*/\1/' <<< "$steady")

# ACTIVITY
python3 "$scripts/register_activity.py" --dump "$dump" --registers "$netlist" --scope seaward_me_tb.dut \
  --table "$out/registers.tsv" --summary "$out/summary.txt" 2> "$out/activity.log" \
  || { cat "$out/activity.log" >&2; fail "register_activity.py failed"; }
if [ -s "$out/activity.log" ]; then
  cat "$out/activity.log" >&2
  fail "register_activity.py found registers narrower in the dump than in $netlist"
fi

# CHECKS
edges=$(grep -o -E 'core_clk [0-9]+' "$out/summary.txt" | cut -d' ' -f2 || true)
[ "$edges" = "$cycles" ] || fail "the dump has ${edges:-no} core_clk edges, the bench's steady part $cycles cycles"
grep -q -E '^total +[0-9]+ +[0-9]+ +[0-9]+ +[0-9]+ +[0-9.]+%$' "$out/summary.txt" \
  || fail "$out/summary.txt has no total line"

# REGISTER GROUPS
# The words that the run record names, by unit and the last part of their
# names, each with its words, bits and lowest and highest load fraction.
awk -F'\t' -v out="$out/groups.txt" '
  BEGIN {
    count = split("u_array win_q,u_array ad_q,u_array quad_q,u_array local_q,u_array partial_q,u_array cur_q," \
                  "u_scheduler seed_q,u_scheduler centre_x_q,u_seed ad_q,u_seed neg_q,u_seed quad_q", groups, ",")
    for (g = 1; g <= count; g++) wanted[groups[g]] = 1
  }
  NR > 1 {
    leaf = $2
    sub(/.*\./, "", leaf)
    group = $1 " " leaf
    if (!(group in wanted)) next
    if (!(group in words) || $7 < low[group]) low[group] = $7
    if (!(group in words) || $7 > high[group]) high[group] = $7
    words[group]++
    bits[group] += $3
  }
  END {
    printf "unit\tregister\twords\tbits\tlowest\thighest\n" > out
    for (g = 1; g <= count; g++) {
      group = groups[g]
      if (!(group in words)) {
        print "no words of " group > "/dev/stderr"
        missing = 1
        continue
      }
      split(group, name, " ")
      printf "%s\t%s\t%d\t%d\t%s\t%s\n", name[1], name[2], words[group], bits[group], low[group], high[group] > out
    }
    exit missing
  }' "$out/registers.tsv" || fail "$out/registers.tsv lacks a register group of the run record"

cat "$out/summary.txt"
echo
column -t -s $'\t' "$out/groups.txt"

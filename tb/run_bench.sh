#!/usr/bin/env bash
set -uo pipefail

usage() {
  echo "usage: tb/run_bench.sh [--sim NAME] [--list FILE] [--period NS] [--rows N] [RUN ...]" >&2
  echo "  --sim NAME    simulator, verilator (default) or one described by tools/bench_NAME.sh" >&2
  echo "  --list FILE   file list (default tb/bench.f)" >&2
  echo "  --period NS   core_clk period (default 0.667)" >&2
  echo "  --rows N      array rows of the design, 16 (default) or 8" >&2
  exit 2
}

cd "$(dirname "$0")/.."
export TMPDIR=/tmp

sim=verilator
list=tb/bench.f
period=0.667
rows=16
runs=()
while [ $# -gt 0 ]; do
  case $1 in
    --sim) [ $# -ge 2 ] || usage; sim=$2; shift 2 ;;
    --list) [ $# -ge 2 ] || usage; list=$2; shift 2 ;;
    --period) [ $# -ge 2 ] || usage; period=$2; shift 2 ;;
    --rows) [ $# -ge 2 ] || usage; rows=$2; shift 2 ;;
    -*) usage ;;
    *) runs+=("$1"); shift ;;
  esac
done
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload backpressure slowcache ties projection drops interleave stress apb core_reset apb_reset schedule)
fi

give_up() {
  echo "$1"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
}

out=build/bench/$sim
case $rows in
  16) ;;
  8) out=build/bench/$sim-rows$rows ;;
  *) usage ;;
esac
mkdir -p "$out"

# ARRAY ROWS
# The bench never sets a parameter of the design, so another row count is built from a copy
# of the top level whose default is changed, named in a file list of its own.
if [ "$rows" != 16 ]; then
  design_top=rtl/seaward_me.sv
  [ "$(grep -c -x '  parameter int ARRAY_ROWS = 16' "$design_top")" = 1 ] ||
    give_up "$design_top does not declare ARRAY_ROWS = 16 on a line of its own"
  [ "$(grep -c -x "$design_top" "$list")" = 1 ] || give_up "$list does not name $design_top"
  sed "s/^  parameter int ARRAY_ROWS = 16\$/  parameter int ARRAY_ROWS = $rows/" "$design_top" > "$out/seaward_me.sv"
  sed "s#^$design_top\$#$out/seaward_me.sv#" "$list" > "$out/bench.f"
  list=$out/bench.f
fi

# BUILD
top=seaward_me_tb
if [ "$sim" = verilator ]; then
  sim_build() {
    verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
      --x-initial unique --x-assign unique --top-module seaward_me_tb -o bench --Mdir "$out/obj" -f "$list" &&
      make -s -C "$out/obj" -f Vseaward_me_tb.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1
  }
  sim_run() {
    "$out/obj/bench" +verilator+seed+1 "$@"
  }
else
  hook=tools/bench_$sim.sh
  [ -f "$hook" ] || give_up "no $hook describes the simulator $sim"
  # shellcheck source=/dev/null
  source "$hook"
fi

sim_build > "$out/build.log" 2>&1 || give_up "the bench does not build, see $out/build.log"

# RUNS
passed=0
failed=0
for run in "${runs[@]}"; do
  log=$out/$run.log
  start=$(date +%s%N)
  sim_run "+test=$run" "+period_ns=$period" > "$log" 2>&1
  code=$?
  tenths=$((($(date +%s%N) - start) / 100000000))
  last=$(grep -v -E '^(- |FIGURE )' "$log" | grep -v -E '^\s*$' | tail -n 1)
  figures=$(grep -E '^FIGURE ' "$log" | cut -d' ' -f2- | paste -sd, -)

  if grep -q 'BENCH FAIL' "$log"; then
    reason=$(grep -m 1 'ERROR' "$log" || grep -m 1 'BENCH FAIL' "$log")
  elif grep -q -E '%(Error|Fatal)|ERROR|FATAL' "$log"; then
    reason=$(grep -m 1 -E '%(Error|Fatal)|ERROR|FATAL' "$log")
  elif [ $code -ne 0 ]; then
    reason="exit code $code"
  elif [ "$last" != "BENCH PASS" ]; then
    reason="last line is '$last'"
  else
    reason=
  fi

  if [ -z "$reason" ]; then
    passed=$((passed + 1))
    printf 'PASS %-13s %4d.%d s  %s\n' "$run" $((tenths / 10)) $((tenths % 10)) "$figures"
  else
    failed=$((failed + 1))
    printf 'FAIL %-13s %4d.%d s  %s (%s)\n' "$run" $((tenths / 10)) $((tenths % 10)) "$reason" "$log"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

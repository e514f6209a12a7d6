#!/usr/bin/env bash
set -uo pipefail

usage() {
  echo "usage: scripts/sim_check.sh scan NETLIST STITCH_REPORT OUT" >&2
  echo "       scripts/sim_check.sh reset-rtl OUT [RTL_FILE ...]" >&2
  echo "       scripts/sim_check.sh reset-netlist NETLIST OUT" >&2
  echo "       scripts/sim_check.sh crossing BENCH OUT RTL_FILE ..." >&2
  exit 2
}

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export THREADS=${THREADS:-4}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
limit=${SIM_TIMEOUT:-1800}

[ $# -ge 2 ] || usage
mode=$1
shift
case $mode in
  scan) [ $# -eq 3 ] || usage; netlist=$1; report=$2; out=$3; name=scan_shift; top=scan_shift_tb; expected=16 ;;
  reset-rtl) out=$1; shift; rtl=("$@"); name=reset_x; top=reset_x_tb; expected=24 ;;
  reset-netlist) [ $# -eq 2 ] || usage; netlist=$1; out=$2; name=reset_x; top=reset_x_tb; expected=24 ;;
  crossing) [ $# -ge 3 ] || usage; bench=$1; out=$2; shift 2; rtl=("$@"); name=crossing; top=crossing_tb; expected=5 ;;
  *) usage ;;
esac
export out
mkdir -p "$out"
list=$out/files.f
log=$out/sim.log

fail() {
  echo "FAIL $name: $1"
  exit 1
}

# MODELS
macro_models=(tb/macros/fakeram7_64x256.v tb/macros/fakeregfile_64x64.v)
for file in "${macro_models[@]}"; do
  [ -f "$file" ] || fail "$file not found"
done

bench=${bench:-tb/$top.sv}
[ -f "$bench" ] || fail "$bench not found"

if [ "$mode" = scan ] || [ "$mode" = reset-netlist ]; then
  [ -f "$netlist" ] || fail "netlist $netlist not found"
  kit_models=("$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
  [ -f "${kit_models[0]}" ] || fail "no cell models in $platform/verilog/stdcell"
  # The design uses LVT and SLVT cells, and the kit models only RVT ones.
  python3 scripts/cell_models.py --models "${kit_models[@]}" --flavour _ASAP7_75t_L _ASAP7_75t_SL \
    --out "$out/flavours.v" > "$out/cell_models.log" 2>&1 || fail "cell models: $(tail -n 1 "$out/cell_models.log")"
  printf '%s\n' "$bench" "$netlist" "$out/flavours.v" "${kit_models[@]}" "${macro_models[@]}" > "$list"
else
  if [ ${#rtl[@]} -eq 0 ]; then
    mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  fi
  [ ${#rtl[@]} -gt 0 ] || fail "no RTL files"
  for file in "${rtl[@]}"; do
    [ -f "$file" ] || fail "$file not found"
  done
  printf '%s\n' "$bench" "${rtl[@]}" "${macro_models[@]}" tb/cells/*.v > "$list"
fi

if [ "$mode" = scan ]; then
  python3 scripts/scan_chains.py lengths "$report" --out "$out/lengths.f" > "$out/lengths.log" 2>&1 \
    || fail "$(tail -n 1 "$out/lengths.log")"
  chains=$(grep -c '^+length' "$out/lengths.f")
  [ "$chains" -eq $expected ] || fail "$report gives $chains chains, the design has $expected"
  cat "$out/lengths.f" >> "$list"
fi

# SIMULATE
kind=sim_netlist
[ "$mode" = reset-rtl ] || [ "$mode" = crossing ] && kind=sim_rtl
start=$SECONDS
timeout "$limit" bash -c 'source tools/check_sim.sh && "$@"' run $kind "$list" $top > "$log" 2>&1
code=$?
seconds=$((SECONDS - start))

# JUDGE
grep -E '^(PASS|FAIL) ' "$log"
[ $code -ne 124 ] || fail "no end after $limit s, see $log"
summary=$(grep -E "^$name: [0-9]+ passed, [0-9]+ failed" "$log" | tail -n 1)
[ -n "$summary" ] || fail "the run gave no verdict (exit $code), see $log: $(tail -n 3 "$log" | tr '\n' ' ')"
passed=$(grep -c '^PASS ' "$log")
failed=$(grep -c '^FAIL ' "$log")
echo "$summary in $seconds s, log in $log"
[ $((passed + failed)) -eq $expected ] || fail "$((passed + failed)) results in $log, $expected expected"
[ "$failed" -eq 0 ] && [ $code -eq 0 ]

sim_rtl() {
  local list=$1 top=$2
  shift 2
  poppy sim -f "$list" --top "$top" --timescale 1ns/1ps --threads "$THREADS" --build-threads "$THREADS" \
    --cache "$out/cache" "$@"
}

# The kit's cell models run with their paths and timing checks off.
sim_netlist() {
  local list=$1 top=$2
  shift 2
  poppy sim -f "$list" --top "$top" --timescale 1ns/1ps -nospecify --threads "$THREADS" --build-threads "$THREADS" \
    --cache "$out/cache" "$@"
}

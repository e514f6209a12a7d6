sim_build() {
  poppy elab -f "$list" --top seaward_me_tb --timescale 1ns/1ps --cache "$out/cache"
}

sim_run() {
  poppy sim -f "$list" --top seaward_me_tb --timescale 1ns/1ps --cache "$out/cache" --seed 1 "$@"
}

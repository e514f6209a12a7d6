sim_build() {
  poppy elab -f "$list" --top "$top" --timescale 1ns/1ps --threads 4 --build-threads 4 --cache "$out/$top"
}

sim_run() {
  poppy sim -f "$list" --top "$top" --timescale 1ns/1ps --threads 4 --build-threads 4 --cache "$out/$top" --seed 1 "$@"
}

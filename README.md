# seaward-me

seaward_me is the integer motion search engine of one AV1 encode pipe. For
each 16x16 luma block it searches reference 0 over -8..+7 full pel, projects
the best vector to the six other references by order-hint distance, ranks
them by the cost at their projected position, and searches those within a
programmed margin of the best. It is a flat ASAP7 hard macro for 1.5 GHz with
eight 64x256 window macros and two 64x64 block-buffer macros, and the
transcoding chip carries eight of them.

<img src="runs/units.png" width="400" alt="seaward_me: placed cells coloured by unit; the array fills the channel between two columns of window macros, the block buffers sit by the west pin wall, result, projection and registers along the south edge">

The picture shows the placed cells of the final layout coloured by unit
(array blue, seeds and cost orange, result red, scheduler and fetch teal,
projection green, registers yellow, block and window control purple), with
the ten macros outlined and the west and south pins in black. `make picture`
draws it from the final layout (`flow/unit_picture.tcl`).

## Targets and results

The RTL was frozen at commit dc2ca39 and changed after it for four reasons
from reports (see the specification, Outline). Layout and sign-off figures
come from the run recorded as "Views and the recorded sign-off" in `runs/`,
made from commit 22b4e2b (RTL of eda53b4). The records give the reports
behind them, and `runs/signoff.csv` holds the recorded figures. The table
gives release 1.0. The whole sign-off of 1.0 on the layout rebuilt at
commit b8de465 gave the same figures (`runs/08_functional_eco.rst`). The
last three rows are the targets of the 1.1 ECO, from the whole sign-off of
its configuration at commit 8fde498, and the Releases section gives its
other figures.

| target | specification | measured | state |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, 5% OCV | 667 ps, slack >= 0 | sign-off +17.7 ps in func at SS (+143.3 at TT, +175.6 at FF), shift +506.5 ps; flow +12.5 ps | met |
| hold at FF | slack >= 0 | sign-off +8.2 ps at FF in both modes (+13.1 at TT, +17.0 at SS) | met |
| `running_best` group at SS | slack >= 0, no exception | +61.2 ps on the routed layout, no exception touches it (own check) | met |
| throughput | cycles_per_ref x R / 16 <= 256 | 256.0 at R = 16 and 512.0 at R = 8 on a periodic frame of random blocks (bench workload), and on every block of a repeated block that searches every reference (schedule run) | met, no margin |
| IR drop, static | 3% per rail | VDD 2.43%, VSS 2.04% | met |
| power | -- | 143.4 mW on the workload at 667 ps, TT, of which 75.8 mW in the macros (estimate: the SRAM views are typical only) | -- |
| die area | at most 39,482 um2 | 39,481.8 um2 (die 167.886 x 235.170 um) | met |
| SLVT share | <= 28% of cells | 4.6% of 85,479 cells (own check) | met |
| utilization | 62% start | 72.2% after routing (own check) | -- |
| scan | 16 chains, balanced within one clock | 15 chains of 1,386 or 1,387 flip-flops on core_clk, one of 652 on apb_clk; every chain shifted through on the routed netlist (own check) | met |
| pins | 487 west in bit order, rest south | floorplan checks and the LEF check pass | met |
| layers | signals up to M7, power M8/M9 | signals M2-M7, power M8/M9 | met |
| size | about 80,000 placed instances | 67,562 synthesized, 85,479 placed | -- |
| routing, DRC, LVS | no violation | 0 overflow, 0 router violations; sign-off routing, DRC and LVS pass | met |
| crossings | every crossing with its scheme | reset, synchronizer and qualified schemes pass in func | met |
| mutants | 26 of 30, 14 of 20 | 26 of 30 (one more proved equivalent), 16 of 20 in control logic; 17 of 20 with the directed frame for mutant 100 (sign-off of e71a325) | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, the record written from that run; the release run passed 30 with the record compared | met |
| 1.1 ECO: cells added | at most 600 | 556 | met |
| 1.1 ECO: cells moved | 0 | 0 | met |
| 1.1 ECO: nets rerouted | at most 3,000 | 2,654 | met |

## What is closed and what is open

Both releases are signed off. On a new machine, with the layout rebuilt from
an empty build folder at commit b8de465, the whole sign-off of 1.0 on
commit e71a325 ended in SIGNOFF PASS (30 passed, the record compared 18 of
18 with equal figures), and the release run of the ECO configuration on the
same commit in SIGNOFF PASS (31 passed, its record compared 18 of 18). The project's own checks (scan shift through every chain, the
four-state reset simulation, Vt mix, utilization, port-register clocks and
`running_best`) passed on both layouts. `signoff/pending` is empty.

Closed: the specification, interface, review table and integration notes
(`doc/`), the reference model and its cases, the self-checking testbench
(12 runs, all passing on the RTL at R = 16 and R = 8, and 13 in the 1.1
copy), the full-size RTL, the constraints for both modes, synthesis,
equivalence of the synthesized and the routed netlists with the RTL,
floorplan, power grid, scan insertion and stitching, placement, clock
trees, routing, fill, the GDS, the ECO stage, the hand-off views of both
releases (committed in `views/` and proved equal to a fresh build), the
layout picture and the functional ECO of 1.1.

Open:

- Mutants 94, 96 and 101 of the control draw survive and change nothing at
  the ports, and 1, 4, 5 and 25 of the main draw survive (25 is numbered
  26 in the draw of the 1.1 copy), each with its
  reason in the verification notes. Mutant 100, which broke the rule that
  results equal the model's, is now caught by a directed frame of the
  schedule run (control draw 17 of 20 in a mutation check of the base
  bench, bar 14).
- The saturation of SEARCHED is seen only in the `searched` run of
  `tb/run_bench.sh`, which forces the counter from a wrapper, not in
  sign-off's bench.
- The routed ECO netlist's own equivalence proof did not finish in its
  2,505 s budget; sign-off's equiv and rtl checks passed on it.
- The SRAM macros have typical-only timing and no layout in the kit, so
  every macro path, the power and the IR drop are estimates, and DRC and
  LVS did not look inside the macros. DRC ran on 82 of the die's 408
  windows.

## Releases

| release | commit | sign-off | contents |
|---|---|---|---|
| 1.0 | ee87184 (tag v1.0) | `signoff run --release` on 5477558: SIGNOFF PASS, 30 passed, record 18 of 18 compared; commits up to ee87184 change documents only | the block as described above, views `views/seaward_me*` |
| 1.1 | e71a325 (tag v1.1) | `signoff run signoff/seaward_me-searched.toml --release` on e71a325: SIGNOFF PASS, 31 passed, record 18 of 18 compared (an earlier release run on 88288f8, before the bench change for mutant 100, passed too) | 1.0 and the read-only SEARCHED register at 0x030, laid into the routed 1.0 database as a functional ECO; views `views/seaward_me_1.1*` |

Release 1.1 counts the searched result beats of each frame for firmware
(`eco/README.rst`). The RTL of 1.0 stays in `rtl/`, and the change with its
bench, model, cases and documents is `eco/searched.patch`, which make
applies to a copy. The ECO adds 22 registers, 506 gates, one clock buffer
and 27 repair buffers, removes 466 gates, moves no cell of 1.0 and reroutes
2,654 nets by sign-off's count (goals 600, 0 and 3,000). Chain 6 grows to
1,407 flip-flops. The 1.1 LEF equals the 1.0 LEF. Its whole sign-off with
`--record` (commit 8fde498, figures compared equal by the release run on
e71a325) passed 30 checks: setup +17.1 ps at SS in func
(+135.8 at TT, +170.2 at FF), shift +237.5 ps, hold +8.2 ps at FF, IR 2.43%,
power 143.4 mW; the own checks passed on its layout. The run record is
`runs/08_functional_eco.rst`.

## Running

The test command, which CI runs:

    make ci

It checks that the bench cases are current, runs sign-off's lock, design,
bench, coverage and mutant checks, synthesizes, proves the netlist equal to
the RTL, places the design, runs the early sign-off on the placed DEF, holds
the placed design to the floorplan and scan targets, builds the clock trees,
routes and finishes the layout, holds the routed report to its bars and
proves the routed netlist equal to the RTL. For release 1.1 it then runs
sign-off's design and bench checks on the patched copy, and the ECO stage
on the 1.0 layout, whose routed report it holds to the same bars. It prints
one line per step and ends on a count.

`make signoff` builds and signs off both releases: for 1.0 everything from
the RTL to the GDS, the views, the whole sign-off and the project's own
checks, then for 1.1 the patched copy, its synthesis, the ECO on the 1.0
final database, its views, the whole sign-off of
`signoff/seaward_me-searched.toml` and the own checks on the ECO layout.
Other targets: `make synth`, `make place`, `make finish`, `make eco`,
`make views` (and `make update-views` to renew the committed ones),
`make check-views`, `make checks`, `make picture`, `make edges`,
`make bench`, `make equivalence`, and for 1.1 the `eco-*` targets listed in
`eco/README.rst`. A stage reruns when the content of its inputs changes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS signs the block off. Synthesis, the place-and-route tool,
the simulator and the equivalence checker are named, with their versions and
the step each runs, in `tools/README.rst`. OpenROAD, Verilator, KLayout and
Python 3 do the rest, and the ASAP7 platform of OpenROAD-flow-scripts
provides the cells and macro views.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `seaward_me` |
| `tb/` | the testbench, scan and reset benches, macro and clock-gate models |
| `model/`, `tests/cases/` | reference model and the generated bench cases |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, finish, ECO, view and picture stages, pin order |
| `views/` | the committed LEF abstract and the SS and FF timing models |
| `tools/` | tool-specific scripts and the make include |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `scripts/` | own checks, reports and the CI steps |
| `doc/` | specification, interface, integration notes, review table, bench, model and check notes |
| `runs/` | run table, records and the layout picture |

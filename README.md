# seaward-me

seaward_me is the integer motion search engine of one AV1 encode pipe. For
each 16x16 luma block it searches reference 0 over -8..+7 full pel, projects
the best vector to the six other references by order-hint distance, ranks
them by the cost at their projected position, and searches those within a
programmed margin of the best. It is a flat ASAP7 hard macro for 1.5 GHz with
eight 64x256 window macros and two 64x64 block-buffer macros, and the
transcoding chip carries eight of them.

<img src="runs/final.png" width="300" alt="routed seaward_me: two columns of window macros around the array channel, block buffers by the west pin wall">

## Targets and results

The RTL is frozen at commit dc2ca39. Layout and sign-off figures come from
the run recorded as "First route and whole sign-off" in `runs/` (RTL of
dc2ca39, flow of d8297b7); the records give the reports behind them.

| target | specification | measured | state |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, 5% OCV | 667 ps, slack >= 0 | sign-off slack passes in func and shift at SS, TT and FF; flow +15.1 ps setup at SS | met |
| hold at FF | slack >= 0 | flow +5.4 ps; sign-off passes | met |
| `running_best` group at SS | slack >= 0, no exception | +105.9 ps on the routed layout, no exception touches it (own check) | met |
| throughput | cycles_per_ref x R / 16 <= 256 | 256.3 at R = 16, 512.3 at R = 8 (bench workload on random traffic, commit ff6ed4e) | not met: the stall of the four block entries (specification, Known limit) |
| IR drop, static | 3% per rail | VDD 2.43%, VSS 2.04% | met |
| power | -- | 143.6 mW on the workload at 667 ps (estimate: the SRAM views are typical only) | -- |
| SLVT share | <= 28% of cells | 2.4% of 80,574 cells (own check) | met |
| utilization | 62% start | 70.2% after routing (own check) | -- |
| port-register clocks | 5% of the period or 30 ps of the mean | core_clk farthest +28.4 ps at FF, apb_clk -2.0 ps (own check) | met |
| scan | 16 chains, balanced within one clock | 15 of 1,297 or 1,298 on core_clk, one of 652; every chain flushed on the routed netlist (own check) | met |
| outline | 1.4:1, long side west, 62% at freeze | die 167.886 x 235.170 um, core 163.566 x 230.850 um | frozen |
| pins | 487 west in bit order, rest south | all 15 floorplan checks pass | met |
| layers | signals up to M7, power M8/M9 | signals M2-M7, power M8/M9 | met |
| size | about 80,000 placed instances | 62,967 synthesized, about 84,900 placed with taps, tree and repair | -- |
| routing, DRC, LVS | no violation | 0 overflow, 0 router violations; sign-off routing, DRC and LVS pass | met |
| mutants | 26 of 30, 14 of 20 | 25 of 30, 16 of 20 | open |
| crossings | every crossing with its scheme | reset scheme fails through the test-mode bypass | open |

## What is closed and what is open

Closed: the specification, interface, review table and integration notes
(`doc/`), the reference model and its cases, the self-checking testbench
(12 runs, all passing on the RTL, coverage above 90%), the full-size RTL,
the constraints for both modes, synthesis, equivalence of the synthesized
and the routed netlists with the RTL, floorplan, power grid, scan insertion
and stitching, placement, clock trees, routing, fill, the GDS, the ECO
stage and the hand-off views.

Open, each listed in `signoff/pending`: the mutant check catches 25 of 30
mutants against a bar of 26, and the crossing check follows the raw resets
through the test-mode bypass of the reset synchronizers. The last whole
sign-off run, which recorded `runs/signoff.csv`, ended SIGNOFF OPEN: 26
checks passed and these two stand open. The design is not
signed off: no whole sign-off run has given SIGNOFF PASS.

## Running

The test command, which CI runs:

    make ci

It checks that the bench cases are current, runs sign-off's lock, design,
bench, coverage and mutant checks, synthesizes, proves the netlist equal to
the RTL, places the design, runs the early sign-off on the placed DEF, holds
the placed design to the floorplan and scan targets, builds the clock trees,
routes and finishes the layout, holds the routed report to its bars and
proves the routed netlist equal to the RTL. It prints one line per step and
ends on a count.

`make signoff` rebuilds everything from the RTL to the GDS, runs the ECO,
writes the views, runs the whole sign-off and the project's own checks.
Other targets: `make synth`, `make place`, `make finish`, `make views`,
`make checks`, `make bench`, `make equivalence`.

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
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, finish, ECO and view stages, pin order |
| `tools/` | tool-specific scripts and the make include |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `scripts/` | own checks and the CI steps |
| `doc/` | specification, interface, integration notes, review table, bench, model and check notes |
| `runs/` | run table and records |

# seaward-me

seaward_me is the integer motion search engine of one AV1 encode pipe. For
each 16x16 luma block it searches reference 0 over -8..+7 full pel, projects
the best vector to the six other references by order-hint distance, ranks
them by the cost at their projected position, and searches those within a
programmed margin of the best. It is a flat ASAP7 hard macro for 1.5 GHz with
eight 64x256 window macros and two 64x64 block-buffer macros, and the
transcoding chip carries eight of them.

<img src="runs/place.png" width="300" alt="placed seaward_me: two columns of window macros around the array channel, block buffers by the west pin wall">

## Targets and results

Figures are from commit ecdf6ba (RTL of 8ce4a62) unless a row says
otherwise; the run records in `runs/` give the reports behind them.

| target | specification | measured | state |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, 5% OCV | 667 ps | WNS -136.5 ps after placement, ideal clocks | open |
| `running_best` group at SS | slack >= 0, no exception | +55.1 ps after placement | met at placement |
| throughput | cycles_per_ref x R / 16 <= 256 | 256.0 at R = 16 (bench workload) | met, no margin |
| SLVT share | <= 28% of cells | 7.6% (synthesis) | met |
| outline | 1.4:1, long side west, 62% start | 167.454 x 234.630 um die, 61.9% | met, not frozen |
| utilization after placement | -- | 67.0% | -- |
| pins | 487 west in bit order, rest south | all 15 floorplan checks pass | met |
| layers | signals M1-M7, power M8/M9 | signals M2-M7, power M8/M9 | met |
| cells | about 80,000 placed instances | 65,343 synthesized, 75,347 placed | -- |
| hold at FF, IR drop 3%, DRC, LVS | sign-off | not run | open |

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), the
reference model and its cases, the testbench (12 runs, all passing on the
RTL), the full-size RTL, the constraints for both modes, synthesis,
equivalence of the synthesized netlist with the RTL, the floorplan, power
grid, scan insertion and placement, and the early sign-off of the placed
design.

Open: placed timing is 136.5 ps short of the clock; the clock tree, routing,
GDS and a whole sign-off run have not been made; the mutant check catches
23 of 30 mutants, below its bar of 26; the RTL is not frozen. The design is
not signed off.

## Running

The test command, which CI runs:

    make ci

It checks that the bench cases are current, runs sign-off's lock, design,
bench and mutant checks, synthesizes, proves the netlist equal to the RTL,
places the design, runs the early sign-off on the placed DEF and holds the
placed design to the floorplan and scan targets. It prints one line per step
and ends on a count.

Other targets: `make synth`, `make place`, `make bench`, `make equivalence`,
`make check-floorplan`.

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
| `tb/` | the testbench, macro and clock-gate simulation models |
| `model/`, `tests/cases/` | reference model and the generated bench cases |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement stages, pin order |
| `tools/` | tool-specific scripts and the make include |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/` | own checks (floorplan and scan targets, CI steps) |
| `doc/` | specification, interface, integration notes, review table, bench and model notes |
| `runs/` | run table and records |

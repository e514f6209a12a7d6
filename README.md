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

Each column comes from one whole sign-off and the project's own checks on
that layout. Release 1.0: the recorded run of commit 22b4e2b, whose figures
the run on e71a325 repeated exactly on a layout rebuilt from an empty build
folder (`runs/06_views_and_record.rst`, `runs/08_functional_eco.rst`).
Release 1.1: the recorded run of the ECO configuration on 8fde498, whose
figures the release run on e71a325 repeated (`runs/08_functional_eco.rst`).
Release 1.2, the 1.6 GHz grade: the recorded run of
`signoff/seaward_me_1600.toml` on 22dd892 and the release run on 85a41b5
(`runs/10_grade_layout.rst`). Release 1.3, the low-power release: the
recorded run of `signoff/seaward_me_lp.toml` on d7230d6 and the release run
on 20031e0 (`runs/11_lp_layout.rst`, `runs/12_lp_grid.rst`). Release
1.4, STATUS.REFUSED and REVISION in metal alone: the recorded run of
`signoff/seaward_me_lp-refused.toml` on efa18ec on the spare-cell base,
whose own recorded run on fb576fc passed too, and the release run on
726765e (`runs/13_spares_refused.rst`). In the end-to-end `make signoff`
on 726765e, each release's record check found its figures equal to the
recorded ones, so the columns are that run's figures too. Release 1.5,
the crossings mended: the recorded run of
`signoff/seaward_me_lp_crossings.toml` on d1c59a5, whose figures the
release run on 1e5e274, in a clean checkout, compared equal
(`runs/14_crossings.rst`). Release 1.6, overlapping resets mended: the
recorded run of `signoff/seaward_me_lp_resets.toml` on feea493
and the release run on b130879, in a clean checkout, which compared it equal (`runs/15_resets.rst`). `runs/signoff.csv` holds the
recorded figures of all eight.

| target | specification | 1.0 | 1.1 | 1.2 (1.6 GHz grade) | 1.3 (low power) | 1.4 (REFUSED, metal only) | 1.5 (crossings mended) | 1.6 (resets mended) |
|---|---|---|---|---|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, 5% OCV | 667 ps (1.0, 1.1), 625 ps (1.2), slack >= 0 | +17.7 ps (TT +143.3, FF +175.6) | +17.1 ps (TT +135.8, FF +170.2) | +6.9 ps (TT +87.9, FF +122.6) | +31.8 ps (TT +143.0, FF +176.5) | +31.6 ps (TT +142.9, FF +175.7) | +28.8 ps (TT +105.5, FF +148.1) | +28.2 ps (TT +126.2, FF +157.0) |
| setup in shift | slack >= 0 | +506.5 ps | +237.5 ps | +425.5 ps | +463.1 ps | +424.7 ps | +437.6 ps | +475.1 ps |
| hold | slack >= 0 at every corner | +8.2 ps at FF | +8.2 ps at FF | +8.9 ps at FF (TT +15.9, SS +20.0) | +9.0 ps at FF (TT +14.6, SS +26.2) | +8.1 ps at FF (TT +14.5, SS +22.8) | +13.4 ps at FF (TT +21.2, SS +31.5) | +9.9 ps at FF (TT +20.9, SS +31.3) |
| `running_best` group at SS | slack >= 0, no exception | +61.2 ps (own check) | +61.0 ps (own check) | +120.8 ps (own check) | +64.7 ps (own check) | +64.7 ps (own check) | +80.8 ps (own check) | +88.8 ps (own check) |
| throughput | cycles_per_ref x R / 16 <= 256 | 256.0 | 256.0 | 256.0 | 256.0 | 256.0 | 256.0 | 256.0 |
| IR drop, static | 3% per rail | VDD 2.43%, VSS 2.04% | VDD 2.43% | VDD 2.58%, VSS 2.16% | VDD 2.10%, VSS 1.93% at a block buffer | VDD 2.10%, VSS 1.93% at a block buffer | VDD 2.10%, VSS 1.93% at a block buffer | VDD 2.10%, VSS 1.93% at a block buffer |
| power on the workload, TT | -- | 143.4 mW at 667 ps | 143.4 mW at 667 ps | 152.4 mW at 625 ps | 136.2 mW at 667 ps; standard cells 60.47 mW (goal 60.8; 1.1: 67.61) | 136.2 mW at 667 ps; standard cells 60.47 mW | 136.1 mW at 667 ps; standard cells 60.29 mW | 136.2 mW at 667 ps; standard cells 60.42 mW |
| die area | at most 39,482 um2 | 39,481.8 um2 | the same | the same | the same | the same | the same | the same |
| drop-in | same die, pins, order and supply | -- | LEF equal to 1.0's | LEF equal to 1.1's, pins frozen by sign-off | LEF equal to 1.1's, pins frozen by sign-off | LEF equal to 1.1's; base layers frozen against the spare-cell base | LEF equal to 1.1's, pins frozen by sign-off | LEF equal to 1.1's, pins frozen by sign-off |
| SLVT share | <= 28% of cells (1.2: 20% kept) | 4.6% of 85,479 | -- | 8.7% of 88,897 | 5.4% of 76,373 | 5.3% of 77,333 (spares included) | 4.5% of 76,697 (spares included) | 3.9% of 77,137 (spares included) |
| utilization | 62% start | 72.2% | -- | 72.8% | 70.4% | 70.7% (spares included) | 70.6% (spares included) | 70.7% (spares included) |
| scan | 16 chains, balanced within one clock | 15 x 1,386/1,387 on core_clk, 1 x 652 on apb_clk | chain 6 at 1,407 | 15 x 1,387/1,388, 1 x 652 | 15 x 1,387/1,388, 1 x 652, ordered by clock net | 15 x 1,387/1,388, 1 x 653 (REFUSED added) | 15 x 1,387/1,388, 1 x 654, ordered by clock net | 15 x 1,387/1,388, 1 x 652, ordered by clock net |
| synthesized cells | about 80,000 placed | 67,562 | 67,417 | 68,114 (target 590 ps) | 61,871 (632 clock gates) | 62,052 (reference only; the layout takes 14 spares) | 62,140 (632 clock gates) | 61,658 |
| routing, DRC, LVS | no violation | pass | pass | pass | pass | pass | pass | pass |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | 26 of 30, 17 of 20 | 26 of 30, 17 of 20 | 26 of 30, 16 of 20 | 26 of 30, 16 of 20 | 26 of 30, 16 of 20 | 26 of 30, 16 of 20 |
| ECO goals | 1.1: added <= 600, moved 0, rerouted <= 3,000; 1.4: no cell added, removed, resized or moved, rerouted <= 46 | -- | 556, 0, 2,654 | -- | -- | added 0, removed 0, resized 0, moved 0, rerouted 38 (at most 46) | -- | -- |
| sign-off | SIGNOFF PASS | PASS, 30 passed | PASS, 31 passed (release) | PASS, 31 passed (release) | PASS, 30 passed (release) | PASS, 30 passed (release) | PASS, 30 passed (release) | PASS, 30 passed (release) |

Closed: releases 1.0 to 1.6 and the spare-cell base are signed off
(SIGNOFF PASS), and the project's own checks (scan shift through every
chain, the four-state reset, Vt mix, utilization, port-register clocks and
`running_best`) pass on all eight layouts. `signoff/pending` is empty.

Release 1.6 mends what release 1.5 still did when the two resets came a
few cycles apart: an APB reset acting while the APB side still saw the
engine's reset level started a frame that nobody started, and an engine
reset 13 to 20 ns after the APB domain had left reset set DONE with no
frame or lost a real one. Each sender now raises a clear level one cycle
before it clears its toggle, and the receiver ignores the toggle while it
sees that level. The APB side clears only while its reset lasts past the
next edge, and the engine only while it sees the APB reset itself, taken
one cycle ahead of the APB domain's exit. The interface defines both
resets at once at the pins (each pin falls before the other domain has
left reset), and every other pair of resets creates and loses no event. A
fourth fault, shared by releases 1.0 to 1.5, is mended too: a frame that
ended late in an APB reset could set DONE after a START that followed the
reset. The change is `eco/resets.patch`, applied after release 1.5's
patches. The bench's new sweeps (`apb_reset_overlap`, `core_reset_overlap`,
folded into sign-off's `apb_reset` and `core_reset`) fail on release 1.5's
RTL and pass on 1.6's, where the whole list passed 23 of 23 at 16 and at 8
array rows, and the crossing bench (`make resets-crossing`) passes at five
clock ratios and fails on the RTL without the engine's clear mask. Release
1.6 is laid out anew by release 1.3's flow (`flow/resets`) with spare
islands. Its LEF equals release 1.1's. The recorded sign-off on feea493
passed 30 checks (SIGNOFF PASS), with the standard cells at 60.42 mW
against the goal of 60.8 mW, and the own checks pass 6 of 6.
The release run on b130879, in a clean checkout after CI had rebuilt the
layouts there, passed 30 and compared the record 19 of 19 (SIGNOFF PASS).
Outside the project's home it has no lock to compare, so the lock check
stood as not applicable there; the record run compared it (2 of 2).
CI (`make ci`) passed 47 of 47 steps on a clean clone of b7b92fe with an
empty home folder in 46 minutes, beside the record run, and rebuilt the
final DEFs byte for byte: 1.0 0584ae26..., 1.2 25d1acb3..., 1.3
4f01ed0b..., 1.6 before the spares da273259... and with them bb38fe8c...
(the signed-off layout). It passed 47 of 47 again on a clean clone of
dd8c7c4 in 46 minutes with the same hashes. Later commits change documents
only.
Release 1.5's layout is not rebuilt any more. Its targets
(`flow/crossings`, `signoff/seaward_me_lp_crossings.toml`) stay in the
tree, outside the build and CI, and run at commit abd7dfe (`make
signoff-1.5`).

Release 1.5 mends three faults of the clock and reset crossings of release
1.4. A START in the first four APB cycles after an APB reset was accepted
and lost, and BUSY stayed 1. An engine reset up to about 20 core cycles
after a frame's last beat lost the frame's DONE. An engine reset could
clear SEARCHED while a read sampled it. Each sending toggle now keeps its
value through its own domain's reset and is cleared only while both resets
act, the done event leaves at the edge that takes the last beat, and the
engine clears SEARCHED only while CORE_RESET reads 1, which the read
multiplexer also gates. The change is `eco/crossings.patch`, applied after
release 1.4's patches, and the specification derives the clock ratio
that the crossings need (`core_clk` at least seven times as fast as
`apb_clk`). The bench checks of the fix fail on release 1.4's RTL and pass
on 1.5's (`runs/14_crossings.rst`). Release 1.5 is laid out anew by release
1.3's flow (`flow/crossings`) and then given spare islands, as release 1.3
was. Its LEF equals release 1.1's. The recorded sign-off on d1c59a5
passed 30 checks (SIGNOFF PASS), with the standard cells at
60.29 mW against the goal of 60.8 mW, and the own checks pass 6 of 6. The
release run on 1e5e274, in a clean checkout, passed 30 and compared the
record 19 of 19 (SIGNOFF PASS). Outside the project's home it has no lock
to compare, so the lock check stood as not applicable there; the record
run compared it (2 of 2). The bench's whole list passed 21 of 21 at 16 and
at 8 array rows.
CI passed 45 of 45 steps on a clean clone of 69d8300 and rebuilt its
final DEFs byte for byte (1.5 before the spares 7ac8593d... and with them
a7eabe64...).
Release 1.4's metal-only change is not rebuilt any more. Its scripts
(`flow/refused`, `scripts/eco_map.py`, `scripts/compare_masks.py`, the
configurations of the spare-cell base and of release 1.4) stay in the tree,
outside the build and CI, and run at commit 434914c (`make signoff-spares
signoff-1.4`).

Release 1.4 adds STATUS bit 4, REFUSED, and PARAMS bits 15:8, REVISION
(reads 1), in the metal masks alone. The spare-cell base is release 1.3's
routed layout with 960 spare cells in 40 islands in its free sites, every
row site within 23.9 um of an island, with no cell of 1.3 moved and no
wire of 1.3 rerouted; its recorded sign-off on fb576fc passed 30 checks
(SIGNOFF PASS) with the power goal (60.471 mW, margin 0.33 mW; the spares
draw 1.0 uW of leakage). Release 1.4 reconnects 14 spares of two islands
at the APB registers and reroutes 38 nets with every other wire held.
Sign-off's frozen check finds the base layers unchanged (no cell added,
removed, resized or moved), and the project's mask comparison lists only
M2 to M6 and V1 to V5 as changed. REFUSED joins the `apb_clk` chain, which
shifts through 653 flip-flops. The recorded sign-off of release 1.4 on
efa18ec passed 30 checks (SIGNOFF PASS) with 38 nets rerouted against a
bound of 46 and the power goal (60.472 mW). In a clean checkout of
726765e, `make signoff` (379 minutes at eight jobs) rebuilt every layout
from the committed files and signed off each release in turn, each ending in SIGNOFF PASS: 1.0 with 29
passed, 1.1 with 30, 1.2 with 30, 1.3 with 30, the spare-cell base
with 30 (with no wire of 1.3 moved) and release 1.4 with `--release`,
30 passed and record 19 of 19 compared. The project's own checks passed 6 of 6 on each layout, and the mask
comparison passed on 1.4. Outside the project's home there is no lock to
compare, so the lock check stood as not applicable there. CI (`make ci`)
passed 41 of 41 steps on a clean clone of d8b9799 with an empty home
folder in 35.5 minutes, and again on a clean clone of 726765e in 62.7
minutes beside that sign-off run. Both rebuilt the final DEFs byte for
byte: 1.0 0584ae26..., 1.2 25d1acb3..., 1.3 4f01ed0b..., the base
94e0af0b..., 1.4 1ad99c0a.... Commits up to 434914c change documents only.
In a clean checkout of 20031e0, `make signoff-1.2` rebuilt releases 1.0 to
1.2 and signed each off (SIGNOFF PASS each: 1.0 with 29 passed, 1.1 and 1.2
with 30, each record 18 of 18 compared), with the own checks at 6 of 6 on
each layout. In the same checkout, release 1.3's views and design were
built and its configuration was run with `--release` in place of the plain
run of `make signoff-1.3`, and `make lp-checks` passed 6 of 6. The lock
check is not applicable in a checkout outside the project's home, so it is
not counted there.

Release 1.3 meets its power goal and the IR drop limit. Its first layout
(4a0849b) read 3.43% of IR drop at the block buffer `u_rf_right`, because
only one M9 strap of each net crosses it under the channel. The release now
keeps that floorplan and gives the block buffers a supply grid of their
own, an M8 strap over each of their M4 supply lines with a via stack at the
line's middle (`flow/lp/pdn.tcl`). The drop is 2.10% on VDD and 1.93% on
VSS, and the standard cells take 60.47 mW on the workload at TT against the
goal of 60.8 mW (release 1.1: 67.61 mW). The recorded sign-off on d7230d6
passed 30 checks (SIGNOFF PASS), and the release run on 20031e0, in a clean
checkout, passed 30 and compared the record 19 of 19 (SIGNOFF PASS).
Outside the project's home that run has no lock to compare, so the lock
check stood as not applicable there; the record run compared it (3 of 3).
Its own checks (`make lp-checks`) pass 6 of 6. CI (`make ci`) passed 32 of
32 steps on a clean clone of 20031e0 with an empty home folder in 26.5
minutes, beside the release run, and rebuilt the final DEFs of 1.0, 1.2 and
1.3 byte for byte (1.0 0584ae26..., 1.2 25d1acb3..., 1.3 4f01ed0b..., the
signed-off layout).

Open:

- When both resets act at once (each pin falls before the other domain
  has left reset), both toggles are cleared, and a START or DONE on its
  way between the domains may be lost. The interface and the integration
  notes say so. A reset of one domain alone loses none.
- The crossings' timing arguments (the clear levels, the clock ratio) rest
  on the specification's reasoning, on the bench's sweeps at the rated
  clocks and on the crossing bench's random runs at five clock ratios,
  which judges lost events only against wide windows. No formal check of
  the crossings was run, and sign-off's crossing check judges their
  structure only. Simulation never resolves a synchronizer late, so the
  fifth-edge exit is allowed by the bench but never seen.
- The fourth fault of release 1.6's review (a late DONE after an APB
  reset) was seen at APB clocks of 10 ns and more; at the rated clocks it
  rests on reasoning, and no bench run aims a START at that cycle.
- The power margin of release 1.6 is 0.38 mW (60.42 mW against 60.8 mW).
- The project's own equivalence proof of the routed 1.4 netlist against
  the patched RTL ended undecided after 2,308 s. Sign-off's equiv and rtl
  checks passed on it, and the proof of 1.4's synthesized netlist passes
  in CI.
- Release 1.4's new scan path into REFUSED has +9.0 ps of hold at FF in
  the flow's own timing, just under the 10 ps that the flow keeps for
  chip-level timing. It only shifts, and no spare buffer was spent on it.
- **Release 1.3's power margin** is 0.33 mW, short of the 1.4 mW that we
  aimed for. The tree's leaf bound caused the largest swing between
  layouts of one netlist (1.8 mW) and is now set against it, but the
  spread is not gone. The next lever is the 1,363 flip-flops with an
  enable that stay ungated (1.50 mW), 1,012 of them behind a synchronous
  clear (`runs/12_lp_grid.rst`). The macros' clock gating would save about
  48 mW by the models alone, outside the goal, and was not done.
- Mutants 94, 96 and 101 of the control draw survive and change nothing at
  the ports, and 1, 4, 5 and 25 of the main draw survive (25 is numbered
  26 in the draw of the patched copy), each with its reason in the
  verification notes. Release 1.3's draw has one more control survivor,
  102, a copy of a load condition that the power patch made, which no
  input can observe because reference 6 is always a block's last seed
  (verification notes, "Mutant 102 of release 1.3").
- The saturation of SEARCHED is seen only in the `searched` run of
  `tb/run_bench.sh`, which forces the counter from a wrapper, not in
  sign-off's bench.
- The routed 1.1 netlist's own equivalence proof did not finish in its
  2,505 s budget; sign-off's equiv and rtl checks passed on it. The grade's
  routed netlist is proved equal to the patched RTL in 21 s, in CI.
- The grade closes with +6.9 ps at SS. Its worst paths are the window
  registers of rows 5 to 10, which stand in the channel while the rest of
  those rows stands west of the west column. The fence and the wider
  channel that were planned against this lost more than they gained at
  placement (`runs/09_grade_floorplan_trials.rst`). The window leaves of
  those rows also arrive 8 to 19 ps after the rows' ungated leaves at SS;
  a buffer on the ungated leaves overshot by two to three times, so that
  balance stays open (`runs/10_grade_layout.rst`).
- The grade's placement reads -89.7 ps at SS with ideal clocks, outside
  the 3% (19 ps) that the plan judged placement by. The bound on wire
  length leaves small repeaters on long selects there, which the tree
  stage's timing repair resizes (+13.0 ps after it). A timing repair in
  placement itself read +35.9 ps but ended at -44.5 ps after the ECO, so
  it was not kept (`runs/10_grade_layout.rst`).
- The SRAM macros have typical-only timing and no layout in the kit, so
  every macro path, the power and the IR drop are estimates, and DRC and
  LVS did not look inside the macros. DRC ran on 82 of the die's 408
  windows.

## Releases

| release | commit | sign-off | contents |
|---|---|---|---|
| 1.0 | ee87184 | `signoff run --release` on 5477558: SIGNOFF PASS, 30 passed, record 18 of 18 compared; commits up to ee87184 change documents only | the block as described above, views `views/seaward_me*` |
| 1.1 | e71a325 | `signoff run signoff/seaward_me-searched.toml --release` on e71a325: SIGNOFF PASS, 31 passed, record 18 of 18 compared | 1.0 and the read-only SEARCHED register at 0x030, laid into the routed 1.0 database as a functional ECO; views `views/seaward_me_1.1*` |
| 1.2 | 85a41b5 | `signoff run signoff/seaward_me_1600.toml --release` on 85a41b5: SIGNOFF PASS, 31 passed, record 18 of 18 compared; later commits change documents, CI and a check's self-test only | release 1.1's function laid out anew for core_clk at 625 ps (the 1.6 GHz grade), a drop-in for 1.1; views `views/seaward_me_1.1.lef` (unchanged) and `views/seaward_me_1600_*.lib` |
| 1.3 | 20031e0 | `signoff run signoff/seaward_me_lp.toml --release` on 20031e0, in a clean checkout: SIGNOFF PASS, 30 passed, record 19 of 19 compared; later commits change documents only; the first layout, on 4a0849b, failed the IR drop (`--release`: 30 passed, record 19 of 19, SIGNOFF FAIL) and was not released | release 1.1's function laid out anew at 667 ps for less standard-cell power, a drop-in for 1.1; views `views/seaward_me_1.1.lef` (unchanged) and `views/seaward_me_lp_*.lib` |
| 1.4 | 726765e | `signoff run signoff/seaward_me_lp-refused.toml --release` on 726765e, in a clean checkout by `make signoff`: SIGNOFF PASS, 30 passed, record 19 of 19 compared; commits up to 434914c change documents only, and from c7d5b30 on its metal-only change is outside the build; the record on efa18ec passed 30 | release 1.3 with STATUS.REFUSED and PARAMS.REVISION, made in metal alone on the spare-cell base (`signoff/seaward_me_lp_spares.toml`, recorded on fb576fc: SIGNOFF PASS, 30 passed); views `views/seaward_me_1.1.lef` (unchanged), `views/seaward_me_lp-refused_*.lib` and the spare-cell list `views/seaward_me_lp_spares_cells.txt` |
| 1.6 | b130879 | `signoff run signoff/seaward_me_lp_resets.toml --release` on b130879, in a clean checkout: SIGNOFF PASS, 30 passed, record 19 of 19 compared; the record on feea493 passed 30; later commits change documents only | release 1.5's function with overlapping resets mended (`eco/resets.patch`), laid out anew by release 1.3's flow with spare islands, a drop-in for 1.5; views `views/seaward_me_1.1.lef` (unchanged), `views/seaward_me_lp_resets_*.lib` and the spare-cell list `views/seaward_me_lp_resets_spare_cells.txt` |
| 1.5 | 1e5e274 | `signoff run signoff/seaward_me_lp_crossings.toml --release` on 1e5e274, in a clean checkout: SIGNOFF PASS, 30 passed, record 19 of 19 compared; the record on d1c59a5 passed 30; later commits change documents only, and from 96a59e3 on its layout is outside the build | release 1.4's function with the reset crossings mended (`eco/crossings.patch`), laid out anew by release 1.3's flow with spare islands, a drop-in for 1.4; views `views/seaward_me_1.1.lef` (unchanged), `views/seaward_me_lp_crossings_*.lib` and the spare-cell list `views/seaward_me_lp_crossings_spare_cells.txt` |

Release 1.1 counts the searched result beats of each frame for firmware
(`eco/README.rst`). The RTL of 1.0 stays in `rtl/`, and the change with its
bench, model, cases and documents is `eco/searched.patch`, which make
applies to a copy. The ECO adds 22 registers, 506 gates, one clock buffer
and 27 repair buffers, removes 466 gates, moves no cell of 1.0 and reroutes
2,654 nets by sign-off's count. Chain 6 grows to 1,407 flip-flops.

Release 1.2 is the patched RTL of 1.1, synthesized for 590 ps and laid out
for 625 ps by the flow in `flow/1600` with the constraints in
`constraints/1600`, in 1.0's floorplan with the south pins taken from the
1.1 abstract. Sign-off's frozen check holds its ports, pins, pin order and
outline to the 1.0 final DEF, and its LEF equals the 1.1 LEF. The
specification's section "The 1.6 GHz grade" gives the plan, and the
integration notes give what the grade changes for the chip. Its unit
picture is `runs/units_1600.png`.

Release 1.3 is the patched RTL of 1.1 with the power patch
`eco/lp.patch` (six clock gates on registers that hold for long
stretches), synthesized with clock gating from register enables and laid
out by the flow in `flow/lp` with release 1.0's constraints. The west
window column stands 22 um further west and the block buffers under the
channel, so that the array stands whole in the channel (97.5% of its
flip-flops at placement); the scan chains are ordered by clock net after
the tree; the tree's leaves come from the register clusters; the block
buffers have a supply grid of their own. Hold buffers fell from 10,356 to
5,359. The specification's section "The low-power
release" gives the plan and the review; its unit picture is
`runs/units_lp.png`.

Release 1.4 is release 1.3's layout with spare cells, changed in metal
alone. `flow/spares` adds the islands to the 1.3 layout and routes their
tie nets in a session that holds every other wire; `eco/refused.patch`
carries the RTL, bench and interface change; `flow/refused/change.py`
maps it onto spares, and `scripts/eco_map.py` finds the base's nets that
it reads and checks the mapped gates by simulation. The specification's
section "Spare cells and metal-only changes" gives the mix, the spacing,
the tie-offs and the steps of a change, and `runs/units_spares.png` shows
the islands over the units.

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
on the 1.0 layout, whose routed report it holds to the same bars. For the
1.6 GHz grade it synthesizes the patched RTL, places it, runs the early
sign-off and the floorplan check, runs the flow through the ECO stage,
holds the routed report to the same bars and proves the routed netlist
equal to the patched RTL, and it does the same for releases 1.3 and 1.6,
after sign-off's design and bench checks on each patched copy and the
proof of each clock-gated netlist. For release 1.6 it also runs the
crossing bench and its self-test, and then adds the spare islands, checks
that no wire moved and holds the final routed report to the same bars. It prints one line per step and ends on a count.

`make signoff` builds and signs off the releases: for 1.0 everything
from the RTL to the GDS, the views, the whole sign-off and the project's own
checks, then for 1.1 the patched copy, its synthesis, the ECO on the 1.0
final database, its views, the whole sign-off of
`signoff/seaward_me-searched.toml` and the own checks on the ECO layout,
then for 1.2 the grade's synthesis and layout, its views, the whole
sign-off of `signoff/seaward_me_1600.toml` and the own checks on its
layout, then the same for 1.3 with `signoff/seaward_me_lp.toml` and for
1.6 with `signoff/seaward_me_lp_resets.toml`, the latter with the check
that the spares moved no wire. `make signoff-1.6` also runs alone.
Other targets: `make synth`, `make place`, `make finish`, `make eco`,
`make views` (and `make update-views` to renew the committed ones),
`make check-views`, `make checks`, `make picture`, `make edges`,
`make bench`, `make equivalence`, for 1.1 the `eco-*` targets listed in
`eco/README.rst`, for the grade the `grade-*` targets of
`flow/1600/grade.mk`, for release 1.3 the `lp-*` targets of
`flow/lp/lp.mk`, for the spare islands the `spares-*` targets of
`flow/spares/spares.mk` and for release 1.6 the `resets-*` targets of
`flow/resets/resets.mk`. A stage reruns when the content of its inputs changes.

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
| `constraints/` | SDC by mode (`func`, `shift`), and the grade's in `constraints/1600` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, finish, ECO, view and picture stages, pin order; the grade's stages and settings in `flow/1600`, release 1.3's in `flow/lp`, the spare islands' in `flow/spares`, release 1.6's targets in `flow/resets`, and release 1.5's targets in `flow/crossings` and release 1.4's metal-only change in `flow/refused` (both outside the build) |
| `views/` | the committed LEF abstracts, the SS and FF timing models and the spare-cell list |
| `tools/` | tool-specific scripts and the make include |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `scripts/` | own checks, reports and the CI steps |
| `doc/` | specification, interface, integration notes, review table, bench, model and check notes |
| `runs/` | run table, records and the layout picture |

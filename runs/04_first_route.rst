First route and whole sign-off
==============================

The frozen RTL (dc2ca39) through every stage at full size with eight
threads, then a whole ``signoff run`` in both modes at SS, TT and FF, and the
project's own checks. The flow is that of d8297b7; the same flow and RTL ran
again from a clean clone in the CI run and gave the same layout figures.

Layout
------

The picture in ``runs/final.png`` is drawn by ``flow/image.tcl`` from the
final DEF at 0.25 um a pixel, supplies hidden.

=============================== =====================================
figure                          value
=============================== =====================================
placement, SS, ideal clocks     WNS +7.0 ps
clock tree                      core_clk 234 to 301 ps at SS, the SRAM
                                clock pins on the register tree;
                                apb_clk 101 to 121 ps
after the tree, repaired        setup +20.5 ps at SS, hold +5.9 ps at FF
global route                    overflow 0
detailed route                  0 violations, 148 s (118 s detailed)
routed, extracted               setup +15.1 ps at SS, hold +5.4 ps at FF,
                                0 slew, capacitance or fanout misses
placed instances                84,866 with 4,282 taps, 41,724 fillers
                                and 41,524 decaps apart
utilization                     70.2%
=============================== =====================================

Two earlier route runs decided the floorplan's macro spacing. With the
window macros abutted, the router left 13 violations, 9 of them metal
spacing between pins at a macro's corner and the neighbouring macro's
obstruction, 2 end-of-line spacing and 2 shorts between the block-buffer
macros. With the macros 0.96 um apart, global routing took the gaps as
horizontal channels and overflowed by 3 tracks there::

   violation type: Horizontal congestion
   comment: capacity:23 usage:24 congestion:1
   bbox = (75.2400, 185.8200) - (75.8100, 186.3900)

Closing the gaps to signals on M2 to M4, with 1.5 um left open at each end
for the corner pins, gave 0 overflow and 0 violations.

Sign-off
--------

``signoff run signoff/seaward_me.toml`` took about 50 minutes with eight
jobs. Excerpts::

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        1 of 1 items passed
   FAIL  structure    5 of 7 items passed
   FAIL  crossings    4 of 6 items passed
   FAIL  mutants      1 of 2 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL seaward_me (not signed off): 25 passed; failed: mutants, structure, crossings, record

   figures: power_mw=143.59 setup_slack_ns=0.021563 hold_slack_ns=0.004932
            die_area_um2=39482 cell_area_um2=13482 wire_length_um=8.3036e+05

Static IR drop at the workload's power, fed at the M9 straps: VDD 2.43%,
VSS 2.04% (worst 17.0 mV and 14.3 mV).

The structure check found 18 unread APB inputs (the two low address bits
and write-data bits 31 to 16) and an allow entry that matched nothing. Both
are fixed in the configuration. The crossing check found a shift-mode entry
that matched nothing (removed) and, in func, the raw resets reaching the
reset trees: the test-mode bypass of each reset synchronizer is built from
gates that the search does not hold at test_mode = 0. This stays open.

Own checks
----------

On the routed layout of the CI run (``make checks``)::

   PASS vt_mix: SLVT 2.4% of 80574 cells (limit 28%)
   PASS utilization: 70.2% of the core 163.566 x 230.850 um
   PASS running_best slack: 105.9 ps at slow (SS)
   PASS port_clock core_clk fast: 501 pin registers, farthest +28.4 ps, limit 33.4 ps
   PASS scan_shift chain 0: 1297 flip-flops, inverting
   PASS scan_shift chain 15: 652 flip-flops, not inverting
   reset_x: 24 passed, 0 failed (final netlist)

The mutant check caught 25 of 30 mutants over all modules (bar 26) and 16
of 20 in control logic. Of the five survivors over all modules, three show
nothing at the ports in any run that the bench makes (a clock enable held
on while idle, a fetch record in a state that the pair rule never reaches,
and a change of window placement, whose request order the specification
leaves free), and two in the scheduler's drop path are not yet analysed. The record check
failed because the run was not made with ``--record``.

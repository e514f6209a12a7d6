Views and the recorded sign-off
===============================

The layout of the previous run was built again from an empty build folder
on a new machine, at eight threads, from the RTL of eda53b4 and the flow of
dfdead6. Synthesis, placement, the trees, routing, the ECO and the second
finish gave the same figures as before (routed setup +12.5 ps at SS, hold
+8.5 ps at FF after the ECO, 267 nets repaired, 0 overflow, 0 router
violations), which shows that the flow repeats at a fixed thread count.

Changes in this run
-------------------

- Hand-off views. The LEF abstract and the SS and FF timing models are
  committed in ``views/`` and named under ``[[rebuilt]]``, so sign-off
  compares them with a fresh build. Each starts with a comment naming its
  script, and the models mark the SRAM arcs as estimates. The abstract now
  blocks M1 to M8 over the die and leaves M9 to the supply pins, and
  ``make check-views`` holds that (16 items, with a copy whose M7 is open
  that must fail).
- Mutants. The schedule run now also streams one block that searches every
  reference, 14 times, and holds each block to the throughput bound. This
  catches mutant 30, whose newer block's survivors overtake the older
  block's (see the verification notes, Mutants). The bench catches 26 of
  the 30 drawn mutants, and the pending row went.
- Layout picture. ``make picture`` draws the placed cells coloured by unit,
  from the final layout, for the README.
- Make. The layout stages depend on content stamps of their scripts and
  settings, and the views and the picture wait for the ECO.

A failed sign-off
-----------------

The first whole sign-off of this run ended::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 8 pins over; worst _108863_/A1 0.3818 ns (at most 0.32)
   SIGNOFF FAIL seaward_me (not signed off): 27 passed; failed: electrical; open: mutants

These are the eight slew misses that the ECO repairs. An edit of the flow
settings had made ``make views`` build the trees, the routing and the
finish again, because the layout stages then depended on file dates, and
the views depended on the final layout but not on the ECO. So the final
layout was the one before the ECO, and the committed views and the picture
came from it too. With content stamps and the views after the ECO, the
ECO ran again (267 nets, 8 slew misses to 0), and the views and the picture
were written again.

Results
-------

============================== ======================== ========================
figure                         previous run (eda53b4)   this run (22b4e2b)
============================== ======================== ========================
routed setup at SS (flow)      +12.5 ps                 +12.5 ps
routed hold at FF (flow)       +8.5 ps                  +8.5 ps
sign-off setup, func SS        +17.7 ps                 +17.7 ps
sign-off setup, shift SS       +506 ps                  +506.5 ps
sign-off hold, FF              +8.2 ps                  +8.2 ps
sign-off hold, TT and SS       --                       +13.1 ps, +17.0 ps
placed instances               85,479                   85,479
IR drop VDD / VSS              2.43% / 2.04%            2.43% / 2.04%
power, workload at TT          143.4 mW                 143.4 mW
mutants, main draw             23 of 30                 26 of 30
mutants, control logic         16 of 20                 16 of 20
bench, 12 runs at R = 16       about 18 s               14.4 s
check-views items              15                       16
============================== ======================== ========================

Sign-off
--------

``signoff run signoff/seaward_me.toml -j 8 --record`` on commit 22b4e2b
took 55 minutes and ended::

   PASS  rebuilt      3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 1 (all): rtl/me_fetch.sv:352 ...
   PASS  goals        2 of 2 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS seaward_me: 29 passed; not applicable: frozen, antenna, levels, faults, record

The release run, ``signoff run signoff/seaward_me.toml -j 8 --release`` on
commit 5477558 (the record added, the layout unchanged), took 53 minutes
and ended::

   PASS  record       18 of 18 items passed
   SIGNOFF PASS seaward_me: 30 passed; not applicable: frozen, antenna, levels, faults

Last, ``make signoff THREADS=8`` on a fresh clone of ee87184 with an empty
build folder rebuilt everything from the RTL (synthesis, layout, ECO and
views in about ten minutes) and ended in SIGNOFF PASS with 30 checks
passed, the record compared 18 of 18 with equal figures, and the
committed views equal to the fresh ones. Its own checks passed 6 of 6.

``make checks`` on the layout of the recorded run passed its six checks: every scan chain
shifted through (15 chains of 1,386 or 1,387 flip-flops and one of 652),
the four-state reset simulation on the RTL and the routed netlist, SLVT
4.6% of 85,479 cells, utilization 72.2%, the port-register clocks, and
``running_best`` at +61.2 ps with no exception touching it.

Not checked in this run: the control-logic survivors 94, 96, 100 and 101
were not examined, since that draw passes its bar.

One reading was set aside. The session that writes the FF timing model
loads the fast corner alone, and there the place-and-route tool's timer
gives the sum outputs of three full adders negative delays (-2.5, -6.3 and
-8.4 ps) on the path into ``u_array.g_row[4].u_row.local_q[0][11]``, and so
a hold slack of -7.7 ps. OpenROAD on the same DEF and SPEF gives those arcs
+12.8, +13.9 and +7.9 ps and the path +44.4 ps, with a worst hold slack of
+8.5 ps, and sign-off passes hold at FF. The models should not be
affected, because every port meets a flip-flop next to its pin with at
most one gate between, so no port arc can pass an adder. We did not trace
the arcs to show it.

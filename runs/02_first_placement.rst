First placement
===============

``make place`` on the trial netlist (commit df517d3, RTL of 8ce4a62), four
threads: floorplan, scan swap, global placement, scan stitching, timing-driven
global placement, ``repair_design`` and legalization. Placement took 29 s.

=============================== ==============================
figure                          value
=============================== ==============================
die                             167.454 x 234.630 um (1.401)
core                            163.134 x 230.310 um
utilization after placement     67.0%
density west strip / channel /  54.4% / 61.0% / 55.7%
south strip
placed instances                75,347 (4,273 taps)
scan chains                     15 of 1,182 to 1,183 on core_clk,
                                one of 652 on apb_clk
WNS / TNS (SS, ideal clocks)    -136.5 ps / -7.33 ns
``running_best``                +55.1 ps
violating endpoints             324
=============================== ==============================

All 15 items of ``scripts/check_floorplan.tcl`` passed. The early sign-off
on the placed DEF passed lock, taps, sdc, constrained and exceptions in both
modes (6.5 minutes).

Worst paths
-----------

Grouped by start and end register::

   -136.5 (6)   u_scheduler.u_rank.min_index_q -> u_scheduler.ready_ref_q
   -101.0 (16)  u_scheduler.u_rank.min_index_q -> u_scheduler.slot_release
    -66.4 (3)   u_seed.ad_q -> u_seed.quad_q
    -55.2 (152) u_array.g_row -> u_array.g_row
    -32.7 (25)  u_projection.num3 -> u_projection.product_x4

The scheduler path decodes the encoded rank index through about 18 levels of
logic before it reaches the next-reference registers. The seed and array
paths are adder-tree stages. Half of the placed cells (37,911) were RVT,
which placement had swapped in from views that synthesis did not read; two
of them sit on the worst path.

Fixes that followed
-------------------

- The layout reads LVT and SLVT views only, as synthesis does.
- The scheduler, seed, array and projection stages are cut in the RTL (next
  run).

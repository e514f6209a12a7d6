Layout of the 1.6 GHz grade
===========================

This record covers the runs that built the layout of release 1.2, the
1.6 GHz grade, after the floorplan trials (run record "Floorplan trials of
the 1.6 GHz grade"). Every layout run here used eight threads, from the
patched RTL of release 1.1 synthesized at 590 ps (68,114 cells, 6.8% SLVT),
in release 1.0's floorplan. The signed-off layout is that of ``make
grade-eco`` with the flow of commit 4cdf6c5; later commits do not change
its inputs. The recorded sign-off ran on commit 22dd892 and the release run
on 85a41b5.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
     - decision
   * - synthesis at 625 ps
     - --
     - -63.8 ps after the tree (fetch to ``wreq_addr``)
     - replaced
   * - synthesis at 590 ps
     - target 35 ps tighter
     - +5.5 ps after the tree
     - kept
   * - tree skew bound 15 and 10 ps
     - from 30 ps
     - +0.9 ps after the tree, 7 slew misses
     - 30 ps kept
   * - run 1
     - first full layout
     - sign-off setup +4.5 ps, hold +9.9 ps (slack and electrical only)
     - rejected: the pin placer put the south pins elsewhere than in 1.1, so the LEF differed
   * - run 2
     - south pins from the 1.1 abstract
     - ECO -9.0 ps
     - rejected
   * - run 3
     - wires over 60 um buffered in placement and the tree stage
     - ECO +1.3 ps, sign-off +6.9 ps
     - signed off
   * - row balance, tree stage
     - ungated leaves of a row buffered where its window leaves come over 10 ps later
     - no row over 10 ps on the estimate, no buffer
     - not kept
   * - row balance, ECO stage
     - the same on the extracted routes
     - setup +2.7 ps, hold +6.9 ps, rows overshot to -23 to -35 ps
     - not kept
   * - rows whole after placement
     - window registers and window gate of each row with most of its flip-flops west of the column moved to the middle of their loads before legalizing (rows 5 to 10, 1,542 cells)
     - +15.5 ps after the tree; routing stopped on 5 tracks of overflow after its repair
     - not kept
   * - timing repair in placement
     - ``repair_timing`` after the length repair
     - placed +35.9 ps, ECO -44.5 ps
     - not kept

Run 2 placed the south pins where the committed 1.1 abstract has them, so
that the grade drops into 1.1's place. Its worst path after the ECO was the
write data of the window macros::

   281.48  u_window.row_data[0]$_DFF_P_/CLK
    80.44  u_window.row_data[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    21.64  _078747_/Y (INVx3_ASAP7_75t_SL)
    30.29  rebuffer10033/Y (BUFx12f_ASAP7_75t_SL)
   398.54  u_window.g_macro[4].u_sram.u_macro/wd_in[0] (fakeram7_64x256)
    -8.99  slack (VIOLATED)

One buffer drove the bit to the eight macros over both columns, and the
routed repair cannot cut a routed net for length. Run 3 bounds every wire
at 60 um in the repairs of placement and of the tree stage. The bound left
small repeaters on some long selects at placement (-89.7 ps with ideal
clocks, on ``u_result.read_tag_q`` to ``res_data``), which the tree stage's
timing repair resized: that stage ended at +13.0 ps, the best of all runs.
A timing repair in placement itself gave +35.9 ps there but -44.5 ps after
the ECO, on one endpoint, so it was not kept.

Stages of the signed-off layout
-------------------------------

========================= ============ ============ ============ =====================
stage                     setup SS     hold FF      setup FF     area (um2)
========================= ============ ============ ============ =====================
placement (ideal clocks)  -89.7        --           --           26,487
clock tree                +13.0        +4.4         +116.9       26,971
global route              -25.6        +3.8         --           --
detailed route            -8.0         +4.0         +121.5       27,171
ECO (extracted)           +1.3         +10.0        +121.5       27,485
sign-off                  +6.9         +8.9         +122.6       14,443 cells
========================= ============ ============ ============ =====================

The ECO stage repaired 8,339 nets: setup to 0 and hold to a 10 ps margin,
both on the finish stage's extraction. The flow's own timing reads the
routed layout about 5 ps worse than sign-off at SS, as in release 1.0.

Before and after
----------------

============================= ========================= =========================
figure                        release 1.0 (667 ps)      grade (625 ps)
============================= ========================= =========================
placed setup, SS, ideal       -6.6 ps                   -89.7 ps (tree: +13.0)
routed setup, SS, sign-off    +17.65 ps                 +6.86 ps
routed setup, FF, sign-off    +175.6 ps                 +122.6 ps
routed hold, FF, sign-off     +8.17 ps                  +8.90 ps
routed hold, SS, sign-off     +17.0 ps                  +20.0 ps
``running_best``, SS          +65.2 ps                  +129.4 ps
SLVT                          4.6% of 85,479            8.7% of 88,897
utilization                   72.2%                     72.8%
power, workload, TT           143.4 mW                  152.4 mW
IR drop, VDD and VSS          2.43%, 2.04%              2.58%, 2.16%
============================= ========================= =========================

Worst paths by class
--------------------

From the recorded sign-off's reports at SS in func:

- Array, window register to absolute difference: +6.86 ps, row 8,
  ``win_q[88]`` to ``ad_q[11][7]``. The 24 array paths among the 100 worst
  all end in rows 5 to 10 in the west strip.
- ``running_best``: +129.4 ps, ``best_cost_q[2]`` to ``best_pos_q[3]``.
- Output ports: +60.0 ps, ``u_core_reset.port_q`` to ``res_valid``.
- Crossings and the reset bound: +599.5 ps recovery on the reset
  synchronizers, and the ``apb_clk`` group +2.08 ns.
- Hold: +8.90 ps at FF on a scan shift path in the seed unit
  (``part_words_q[1][12]`` to ``part_words_q[1][15]``).

Array rows
----------

``scripts/array_paths.tcl`` on the recorded run's timing inputs, one corner
per session. The array stands as in release 1.0: rows 5 to 10 have 79 to
80% of their flip-flops in the west strip and their window registers in
the channel (``scripts/array_regions.py`` on the final DEF: 31.9% of the
array's flip-flops in the west strip). Differences of mean arrival, window
leaves less ungated leaves of the same row, late, in ps:

======= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
corner  0     1     2     3     4     5     6     7     8     9     10    11    12    13    14    15
======= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
SS      -1.7  -1.8  5.0   4.5   6.7   18.1  9.2   8.4   8.5   18.9  13.3  -0.4  -0.9  -0.4  4.7   2.9
FF      -3.8  -4.1  4.7   -1.7  1.9   9.9   -2.4  2.8   2.0   13.7  12.7  0.6   -3.4  -3.1  -2.4  -4.4
======= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

In release 1.0 the differences ran from -7.2 to +19.8 ps at SS. The rows
that stand west are the late ones: their window gates drive leaves in the
channel, and the tree meets their ungated leaves in the west strip. Setup
paths from window registers into ungated array registers see 28.4 to
85.5 ps of clock skew with the uncertainty (mean 55.6 ps), against 18.7 to
76.6 ps (mean 37.2 ps) from ungated registers. On the placement estimate
the tree stage saw no row over 10 ps, so the differences arise in routing,
and a buffer on a row's ungated leaves adds 35 to 45 ps, three times the
difference. Balancing them needs a finer step than one buffer: a smaller
cell at each leaf, or the window registers of those rows in the west strip
with their adders. Moving them there after placement gained 2.5 ps at the
tree stage and overflowed the routes.

Sign-off
--------

``signoff run signoff/seaward_me_1600.toml --record`` on 22dd892::

   PASS  frozen: ports, pins, pin_order, outline, 0 changes each
   PASS  rebuilt: 3 of 3 (the LEF equals views/seaward_me_1.1.lef)
   PASS  mutants: 26 of 30 caught, 17 of 20 in control logic
   PASS  ir: VDD 2.5763 %, VSS 2.1641 % (at most 3)
   SIGNOFF PASS seaward_me_1600: 30 passed; not applicable: antenna, levels, faults, record

``signoff run signoff/seaward_me_1600.toml --release`` on 85a41b5, on the
same layout, ended in SIGNOFF PASS with 31 passed and the record compared
18 of 18. A clean clone of 85a41b5 rebuilt the grade's final DEF byte for
byte in CI (SHA-256 25d1acb3...), beside release 1.0's (0584ae26...).

The own checks (``make grade-checks``) passed 6 of 6 on the same layout:
every chain shifted through (15 of 1,387 or 1,388 flip-flops, one of 652),
the four-state reset, SLVT 8.7% (limit 20%), utilization 72.8%, the port
registers within 14.6 ps at SS (limit 31.2 ps) and ``running_best``
+120.8 ps on the flow's extraction. The routed netlist was proved equal to
the patched RTL in 21 s (``make grade-equivalence-routed``).

Not checked
-----------

- Each run is one draw of the placer. Runs 1 to 3 show the spread: the
  tree stage ended at +5.5, -29.7 and +13.0 ps for changes that touched
  only the pins and the wire-length bound.
- The row balance was tried in one form only, one buffer per leaf net.
- The fast view session reads -6.4 ps of hold without the driving cell, as
  release 1.0's did; the timer's fast-corner arcs are described in the
  tools notes, and sign-off's hold at FF is +8.9 ps.

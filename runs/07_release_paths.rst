Worst paths and array placement of release 1.0
==============================================

This run builds nothing. It reads the release layout and the timing reports
of the release run (``signoff run --release`` on 5477558) to show the worst
paths of the signed-off layout, where the array stands and how the window
rows reach it.

Layout
------

The layout is that of commit 22b4e2b as ``make eco views`` rebuilt it at
eight threads (routed setup +12.5 ps at SS and hold +8.5 ps at FF after the
ECO, as in the recorded run). The DEF names its design, ``seaward_me``, but
no commit, so we compared hashes. The SHA-256 of the rebuilt ``final.def``
(0584ae26...cb37) equals the input that the reports of the recorded
sign-off and of the release run list, and so do those of the synthesized
netlist, the GDS and the three views. The unit picture drawn again from
the rebuilt DEF equals ``runs/units.png`` byte for byte.

Worst paths
-----------

The release run wrote, for each mode and corner, ``setup.rpt`` and
``hold.rpt`` with the five worst paths of each path group. The excerpts
below come from those reports in the func mode. No path was timed again
for them.

Setup at SS, +17.65 ps, group ``core_clk``::

   0.1765 ^ clkbuf_leaf_4_core_clk/Y (BUFx16f_ASAP7_75t_L)
   0.2039 ^ u_array.g_row[6].u_row.g_single.u_win_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
   0.2424 ^ clkbuf_0__023658_/Y (BUFx12_ASAP7_75t_L)
   0.2994 ^ clkbuf_leaf_7__023658_/Y (BUFx6f_ASAP7_75t_L)
   0.3004 ^ u_array.g_row[6].u_row.g_single.win_q[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.3814 v u_array.g_row[6].u_row.g_single.win_q[24]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   0.4309 ^ _080420_/Y (INVx3_ASAP7_75t_L)
   0.5121 ^ _081386_/Y (OR2x2_ASAP7_75t_L)
   0.5434 v _099438_/CON (FAx1_ASAP7_75t_L)
   ...      six more FAx1, the last through SN
   0.8403 ^ _099448_/Y (INVx1_ASAP7_75t_L)
   0.8691 ^ hold20265/Y (BUFx4_ASAP7_75t_L)
   0.8691 ^ u_array.g_row[6].u_row.ad_q[3][7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   0.9170 ^ u_array.g_row[6].u_row.ad_q[3][7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  -0.0200   clock uncertainty
   0.0108   clock reconvergence pessimism
   0.0177   slack (MET)

Hold at FF, +8.17 ps, group ``core_clk``::

   0.0909 ^ u_seed.u_copy_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
   0.1527 ^ u_seed.copy_q[5][19]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.1838 v u_seed.copy_q[5][19]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   0.1840 v u_seed.copy_q[2][10]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   0.1808 ^ u_seed.copy_q[2][10]$_DFF_P_/CLK (capture, leaf clkbuf_leaf_17__023636_)
  -0.0205   clock reconvergence pessimism
   0.0082   slack (MET)

Setup of ``running_best`` at SS, +65.2 ps::

   0.2813 ^ u_cost.best_cost_q[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   0.3564 v u_cost.best_cost_q[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   0.4020 ^ _077883_/Y (INVx2_ASAP7_75t_L)
   0.4415 ^ _078718_/Y (AO32x1_ASAP7_75t_L)
   ...      eight OA332x1 and OA331x1, five of them SLVT, and an INVx1
   0.7625 v rebuffer9916/Y (BUFx3_ASAP7_75t_SL)      fanout 25
   0.7838 ^ rebuffer8610/Y (INVx1_ASAP7_75t_L)
   0.8121 ^ _105251_/Y (AO32x1_ASAP7_75t_L)
   0.8121 ^ u_cost.best_pos_q[7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   0.0652   slack (MET)

================== ========================= ========================= ========================================================
path               start                     end                       main stages
================== ========================= ========================= ========================================================
setup, SS, func,   row 6, ``win_q[24]``      row 6, ``ad_q[3][7]``     launch clock through the row's window clock gate and two
+17.65 ps                                                              buffers, then INVx3, OR2x2, seven FAx1 (six carries and
                                                                       a sum), INVx1 and the hold buffer ``hold20265``
                                                                       (BUFx4, 28.8 ps) on D
hold, FF, func,    ``u_seed.copy_q[5][19]``  ``u_seed.copy_q[2][10]``  scan shift from QN straight to SI, both behind the seed
+8.17 ps                                                               unit's copy gate, capture leaf 28 ps after the launch
                                                                       leaf
``running_best``,  ``u_cost.best_cost_q[0]`` ``u_cost.best_pos_q[7]``  INVx2, AO32x1, eight OA33x compare gates, the select
SS, +65.2 ps                                                           through a BUFx3 to 25 loads, AO32x1
================== ========================= ========================= ========================================================

The hold report is the same for the shift mode at FF. At SS and TT the
worst hold path is ``u_seed.copy_q[9][63]`` to ``u_window.row_data[178]``,
again a scan shift. Our own ``running_best`` check, timed with the place
and route tool on the flow's extraction, gives +61.2 ps on the rebuilt
layout (``make check-running-best``), from ``best_cost_q[2]`` to the same
endpoint.

The figures of the clean-checkout description compare as follows:

================================================ ============================ ===============================
statement                                        release run's SS report      verdict
================================================ ============================ ===============================
+17.7 ps at SS on array row 6                    +17.65 ps, row 6             confirmed
from win_q[24] through seven full adders         win_q[24], seven FAx1 behind confirmed, with an INVx3 and an
into ad_q[3][7]                                  an INVx3 and an OR2x2        OR2x2 ahead of the adders
launch through the row's window clock gate and   ICG, clkbuf_0__023658_,      confirmed
two more buffers                                 clkbuf_leaf_7__023658_
launch about 50 ps after the capture of ad_q     300.4 against 250.0 ps,      confirmed
                                                 50.4 ps
about 40 ps after reconvergence removal          50.4 - 10.8 = 39.6 ps        confirmed
29 ps hold buffer hold20265 on the D pin         BUFx4, 28.8 ps at SS         confirmed
================================================ ============================ ===============================

One fact the description leaves out: the path crosses the west window
column. ``win_q[24]`` stands in the channel (x = 94.0 um), while the OR2x2,
the adders and ``ad_q[3][7]`` stand in the west strip (x = 20 to 31 um).
The INVx3 behind the register drives 25.2 fF over the column with a
116 ps slew, and it and the OR2x2 take 130.7 ps of the path.

Array placement
---------------

``scripts/array_regions.py`` read the rebuilt ``final.def`` with the
platform's technology, LVT, SLVT and macro LEFs, and the shapes file that
``make picture`` writes beside the picture (``--shapes units.shapes``), in
25 s::

   west column x 44.172 to 77.422, east column from x 132.462, columns y 42.912 to 232.992
   array by region: west strip, channel, south strip, over a macro
     flip-flops: 11065: 3687 (33.3%), 7376 (66.7%), 2 (0.0%), 0 (0.0%)
     clock gates: 34: 13 (38.2%), 21 (61.8%), 0 (0.0%), 0 (0.0%)
     cells (unit picture): 39292: 12850 (32.7%), 26435 (67.3%), 7 (0.0%), 0 (0.0%)
   array rows, flip-flops in the west strip: 0 1%, 1 1%, 2 1%, 3 1%, 4 18%, 5 85%, 6 85%,
     7 85%, 8 85%, 9 85%, 10 83%, 11 9%, 12 0%, 13 0%, 14 0%, 15 0%
   window row nets, with their buffers, by the region of their driver:
     macro outputs: 2048 nets, over a macro 2048
     read register: 663 nets, channel 663
     row bus register: 1174 nets, channel 993, west strip 181
   signal nets with pins in both the channel and the west strip, by source:
     logic: 82 nets, wire over the west column (um): M2 1, M4 6, M5 214, M6 2687, M7 154; ...
     row bus register: 189 nets, wire over the west column (um): M2 1, M4 2, M5 740, M6 6284, M7 975; ...
     other array registers: 274 nets, wire over the west column (um): ... M5 958, M6 8986, M7 506; ...
     registers outside the array: 288 nets, wire over the west column (um): ... M5 785, M6 9568, M7 1654; ...
     row window registers: 616 nets, wire over the west column (um): ... M5 2596, M6 20340, M7 2107; ...
     every signal net: 92487 nets, wire over the west column (um): ... M5 10904, M6 49682, M7 8924; ...
   track length over the west column (um): M5 131670, M6 98753, M7 98753

The macros block M1 to M4, so everything that crosses the column runs over
it on M5 to M7, mostly M6. The 1,449 nets that join the channel and the
west strip carry 47.9 mm of M6, 5.3 mm of M5 and 5.4 mm of M7 over the
column and only 0.36 mm across its width below its foot. M6 over the west
column is half used (49.7 of 98.8 mm of track), nearly all by them.

Timing of the west rows
-----------------------

``scripts/array_paths.tcl`` reads the libraries, layout, parasitics,
constraints and corner from the release run's own timing script of one
corner and times that corner in OpenROAD::

   TIMING_DIR=<release run>/timing/func/SS openroad -no_init -threads 4 -exit scripts/array_paths.tcl

A session takes about five minutes, most of it reading the parasitics, and
reproduces the report (+17.65 ps at SS). At SS in func::

   worst 100 setup paths (to 43.86 ps): 20 start or end in the array, 10 in array cells of
     the west strip (0 start, 10 end there)

The ten are all ``win_q`` to ``ad_q[*][7]`` paths of rows 5, 6, 7 and 9,
each from a window register in the channel to an absolute-difference
register in the west strip, and they include the worst path. Of the other
ten array paths, five are the same stage in rows 11 and 15, which stay in
the channel, four run from the scheduler into ``u_array.win_rd_row`` and
``u_array.slot_q``, and one from ``u_array.search_left`` into the fetch.
So 10% of the worst 100 start or end in the west array cells.

Clock arrival at the array's flip-flops (rising edge, ps, min / mean / max):

======================= ======= ========================= =========================
leaves                  count   SS early / late mean      FF early / late mean
======================= ======= ========================= =========================
behind the row window   4,096   244.0-268.8, 254.4 /      145.7-167.5, 155.5 /
clock gates                     285.3-312.5, 297.8        169.0-194.2, 180.7
behind the row block    2,048   245.8-258.4, 250.8 /      146.1-158.7, 152.9 /
clock gates                     286.6-303.3, 293.7        169.1-184.7, 177.7
ungated                 4,537   239.4-270.7, 249.1 /      144.2-165.1, 152.0 /
                                279.5-316.1, 291.2        167.0-191.1, 176.4
======================= ======= ========================= =========================

The window-gated leaves arrive on average 5 to 7 ps after the ungated ones
at SS and 3 to 4 ps after at FF, and the ranges overlap. Row by row the
difference of the late means runs from -7.2 to +19.8 ps at SS (-3.7 to
+12.5 ps at FF), and rows 5, 9, 10, 11, 14 and 15 are 10 to 20 ps late at
SS. What reaches the paths is the timer's clock skew, launch less capture
less the reconvergence credit, here with the 20 ps setup uncertainty in::

   setup paths into ungated array registers, clock skew with uncertainty min / mean / max, worst slack, in ps
     from row window gates  2304 paths: 26.5 / 50.6 / 76.8, 17.7      (SS)
     from ungated           1873 paths: 19.4 / 37.4 / 81.8, 78.1      (SS)
     from row window gates  2304 paths: 23.0 / 38.6 / 55.9, 304.0     (FF)
     from ungated           1868 paths: 19.3 / 29.1 / 57.1, 351.0     (FF)

Without the uncertainty, a window register loses 30.6 ps on average to the
clock at SS into an ungated register, against 17.4 ps between ungated
registers, so the gate costs 13.2 ps on the mean path (9.5 ps at FF). The
worst path loses 39.6 ps.

The hold buffer
---------------

``ENDPOINT='u_array.g_row[6].u_row.ad_q[3][7]$_DFF_P_/D'`` adds that
endpoint's paths to the session's output. Its shortest path at FF starts
at row 6's block register, which sits behind the row's block clock gate::

   120.40 ^ u_array.g_row[6].u_row.g_single.u_cur_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
   153.81 ^ u_array.g_row[6].u_row.g_single.cur_q[31]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   187.93 v u_array.g_row[6].u_row.g_single.cur_q[31]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   198.31 ^ _099447_/SN (FAx1_ASAP7_75t_L)
   202.87 v _099448_/Y (INVx1_ASAP7_75t_L)
   216.91 v hold20265/Y (BUFx4_ASAP7_75t_L)
   216.95 v u_array.g_row[6].u_row.ad_q[3][7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   179.47 ^ u_array.g_row[6].u_row.ad_q[3][7]$_DFF_P_/CLK (capture, leaf clkbuf_leaf_343_core_clk)
     8.00   clock uncertainty
   -15.72   clock reconvergence pessimism
     7.12   library hold time
    38.08   slack (MET)

The ungated capture leaf arrives 25.7 ps after the block leaf, 9.9 ps net
of the reconvergence credit. The buffer gives 14.0 ps at FF, so the path
would hold by about 24 ps without it, on sign-off's extraction. The buffer
is not in ``cts.def`` and is in ``route.def``, so the routing stage's hold
repair put it in, on global-route parasitics with its 10 ps margin. The
same buffer lies on the long path, where it takes 28.8 ps at SS. At SS the
short path holds by 86.0 ps.

Not checked
-----------

- The routing stage's hold repair, which put ``hold20265`` in, ran on
  global-route parasitics that were not saved. We did not run that stage
  again, so the slack it saw at that endpoint is not known.
- Timing reads sign-off's extraction at SS and FF only. No TT session was
  run, and no floorplan or clock-tree change was tried.

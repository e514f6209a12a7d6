Low-power layout
================

This record covers the runs that built release 1.3, the low-power release:
release 1.1's function at 667 ps, laid out anew for less standard-cell
power. Every layout run used eight threads and repeats exactly. The
signed-off layout is that of ``make lp-eco`` with the flow of commit
9617024; later commits change documents only. The power figures are
sign-off's ``logic_power_mw`` (``power_mw`` less ``macro_power_mw``) from
``signoff run --only power,goals`` on each layout, on the locked bench's
workload at TT. Release 1.1's figures come from its whole sign-off on
ab87203.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
     - decision
   * - floorplan trials
     - west column moved west, block buffers west or south (table below)
     - block buffers south: 99.7% of the array in the channel, +11.2 ps
       after the tree
     - kept
   * - layout 1
     - synthesis gates (580), new floorplan, scan order by clock net
     - 61.611 mW; the 14 um west strip had no rows
     - not kept
   * - layout 2
     - power patch with the window pin register's gate
     - 58.997 mW
     - not kept: the gate's enable came from a port, and the west strip
       still had no rows
   * - layout 3
     - no window pin gate, west strip 15 um (704 rows), scan order to
       earlier clocks only, stray repeaters removed
     - 60.478 mW, ECO setup +15.6 ps
     - replaced
   * - layout 4
     - seeds' difference and sum registers gated
     - 62.031 mW: flip-flops 0.5 mW lower, clock tree 1.4 mW and hold
       buffers 0.4 mW higher
     - replaced
   * - tree, buffer list
     - BUFx4, BUFx6f and BUFx8 only
     - 1,725 buffers, 61.377 mW
     - not kept
   * - tree, list and leaves of 24 within 40 um
     - as above, with clusters
     - 1,680 buffers, 61.012 mW
     - not kept
   * - tree, leaves of 32 within 30 um
     - clusters from the registers, the builder's own cells
     - 1,145 buffers, 60.304 mW, ECO setup +27.5 ps
     - signed off
   * - block buffers on 1.0's straps
     - both block buffers moved east onto the M9 straps' phase of
       release 1.0, after the recorded sign-off's IR drop failed
     - IR drop passes; 61.036 mW, ECO setup +12.8 ps
     - not kept: the power goal outweighs; IR stays open
   * - tree, leaves of 48 within 25 um
     - denser clusters
     - 60.931 mW, ECO setup +5.7 ps, 6,810 hold buffers
     - not kept

The floorplans were judged on the netlist with the synthesis gates:

=================================================== ========== ========== ===========
floorplan                                           placement  tree       array in
                                                    WNS (ps)   WNS (ps)   channel
=================================================== ========== ========== ===========
release 1.0 (west strip 28.65 um, channel 55.04)    -27.7      +21.0      split
block buffers west, strip 20 um, channel 63.69      -75.6      not run    90.0%
block buffers west, strip 14 um, channel 69.68      -78.3      +4.3       94.5%
block buffers south, strip 14 um, channel 78.04     -40.8      +11.2      99.7%
=================================================== ========== ========== ===========

Routed through the ECO stage, the south floorplan read +21.3 ps and
release 1.0's floorplan +13.4 ps on the same netlist. With the strip at
15 um the signed-off layout placed at -77.4 ps with ideal clocks and
reached +26.9 ps after the tree.

The clock tree's power moved by up to 1.4 mW between layouts 3 and 4,
which differ in two small gates. Layout 4 had 1,083 tree buffers, among
them 327 BUFx12f and 25 BUFx24, where layout 3 had 1,000 with 179 BUFx12f.
Leaves bounded to 32 sinks within 30 um gave a tree of smaller cells
(480 BUFx6f and 343 BUFx2), and that bound is kept.

Stages of the signed-off layout
-------------------------------

========================= ============ ============ ============ ==============
stage                     setup SS     hold FF      setup FF     area (um2)
========================= ============ ============ ============ ==============
placement (ideal clocks)  -77.4        --           --           26,068
clock tree                +26.9        +4.9         +155.6       26,374
global route              +24.1        +4.6         --           --
detailed route            +27.5        +3.7         +159.6       26,551
ECO (extracted)           +27.5        +12.9        +159.5       26,625
========================= ============ ============ ============ ==============

The scan order crossed clock nets 2,255 times, against 11,458 in the
stitch by place, and removed 43 repeaters that it left without a load. The
floorplan stage joined 580 inferred gates' test enables to ``scan_en``.

Before and after
----------------

Power on the workload at TT, by cell class (``scripts/power_split.py``):

============================= ======================== ========================
class                         release 1.1              release 1.3
============================= ======================== ========================
flip-flops                    21,471, 38.11 mW         21,471, 34.16 mW
clock-tree buffers            901, 10.09 mW            1,145, 9.35 mW
other combinational           28,888, 9.01 mW          24,820, 8.92 mW
synthesis inverters           17,253, 3.88 mW          14,728, 3.88 mW
repair buffers and inverters  6,069, 4.06 mW           7,563, 2.78 mW
hold buffers                  10,356, 2.36 mW          5,433, 0.95 mW
clock gates                   46, 0.06 mW              632, 0.23 mW
port buffers                  585, 0.04 mW             547, 0.04 mW
standard cells                67.61 mW                 60.30 mW
============================= ======================== ========================

By unit, the array fell from 46.0 to 43.0 mW, the clock tree from 10.1 to
9.4 mW, the scheduler from 2.4 to 1.3 mW, the seeds from 1.9 to 1.2 mW and
the projection from 1.7 to 0.8 mW. The block buffer fell from 1.04 to
0.46 mW, by its inferred gates.

============================= ======================== ========================
figure                        release 1.1              release 1.3
============================= ======================== ========================
synthesized cells             67,417                   61,871
hold buffers on SI / D        7,599 / 2,159            2,517 / 2,482
clock nets, clock wire        947, 35.6 mm             1,779, 37.4 mm
``clock_power_mw``            10.15 mW                 9.58 mW
gated flip-flop clock pins    11,908 of 21,471 (55.5%) 14,075 of 21,471 (65.6%)
array flip-flops in channel   66.7% (1.0 placement)    97.5% at placement
channel width                 55.04 um                 77.02 um
============================= ======================== ========================

The gated share counts flip-flops whose clock comes through a gate in the
routed netlist; the 2,464 result words behind two gates count once. The
array's share is from the floorplan check on each placement.

Register activity
-----------------

``make lp-activity`` rebuilds these figures under ``build/activity``. It
derives a tracing copy of the bench of the patched 1.1 RTL
(``build/eco/src``), in which the clock and watchdog tasks start from their
own initial blocks because Verilator stops with an internal error on the
``fork`` that starts them while tracing. The copy traces the design alone
and dumps the 69,632 ``core_clk`` edges of blocks 32 to 95 of the workload,
and ``scripts/register_activity.py`` reads the dump with the 1.1 netlist.
Per register word, 12,784 of 21,471 bits (59.5%) load a new value in fewer
than half of their cycles. Every array register that feeds the absolute
differences loads on nearly every cycle (``win_q``, ``ad_q``, ``quad_q``,
``local_q``, ``partial_q`` at 0.999 to 1.0). The block registers ``cur_q``
load in 0.18% of cycles and are gated since release 1.0, and the registers
that the power patch gates load in 0.55% (``seed_q``) and 0.48%
(``centre_x_q``). The seeds' differences and sums (``u_seed.ad_q``,
``neg_q``, ``quad_q``) load in 21.7 to 21.9% of cycles on the 1.1 RTL and
in 8.8% on the 1.3 RTL, where the power patch gates them. This record
first gave them as 10%, from a dump that was not kept.

A clean clone gave the same table byte for byte. The first dump was scoped
with ``$dumpvars``, which in this Verilator writes a corrupt VCD (34 edges
lost), and the reader now fails on such a line. The totals did not change.

IR drop
-------

The recorded sign-off on 9617024 passed every check but the IR drop::

   FAIL  ir           0 of 2 items passed, 1328 s
         fail drop/VDD: 3.4337 % (at most 3), 24 mV at u_block.u_rf_right.u_macro (78.052, 23.808)
         fail drop/VSS: 3.1607 % (at most 3), 22.1 mV at u_block.u_rf_right.u_macro (78.052, 23.808)

Every standard cell stays within 0.9%; only the two block-buffer macros
under the channel drop more (``u_rf_left`` 2.1%). Each takes its current at
its centre from the M4 lines of its supply pins, and under the channel
only one VDD strap crosses ``u_rf_right``, 1.9 um from its centre.
Moved east onto the straps' phase of release 1.0's block buffers, both
passed, but the layout read 61.036 mW, over the goal, because the tree and
hold repair came out differently. The release keeps the layout that meets
the power goal and lists the IR drop in ``signoff/pending``. The run
record "Supply grid at the block buffers" gives the macro's power in the
analysis (9.2 mW, not the stated 1 mW alone) and the grid that fixed the
drop.

Not checked
-----------

- The power figures rest on one draw of each layout. The tree's spread
  between near-equal netlists was 1.4 mW, against a margin of 0.5 mW.
- The macros' clock gating was only estimated (48.4 mW by the models).
- The floorplan trials ran placement and the tree, and two of them were
  routed. No trial was repeated with another seed.

Supply grid at the block buffers
================================

Release 1.3's first layout (commit 4a0849b) met its power goal but failed
the static IR drop at the block-buffer macro ``u_rf_right``. We kept its
floorplan and gave the two block buffers a supply grid of their own. The
signed-off layout is the third grid, recorded on d7230d6.

Cause
-----

The current report of the failing run (``ir/VDD.current.csv``) shows the
whole path. The analysis draws 9.2 mW at the macro's middle (8.2 mW from
its model on the workload and the 1 mW that the limits state), 0.73 mA on
each of its 18 VDD lines on M4. Each line carries its share 1.9 um west
along the 96 nm line to the one VDD strap on M9 that crosses the macro,
and up one stack with a single V5 cut. The line and the stack add up to
about 33 ohm, so 24 mV. The specification's section "Power grid at the
block buffers" splits that resistance by layer. Earlier notes gave the
macro's power as its stated 1 mW, which was wrong.

Fix
---

``flow/lp/pdn.tcl`` keeps release 1.0's core grid and window-macro grid,
and adds a macro grid over the block buffers. An M8 strap, 0.288 um wide,
lies over each M4 supply line, and a stack joins the two at the line's
middle. Each strap meets the M9 straps that cross the macro. The LEF stays
equal to ``views/seaward_me_1.1.lef``, since the new shapes are M8 straps
and stacks inside the outline.

======= ========================= ============== ============== ================ ==============
grid    middle stack              IR VDD / VSS   routing        logic power      sign-off
======= ========================= ============== ============== ================ ==============
1.0     none (4a0849b)            3.43% / 3.16%  824,252 um     60.304 mW        IR failed
1       8 cuts on V4, V6, V7      1.97% / 1.85%  816,079 um     60.190 mW        DRC M7.W.2 (13)
2       5 cuts                    2.17% / --     830,620 um     62.329 mW        DRC M5.W.3 (26), power goal
3       6 cuts, leaves in 40 um   2.10% / 1.93%  828,802 um     60.467 mW        SIGNOFF PASS
======= ========================= ============== ============== ================ ==============

Each grid was laid out from the floorplan through the ECO stage, with 0
tracks of overflow and 0 router violations, and judged by a whole
sign-off with ``--record`` (grid 1 also by ``--only ir`` and ``--only
power,goals`` on a trial copy). The routing column is sign-off's total
wire length. Grid 1's stack made an M7 pad 0.83 um long across the layer,
over the 640 nm limit::

   FAIL  drc          3 of 4 items passed, 1432 s
         fail rule/M7.W.2: 13 of 'Max. horizontal width of M7 : 640nm' at (64.66, 19.97) ...

Grid 2's five cuts made an M5 pad of 0.480 um, an even multiple of the
layer's 24 nm minimum width::

   FAIL  drc          3 of 4 items passed, 1819 s
         fail rule/M5.W.3: 26 of 'M5 horizontal width may not be an even integer multiple of its minimum width' ...

Grid 2's layout also read 62.33 mW, over the goal. Its clock tree took
1,805 buffers for 11.1 mW. The tree's fanout report showed the cause: with
leaves bounded to 32 sinks within 30 um, most leaves held 16 to 27 sinks,
because where the registers stand apart the diameter binds first. On the
same placement, in a trial of the tree stage alone, a bound of 40 um gave
1,058 buffers and 50 um 1,141. The
release takes 40 um, and grid 3 has six cuts, which keeps both pads clear
of the two rules. Grid 3's record run::

   PASS  drc          3 of 3 items passed, 1590 s
   PASS  ir           2 of 2 items passed, 1670 s
   SIGNOFF PASS seaward_me_lp: 30 passed; not applicable: antenna, levels, faults, record

.. image:: grid_lp.png
   :width: 400
   :alt: the two block buffers with an M8 strap over each M4 supply line and the M9 straps crossing them

The picture (``make lp-grid-picture``) shows the supply wires from M4 up
over both block buffers: the M9 straps in green, the macros' M4 lines and
the new M8 straps in purple, and the middle stacks.

IR drop by macro
----------------

From the voltage reports of the record runs:

====================== ============== ==============
instance               4a0849b        d7230d6
                       VDD / VSS      VDD / VSS
====================== ============== ==============
``u_rf_right``         3.43 / 3.16%   2.10 / 1.93%
``u_rf_left``          2.11 / 2.66%   2.06 / 1.78%
window macros          0.35 to 0.41%  0.35 to 0.41%
worst standard cell    0.88 / 1.03%   1.25 / 1.08%
====================== ============== ==============

The worst standard cell on VDD is now a clock-tree leaf buffer in the
channel (``clkbuf_leaf_2_core_clk``), at 1.25%.

Before and after
----------------

Power on the workload at TT, by cell class (``scripts/power_split.py``),
from the release run of 4a0849b and the record run of d7230d6:

============================= ======================== ========================
class                         4a0849b                  d7230d6
============================= ======================== ========================
flip-flops                    21,471, 34.16 mW         21,471, 34.20 mW
clock-tree buffers            1,145, 9.35 mW           1,396, 9.36 mW
other combinational           24,820, 8.92 mW          25,189, 8.93 mW
synthesis inverters           14,728, 3.88 mW          14,771, 3.88 mW
repair buffers and inverters  7,563, 2.78 mW           7,008, 2.78 mW
hold buffers                  5,433, 0.95 mW           5,359, 1.07 mW
clock gates                   632, 0.23 mW             632, 0.21 mW
port buffers                  547, 0.04 mW             547, 0.04 mW
standard cells                60.30 mW                 60.47 mW
============================= ======================== ========================

By unit, the array rose from 43.04 to 43.25 mW and the window unit fell
from 0.96 to 0.90 mW. Every other unit moved by less than 0.02 mW.

============================= ======================== ========================
figure                        4a0849b                  d7230d6
============================= ======================== ========================
clock nets, clock wire        1,779, 37.4 mm           2,030, 37.1 mm
``clock_power_mw``            9.58 mW                  9.57 mW
hold buffers on SI / D        2,499 / 2,482            2,409 / 2,487
setup, func, SS / TT / FF     +33.3 / +123.9 / +161.1  +31.8 / +143.0 / +176.5
setup, shift, SS              +461.1 ps                +463.1 ps
hold, FF / TT / SS            +11.3 / +19.9 / +32.5    +9.0 / +14.6 / +26.2
``running_best``, SS          +77.5 ps (own check)     +64.7 ps (own check)
port registers, SS            13.3 ps                  15.9 ps (limit 33.4)
``core_clk`` arrival, SS      253 ps                   266 ps
leakage, TT                   1.426 mW                 1.430 mW
============================= ======================== ========================

Clock nets and wire come from the final DEF; the hold buffers from
``scripts/hold_classes.tcl``. Slack is in ps.

Power margin
------------

The margin is 0.33 mW, below the 1.4 mW that we aimed for, and below
release 1.3's first layout's 0.5 mW. We looked for levers at their cause in
the power split of grid 1 (60.19 mW) and did not take any in this round:

- 7,392 flip-flops take an ungated clock for 18.8 mW. Of these, 6,029
  have no enable, and most stand in the array, whose registers load on
  nearly every cycle. The window unit's ``row_data`` and the block unit's
  ``blk_data_q`` (0.75 mW) are port registers, which the port-register
  rule keeps on the ungated tree.
- 1,363 flip-flops with an enable stay ungated (1.50 mW). 1,012 of them
  have a synchronous clear as well (0.92 mW), which synthesis did not
  gate. A gate for each would save most of that. This is the next lever.
- 9,597 synthesis inverters stand on flip-flop outputs, because the scan
  flip-flop has only QN (2.9 mW, mostly the switching of their loads,
  which stays).

The tree's leaf bound explains the largest swing seen between layouts of
one netlist (grid 2 against grid 3: 1.8 mW), but not all of it.

Not checked
-----------

- Each grid's power rests on one layout. The trial of grid 1 and its
  record gave the same figure.
- The IR analysis takes the macros' power from their models and the
  stated figure, and draws it at each macro's middle. The real current of
  the kit's block buffer, and where it enters the lines, are not known.
- DRC ran on 82 of the die's 408 windows, among them both block buffers.

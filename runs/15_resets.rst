Overlapping resets (release 1.6)
================================

Release 1.5 could start a frame that nobody started, set DONE with no
frame, and lose a real DONE, when the two resets came a few cycles apart.
Release 1.6 mends it. It is release 1.5's function with
``eco/resets.patch``, laid out anew by release 1.3's flow and given spare
islands, and was recorded on feea493.

Cause
-----

Release 1.5 cleared each toggle while its own reset acted and it saw the
other domain's reset level, and the receiver ignored its toggle from that
level's arrival until three of its cycles after its own level fell. The
sender saw the level through a synchronizer, and the receiver dropped it on
an answer that the sender had given as its own reset began, so the clear
could come after the receiver's mask:

- An engine reset pulse, then an APB reset 5 to 15 ns later. The engine
  took the APB side's answer and dropped its level, while the APB side
  still saw it for two cycles, so the APB reset cleared the start toggle
  after the engine's mask had closed. The engine ran a frame with the
  registers' reset values, BUSY stayed 1 and every START was refused.
- An APB reset, then an engine reset whose pin fell 13 to 20 ns after the
  APB domain had left reset. The engine still saw the APB level, which
  waits for its answer, and cleared the done toggle. The APB side's mask
  had ended when the change arrived, and STATUS read 0x06 with no frame.
- In the same sequence a frame whose last beat was taken a few cycles
  before the engine reset lost its DONE (0x04), although by the pins the
  APB reset had ended before the engine reset began.

Widening both masks mended the first two and lost DONE in the third for
more cycles, so no mask width serves both needs. The specification's
argument for the mask and the synchronizer waiver's reason were false.

While the crossing bench below ran at slower APB clocks, it showed a fourth
fault that releases 1.0 to 1.5 share. A frame that ends in the last cycles
of an APB reset sets DONE after the reset, but the reset cleared the hold
of the engine's busy level, so BUSY could read 0 while that done event was
still on its way. A START accepted then cleared DONE before the old event
set it again, and STATUS read DONE for a frame still running.

Fix
---

- Each sender raises a clear level one cycle before it clears its toggle
  and clears only while it still holds it. The receiver ignores the toggle
  while it sees the level, which passes two flip-flops fewer than the
  toggle.
- The APB side clears the start toggle only while its reset lasts past the
  next edge, so ``start_clear`` falls no later than the edge at which the
  APB domain leaves reset, one APB cycle before any START can move the
  toggle.
- The engine clears the done toggle only while it sees the APB reset
  itself, taken from the first retiming flip-flop of the APB reset
  synchronizer, which ends one cycle before the domain leaves reset. The
  APB level and its handshake are gone. ``done_clear`` is held until the
  APB side has answered, its answer is held at 0 in the APB reset, and the
  APB side ignores the done toggle for three cycles after ``done_clear``
  falls. The engine drops STARTs and holds CORE_RESET until then.
- The hold of the engine's busy level runs on through an APB reset, and
  only an APB reset while CORE_RESET reads 1 clears it.

The interface now defines both resets at once at the pins: each pin falls
before the other domain has left reset. Every other reset is a reset of
one domain alone. Power-up asks for both pins low together for five APB
cycles, so that both toggles are cleared.

Checks
------

The bench checks were written from the interface by a separate author and
run on release 1.5's RTL and on release 1.6's, in Verilator, at 16 and at 8
array rows:

================================= ========================================= ============================
check                             release 1.5's RTL                         release 1.6's RTL
================================= ========================================= ============================
apb_reset_overlap, 711 steps:     STATUS 0x01 and ``blk_ready`` 1 with no   every step passes
APB pin from -45 to +40 ns around START, for APB pins 5.0 to 14.5 ns after
the engine pin                    the engine pin; stopped at 200 errors
core_reset_overlap, 605 steps:    STATUS 0x06 with no frame for engine pins every step passes
engine pin from -5 to +30 ns      13.5 to 19.5 ns after E; 0x04 for a beat
after E, held beats 0 to 10       taken before an engine reset of one
cycles before it                  domain alone, 5.5 to 21.5 ns after E
apb_reset, core_reset (sign-off)  fail, the coarse sweeps catch all three   pass
whole list of tb/run_bench.sh     19 passed, 4 failed (16 and 8 rows)       23 passed, 0 failed (16 and
                                                                            8 rows)
================================= ========================================= ============================

Excerpts on release 1.5's RTL::

  ERROR apb_rst_n low 5.0 ns falling 5.0 ns after core_rst_n, low 0.667 ns, 1 frames before (one domain alone): STATUS reads 00000001, expected 00 or 04
  ERROR core_rst_n low 0.667 ns falling 13.5 ns after E, apb_rst_n low 5.0 ns, 1 frames before (one domain alone): STATUS reads 00000006, expected 04
  ERROR core_rst_n low 0.667 ns falling 5.5 ns after E, apb_rst_n low 5.0 ns, 0 frames before, last beat 0 cycles before (one domain alone): STATUS reads 00000004, expected 06

The folded sweeps add 2.5 s to sign-off's apb_reset run and 2.6 s to its
core_reset run. The bench's build in ``tb/run_bench.sh`` now compiles the
main coroutine at -O0 and the rest at -O1, about two minutes in place of
most of an hour, and every run that does not judge the new rules kept its
result on release 1.5's RTL.

The crossing bench (``tb/crossing_tb.sv``, ``make resets-crossing``) drives
the crossing logic alone with 3,000 random resets at each of five APB
periods. On release 1.6's RTL::

  PASS ratio_7.5: 7698 STARTs, 7558 frames, 140 dropped; 6719 beats, 6379 done events, 340 lost; 497 times both resets at once
  PASS ratio_7.0: 8043 STARTs, 7897 frames, 146 dropped; 7007 beats, 6695 done events, 311 lost; 429 times both resets at once
  PASS ratio_15.0: 4464 STARTs, 4362 frames, 102 dropped; 3681 beats, 3303 done events, 378 lost; 668 times both resets at once
  PASS ratio_30.0: 2402 STARTs, 2330 frames, 72 dropped; 1818 beats, 1439 done events, 379 lost; 780 times both resets at once
  PASS ratio_60.0: 1145 STARTs, 1083 frames, 62 dropped; 722 beats, 394 done events, 328 lost; 986 times both resets at once
  crossing: 5 passed, 0 failed

Eight more seeds at 10,000 resets a ratio passed too. The same bench with
release 1.5's port list failed on release 1.5's RTL (``frame starts with
no START`` among the first errors), and the self-test, which drops
``start_clear`` from the engine's start mask, fails it::

  release 1.5:  FAIL ratio_7.5: 124 errors ... crossing: 0 passed, 5 failed
  self-test:    FAIL ratio_7.5: 57 errors ... crossing: 0 passed, 5 failed

The fourth fault showed first at a 10 ns APB clock, as a START accepted in
the cycle in which the old frame's done event arrived.

Layout
------

The flow of release 1.3 ran unchanged on the new netlist: 61,658 cells from
synthesis, 21,473 of them registers. Placement read -36.3 ps of setup with
ideal clocks (release 1.5: -177.7 ps), and the tree stage's repair took it
to +15.9 ps. The route closed with 0 overflow and 0 router violations, the
ECO stage fixed hold, and the spare stage placed 39 islands of 936 cells
(8 among the control registers, every row site within 23.8 um of one) and
routed their tie nets with every other wire held::

  held route: 9 s, 0 router violations
  setup slow: WNS 21.6 ps, TNS 0.0 ps
  hold fast: WNS 11.8 ps, TNS 0.0 ps

eqcheck proved the synthesized netlist and the routed netlist before the
spares equal to the patched RTL, and the own checks passed 6 of 6
(``make resets-checks``; ``running_best`` +88.8 ps at SS). The APB
domain's registers are 654, of which chain 15 shifts 652.

================================== =================== ====================
figure                             1.5 (d1c59a5)       1.6 (feea493)
================================== =================== ====================
setup at SS, func                  +28.8 ps            +28.2 ps
setup at SS, shift                 +437.6 ps           +475.1 ps
hold at FF                         +13.4 ps            +9.9 ps
standard-cell power (goal 60.8)    60.288 mW           60.423 mW
total power on the workload, TT    136.07 mW           136.19 mW
IR drop VDD / VSS                  2.10 / 1.93%        2.10 / 1.93%
synthesized cells                  62,140              61,658
placed cells                       76,697              77,137
wire length                        825,506 um          834,801 um
``running_best`` at SS             +80.8 ps            +88.8 ps
================================== =================== ====================

The worst hold path at FF runs from a window row register into the data
pin of window macro 0, and the worst setup path at SS from the fetch
unit's state into its free list.

.. image:: units_resets.png
   :width: 400

Sign-off of ``signoff/seaward_me_lp_resets.toml`` with ``--record`` on
feea493::

  PASS  design       14 of 14 items passed, 191 s
  PASS  frozen       4 of 4 items passed, 334 s
  PASS  bench        16 of 16 items passed, 379 s
  PASS  crossings    6 of 6 items passed, 396 s
  PASS  power        4 of 4 items passed, 1716 s
  PASS  ir           2 of 2 items passed, 2181 s
  PASS  mutants      2 of 2 items passed, 2463 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS seaward_me_lp_resets: 30 passed; not applicable: antenna, levels, faults, record

The crossing check found the nine synchronised sources of the new waiver
(``synchroniser/u_regs.start_toggle: 9 crossings``). The mutant draws catch
26 of 30 and 16 of 20, and the survivors are release 1.5's (1, 4, 5 and 26
of the main draw, 94, 96, 101 and 102 of the control draw).

What was not checked
--------------------

- The clear levels' timing rests on the specification's reasoning, on the
  bench's sweeps at the rated clocks and on the crossing bench's random
  runs at five clock ratios. No formal check of the crossings was run.
- The crossing bench judges lost events only against wide windows around
  resets, and its engine is a model, not the design's.
- Simulation never resolves a synchronizer late, so the bench accepts both
  outcomes for a pin that falls between the fourth and the fifth edge after
  the other pin rose, and never sees the fifth.
- SEARCHED is not judged across resets of both domains, because the
  sweeps clear the count before each step.
- The fourth fault was seen at APB clocks of 10 ns and more. At the rated
  clocks it rests on reasoning, and no bench run aims a START at the
  cycle in which an old frame's done event arrives.
- When both resets act at once, a START or DONE on its way between the
  domains may be lost, as the interface says.

The release run on b130879, in a clean checkout after CI had rebuilt the
layouts there, compared the record. Outside the project's home there is no
lock beside the checkout, so its lock check stood as not applicable::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS seaward_me_lp_resets: 30 passed; not applicable: lock, antenna, levels, faults

CI (``make ci``) passed 47 of 47 steps on a clean clone of b7b92fe with an
empty home folder in 46 minutes, beside the record run, and rebuilt the
final DEFs byte for byte: 1.0 0584ae26..., 1.2 25d1acb3..., 1.3
4f01ed0b..., 1.6 before the spares da273259... and with them bb38fe8c....

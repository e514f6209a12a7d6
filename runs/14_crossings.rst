Reset crossings (release 1.5)
=============================

Release 1.4 lost events at its clock and reset crossings in three ways,
and release 1.5 mends them. It is release 1.4's function with
``eco/crossings.patch``, laid out anew by release 1.3's flow and given
spare islands. The layout was built on f1fcb0e and c7d5b30 (the netlist and
the final DEF did not change between them) and recorded on d1c59a5.

Cause
-----

Each sending toggle was cleared by its own domain's reset. The receiving
side then had to ignore its toggle while it saw that reset, and for three
cycles after, to absorb the change that the clear made. That mask also
hid real events in flight:

- A START that ended in the first four APB cycles after an APB reset was
  accepted (the slave's refusal looks at BUSY and CORE_RESET alone), but
  its toggle change reached the engine's edge register inside the mask of
  the APB reset. BUSY stayed 1 until the next reset.
- The done event left two edges after a frame's last beat, through
  ``frame_done``, and the toggle one edge later. An engine reset acting in
  between stopped it, and a later one cleared the toggle, so the APB side's
  mask absorbed the real change with the clear's. STATUS read 0x04 instead
  of 0x06 for up to about 20 core cycles after the beat.
- The engine reset cleared the searched count at the edge where it acted,
  while the APB side passed the count to ``apb_prdata`` whenever its busy
  read 0. The APB side learned of the reset two cycles later. The crossing
  waiver's reason (the count moves only inside a frame) was false for an
  engine reset.

Fix
---

- A sending toggle keeps its value through its own domain's reset. It is
  cleared only while both resets act, as at power-up, so that it has a known
  value. The receiving side ignores its toggle only after such a clear: from
  the moment it sees the other reset level in its own reset or handshake
  until three cycles after its own reset level falls. The specification's
  section on resets derives why the clear falls inside that window.
- The done toggle moves at the edge that takes the frame's last beat
  (``res_valid``, ``res_ready`` and the result unit's frame-last flag).
- The engine clears the searched count only while its reset level is up
  and the APB side's answer is seen, so CORE_RESET already reads 1, and the
  APB side reads SEARCHED as 0 while CORE_RESET reads 1.

The change adds two flip-flops (one ``peer_cleared`` in each domain) and
replaces the two three-cycle peer counts with counts that follow each
domain's own reset level. Synthesis with release 1.3's options gives
62,140 cells and 632 clock gates (release 1.4's reference: 62,052). The
specification also derives the clock ratio that the capture of the
configuration needs, seven core cycles in one APB cycle.

Checks
------

The bench checks were written from the interface and run on release 1.4's
RTL and on release 1.5's:

=========================================== ============================== =====================
check                                       release 1.4's RTL              release 1.5's RTL
=========================================== ============================== =====================
START at edge E+1 to E+5 after an APB reset E+1 to E+4: no frame, STATUS   frame and DONE, all 5
                                            reads 0x01
engine reset 0 to 30 cycles after the last  STATUS 0x04 from k = 0         0x06 for every k and
beat, and the beat taken at edge 1 or 2                                    both edges
after the pin falls
SEARCHED count still while BUSY and         the count moves from 3 to 0    no move seen
CORE_RESET read 0                           while both read 0
=========================================== ============================== =====================

The runs on release 1.4's RTL were made while the count monitor still
stood in the bench. Sign-off's design check refuses a bench that reaches
inside the design, so the monitor now stands in the wrapper
(``tb/searched_tb.sv``), through which every run of ``tb/run_bench.sh``
goes. Sign-off's bench ran the first two checks, folded into its apb_reset
and core_reset runs, and passed 16 of 16. With the monitor in the wrapper,
``tb/run_bench.sh`` with the bench of d1c59a5 gave::

  release 1.5's RTL: PASS core_reset, apb_reset, done_core_reset, start_after_apb_reset, searched, apb (6 passed, 0 failed)
  release 1.4's RTL with this bench:
  FAIL done_core_reset  ERROR engine reset falling 0 cycles after the last beat: STATUS reads 00000004 once CORE_RESET reads 0, expected 00000006 (DONE and ABORT)
  FAIL start_after_apb_reset  ERROR START ending at edge E+1 after a one-cycle APB reset: no block beat taken in 1000 core cycles, STATUS reads 00000001, expected the frame to run to DONE
  FAIL core_reset  ERROR the engine's count moved from 10 to 0 at 16144.735 ns, expected it to hold, as busy and core_reset_seen read 0 in the APB cycle before, of or after the move (1 1 1)

Excerpts of the runs on release 1.4's RTL::

  ERROR START ending at edge E+1 after a one-cycle APB reset: no block beat taken in 1000 core cycles, STATUS reads 00000001, expected the frame to run to DONE
  ERROR the engine's count moved from 3 to 0 at 22872.764 ns, expected it to hold, as busy and core_reset_seen read 0 in the APB cycle before, of or after the move (0 0 1)
  ERROR engine reset falling 0 cycles after the last beat: STATUS reads 00000004 once CORE_RESET reads 0, expected 00000006 (DONE and ABORT)
  ERROR engine reset falling 1 cycles after the last beat: STATUS reads 00000004 once CORE_RESET reads 0, expected 00000006 (DONE and ABORT)

The four-state reset bench passed 24 of 24 on the new RTL, and eqcheck
proved the synthesized netlist (20 s) and the routed netlist before the
spares (20 s) equal to the patched RTL.

Layout
------

The flow of release 1.3 ran unchanged on the new netlist. Placement read
-177.7 ps of setup with ideal clocks (release 1.3: -77.4 ps), which the
clock-tree stage's repair took to +19.0 ps. The route closed with 0
overflow and 0 router violations, the ECO stage fixed hold, and the spare
stage placed 40 islands and routed their tie nets with every other wire
held::

  routes: 0 rerouted, 117 added, 0 removed, 0 not listed, report in build/lp_crossings_spares/layout/routes.rpt
  PASS routes

================================== =================== ====================
figure                             1.4 (efa18ec)       1.5 (d1c59a5)
================================== =================== ====================
setup at SS, func                  +31.6 ps            +28.8 ps
setup at SS, shift                 +424.7 ps           +437.6 ps
hold at FF                         +8.1 ps             +13.4 ps
standard-cell power (goal 60.8)    60.472 mW           60.288 mW
IR drop VDD / VSS                  2.10 / 1.93%        2.10 / 1.93%
placed cells                       77,333              76,697
wire length                        830,040 um          825,506 um
``running_best`` at SS             +64.7 ps            +80.8 ps
================================== =================== ====================

The picture (``make crossings-picture``) shows the units and the 39 spare
islands, 9 of them among the control registers along the south edge.

.. image:: units_crossings.png
   :width: 400

Sign-off of ``signoff/seaward_me_lp_crossings.toml`` with ``--record`` on
d1c59a5::

  PASS  design       14 of 14 items passed, 72 s
  PASS  frozen       4 of 4 items passed, 257 s
  PASS  crossings    6 of 6 items passed, 271 s
  PASS  bench        16 of 16 items passed, 1439 s
  PASS  power        4 of 4 items passed, 1454 s
  PASS  ir           2 of 2 items passed, 1971 s
  PASS  mutants      2 of 2 items passed, 2579 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS seaward_me_lp_crossings: 30 passed; not applicable: antenna, levels, faults, record

The mutant draws on the patched copy catch 26 of 30 and 16 of 20. The
survivors are release 1.4's (1, 4, 5 and 26 of the main draw, 94, 96, 101
and 102 of the control draw), so the change adds no survivor.

The release run on 1e5e274, in a clean checkout after CI had rebuilt every
layout there, compared the record::

  N/A   lock         (no lock beside the clean checkout, so nothing was compared)
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS seaward_me_lp_crossings: 30 passed; not applicable: lock, antenna, levels, faults

The bench's whole list through the wrapper passed 21 of 21 on release
1.5's RTL at 16 and at 8 array rows (``workload`` at 256 and 512 cycles per
reference).
On release 1.4's RTL at 8 rows, ``done_core_reset`` and
``start_after_apb_reset`` failed as at 16 rows, and at 16 rows the monitor
also failed the ``apb`` and ``apb_reset`` runs, each at an engine reset
given while idle after a frame.

What was not checked
--------------------

- The mask window after a clear and the clock ratio rest on the
  specification's reasoning. The bench runs them at the rated clocks with
  random phases, and no formal check of the crossings was run.
- When both resets act at once, a START or DONE on its way between the
  domains is lost. The interface states it, and no bench run looks for it.
- Release 1.4's metal-only change was not made again on the new layout:
  release 1.5 carries REFUSED and REVISION in its RTL.
- Sign-off's bench has no count monitor, so the monitor runs only in
  ``tb/run_bench.sh``.
- The monitor does not judge the APB cycle before an accepted START, since
  BUSY rises only at the START's last edge and the START's own clear lands
  a few core cycles later.
- The expected beats of the frames started just after an APB reset, which
  run with every configuration register at 0, are recorded by the bench
  from a frame of the short case with that configuration, not read from a
  case file. They were compared with the model once, by hand.
- Extra seeds were not run on the final bench.

Functional ECO: the SEARCHED register (release 1.1)
===================================================

Release 1.1 adds the read-only SEARCHED register at 0x030 to the signed-off
1.0 layout as a functional ECO (``eco/README.rst``). The RTL, bench, model,
cases and documents of the change are in ``eco/searched.patch``, which make
applies to a copy under ``build/eco/src``. The ECO stage lays the changed
cone into the 1.0 final database without a new placement, tree or route of
the rest. This record is of the layout built from an empty build folder on
a new machine at eight threads, from commit b8de465 (the layout's inputs
are the same at 8fde498), and of the two whole sign-offs run on it.

Cone
----

The copy synthesizes to 67,417 cells (1.0: 67,562) with the unchanged
script. ``scripts/eco_cone.py`` compared it with the 1.0 netlist, and 4,096
random patterns showed no register outside the listed ones changing::

   registers added: 22
   registers with a new next state: 21
   cone gates copied: 506
   new nets: 528
   frozen nets read by the cone: 626
   simulation: 4096 random patterns, no unlisted register changes

The 22 registers are the 20 counter flip-flops, the registered searched
beat and the counter's clock gate. The 21 changed registers are
``apb_prdata[19:0]`` and ``apb_pslverr``. Most of the copied gates are the
new read multiplexer (160 AO332, 60 AND2, 54 AO32).

Stage by stage
--------------

=============================== ============================================= ============
stage                           what it did                                   setup SS
=============================== ============================================= ============
1.0 final database (start)      --                                            +12.5 ps
functional ECO                  22 registers, 506 gates and 1 clock buffer    -802.2 ps
                                added, 466 gates removed, 21 flip-flops into  (estimate)
                                chain 6, 1,848 nets rerouted by the stage's
                                count, 24 hold buffers
finish and extraction           fill, DRC, GDS, SPEF                          -15.9 ps
repair round                    6 cells resized, 3 hold buffers, 8 nets       +3.5 ps
finish                          0 router violations, 0 antenna violations     +4.7 ps
=============================== ============================================= ============

The flow's hold at FF stayed at +8.5 ps throughout, with 0 overflow and 0
router violations.

What failed on the way
----------------------

- The functional stage reads the constraints before it creates the new
  cone. The crossing bound of ``constraints/core.sdc`` finds its endpoints
  when it is read, so the new paths from ``searched_count`` into
  ``apb_prdata`` were timed as ordinary ``core_clk`` to ``apb_clk`` paths,
  and the stage's repair reported -802.2 ps at ``apb_prdata[5]`` that no
  repair could fix. The finish reads the constraints again, where the
  paths take their 667 ps bound (+237.5 ps at SS in sign-off). The stage's
  repair had sized 53 new cells against the wrong picture. A later ECO
  should read the constraints again after the edits.
- The 20 counter flip-flops at first hung straight on their ICGx1, and the
  clocks check of a partial sign-off failed on a clock slew of 122 ps at
  20 pins against the 60 ps limit. The stage now places one BUFx4 at the
  middle of the new gate's flip-flops and hangs them on it.
- The counter's carry chain into ``searched_count[19]`` missed setup by
  15.9 ps after extraction. The repair round of the 1.0 flow
  (``flow/eco.tcl``) resized six cells and closed it.
- Earlier builds stopped on new register names written without the
  netlist's escaped brackets, on a stale congestion marker from an earlier
  run, and on a views target that rebuilt the 1.0 layout after a change of
  the thread setting. The stage now writes escaped names, the layout
  stages run at a pinned 8 threads with content stamps, and the ECO's
  settings live in its own script, not in ``flow/settings.tcl``.
- The RTL check of sign-off first left 42 ``res_data`` points undecided in
  the projection unit, because synthesis joins registers there that are
  equal from reset and the check's second reading paired them differently.
  The ECO configuration lists them under ``[[retimed]]`` with its reason,
  and the equivalence check of the ECO netlist against its synthesized
  netlist proves the layout. In this run rtl passed, with 57 of 66,838
  compare points resting on 20,000 random cycles (1.0: 2).
- The routed ECO netlist's own equivalence proof (``make
  eco-equivalence-routed``) did not finish within its budget of 2,505 s in
  an earlier run, so it was not run again and stays out of CI. Sign-off's
  equiv check stands for it.

Before and after
----------------

From the sign-off reports of this run: 1.0 is ``signoff run
signoff/seaward_me.toml`` and 1.1 is ``signoff run
signoff/seaward_me-searched.toml --record``, both on this layout.

============================== ============= ============= ============= ============
figure                         1.0 SS        1.1 SS        1.0 FF        1.1 FF
============================== ============= ============= ============= ============
setup, func                    +17.65 ps     +17.09 ps     +175.6 ps     +170.2 ps
hold, func                     +17.04 ps     +17.06 ps     +8.17 ps      +8.17 ps
setup, shift                   +506.5 ps     +237.5 ps     +588.3 ps     +444.9 ps
============================== ============= ============= ============= ============

At TT, func setup went from +143.3 to +135.8 ps and hold from +13.1 to
+13.1 ps. The shift figure fell because the new crossing paths from the
counter into ``apb_prdata`` are its worst paths: in shift they keep the
667 ps bound of the crossings, against 10 ns for the rest.

============================== ==================== ====================
figure                         1.0                  1.1
============================== ==================== ====================
placed instances               85,479               85,569
cell area                      14,205.3 um2         14,216.8 um2
wire length                    865,436 um           874,733 um
timed endpoints                89,953               90,039
IR drop VDD                    2.43%                2.43%
power, workload at TT          143.385 mW           143.393 mW
mutants, main draw             26 of 30             26 of 30
mutants, control logic         16 of 20             16 of 20
============================== ==================== ====================

The frozen check of the ECO configuration compared the ECO layout with the
1.0 final DEF::

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 466 changes
           note: clock_tree: frozen.except allows 23 changes
   PASS  goals        5 of 5 items passed
           cells_added 556 (at most 600)
           cells_moved 0 (at most 0)
           nets_rerouted 2654 (at most 3000)

Sign-off counts 556 cells added: the 529 of the stage, the 24 hold buffers
and three buffers of the repair. It counts 466 removed, 2 of 1.0's cells
resized and 2,654 nets rerouted, more than the stage's 1,848 because it
also counts nets whose wires the router moved.

Sign-off
--------

``signoff run signoff/seaward_me.toml -j 8`` (1.0) on commit b8de465 ended
in SIGNOFF PASS, 30 passed, with the record compared 18 of 18. ``make
checks`` passed 6 of 6 on the 1.0 layout.

``signoff run signoff/seaward_me-searched.toml -j 8 --record`` on commit
8fde498 ended::

   PASS  frozen       7 of 7 items passed, 290 s
   PASS  slack        39 of 39 items passed, 296 s
   PASS  bench        16 of 16 items passed, 554 s
   PASS  clocks       16 of 16 items passed, 1059 s
   PASS  rtl          7 of 7 items passed, 1780 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS seaward_me-searched: 30 passed; not applicable: antenna, levels, faults, record

``make eco-checks`` passed 6 of 6 on the ECO layout: every chain shifted
through (chain 6 with 1,407 flip-flops, inverting), the four-state reset,
SLVT 4.6% of 85,569 cells, utilization 72.2%, port-register clocks and
``running_best`` at +61.0 ps.

The first release run, ``signoff run signoff/seaward_me-searched.toml
--release -j 8`` on commit 88288f8, which holds the record, ended in
SIGNOFF PASS with 31 passed and the record compared 18 of 18.

Mutant 100
----------

After that run a directed frame of the schedule run (testbench notes)
caught mutant 100 of the control draw, which had broken the rule that
results equal the model's. The frame changes the base bench, and the patch
was rebuilt on it, so both configurations were signed off again on the
same layout, one run at a time:

- ``signoff run signoff/seaward_me.toml -j 8`` on commit e71a325: SIGNOFF
  PASS, 30 passed, the record compared 18 of 18 with equal figures.
  Mutants 26 of 30 and 17 of 20 in control logic (was 16), survivors 1, 4,
  5, 25, 94, 96 and 101.
- ``signoff run signoff/seaward_me-searched.toml --release -j 8`` on commit
  e71a325::

     PASS  frozen       7 of 7 items passed
     PASS  mutants      2 of 2 items passed
     PASS  goals        5 of 5 items passed, 0 s
     PASS  record       18 of 18 items passed, 0 s
     SIGNOFF PASS seaward_me-searched: 31 passed; not applicable: antenna, levels, faults

  The copy's draw numbers the main survivor 25 as 26, and mutant 100 is
  caught there too.

Commit e71a325 is tagged v1.1. The 12 base runs also passed at R = 8
(Verilator) and the patched copy's 13 runs in both simulators on this
commit.

Not checked
-----------

- Saturation of the count is seen only in the ``searched`` run of
  ``tb/run_bench.sh``, which forces the counter near its top from a wrapper
  and so cannot run in sign-off's bench.
- DRC ran on 82 of the die's 408 windows, as for 1.0.
- Mutants 94, 96 and 101 of the control draw survive, with their reasons
  in the verification notes.

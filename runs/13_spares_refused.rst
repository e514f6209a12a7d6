Spare cells and the metal-only change
=====================================

Release 1.3's routed layout took spare-cell islands in its free sites (the
spare-cell base), and release 1.4 then added STATUS.REFUSED and
PARAMS.REVISION on those spares in metal alone. The base was recorded on
fb576fc and release 1.4 on efa18ec.

The base
--------

``scripts/spare_plan.py`` placed 40 islands of 24 cells, 960 cells in all
(1.26% of release 1.3's 76,373), and removed 956 fill cells under them. Eight
islands stand among the APB registers along the south edge, where every
register of ``u_regs`` lies within 15 um of one; the other 32 cover the
rest of the rows. The picture shows them in magenta over the units.

.. image:: units_spares.png
   :width: 400

==================================== ==================================
figure                               base (fb576fc)
==================================== ==================================
islands                              40, 8 among the APB registers
spare cells                          960: 40 each of SDFHx1, ICGx1,
                                     AND2x2, OR2x2, AOI21x1, OAI21x1,
                                     AOI22x1, AO21x1, AO22x1, XOR2x1,
                                     XNOR2x1, TIEHIx1; 80 each of INVx2,
                                     NAND2x1, NOR2x1; 120 each of
                                     BUFx2 and TIELOx1
farthest row site from an island     23.9 um (bound 25)
tie pins                             1,800 on 120 low ties, at most 16
                                     a tie, farthest 11.3 um (bound 12)
nets of release 1.3 rerouted         0 of 84,329; 120 tie nets added
router violations                    0
==================================== ==================================

The first plan put spares in any free run. Routing their tie nets in the
stage's own session left no violation, but the router moved 91 nets of
release 1.3 beside the new pins, four of them clock nets. We then routed
the tie nets in a scratch session that holds every other wire as special
wiring. There, spares under M2 wires of the base had pins with no way in,
and with those pins kept open the route still ended with 110 violations
around the larger cells (SDFHx1, XNOR2x1, XOR2x1, ICGx1). The plan now
places a spare only where no M1 or M2 signal wire crosses its footprint or
passes within a site of it, about a third of the free positions. The held
route then closed in 7 s with 0 violations, and
``scripts/compare_routes.py`` finds every net of release 1.3 unchanged::

  routes: 0 rerouted, 120 added, 0 removed, 0 not listed, report in build/lp_spares/layout/routes.rpt
  PASS routes

Sign-off of ``signoff/seaward_me_lp_spares.toml`` with ``--record`` on
fb576fc::

  PASS  frozen       7 of 7 items passed, 226 s
  PASS  power        4 of 4 items passed, 1075 s
  PASS  ir           2 of 2 items passed, 1625 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS seaward_me_lp_spares: 30 passed; not applicable: antenna, levels, faults, record

The frozen check holds placement, clock tree, pins, pin order and outline
to release 1.3's final DEF. Its clock-tree item lists the 40 spare
flip-flops and 40 spare clock gates as added sinks, which they are not,
since a tie holds their clock pins; they stand in
``signoff/seaward_me_lp_spares.except.toml``. The structure and equivalence
checks needed no entry for the spares.

==================================== ============== ==============
figure                               1.3 (d7230d6)  base (fb576fc)
==================================== ============== ==============
setup at SS                          +31.8 ps       +31.6 ps
hold at FF                           +9.0 ps        +8.1 ps
standard-cell power (goal 60.8 mW)   60.467 mW      60.471 mW
leakage at TT                        1.43 mW        1.431 mW
IR drop VDD / VSS                    2.10 / 1.93%   2.10 / 1.93%
==================================== ============== ==============

The spares draw 1.0 uW of leakage at TT and no dynamic power (sign-off's
power table by instance). The other 3 uW of standard-cell power and the
0.9 ps of hold against release 1.3's record were not traced; the tie
wires' coupling to their neighbours is the likely cause. The power margin
stays 0.33 mW.

The change
----------

``flow/refused/change.py`` names the 13 functions of the base that the
change reads and the 13 gates that make it. ``scripts/eco_map.py`` found a
net of the base for each function by random simulation of the base's
netlist (4,096 patterns, most of them at the register addresses) and
checked the mapped gates against the expected next states of REFUSED and
of ``apb_prdata[4]`` and ``[8]`` on all of them. The layout stage took the
nearest unused spares, of islands 06 and 01 at the APB registers:

===================== ================== ==========================================
spare                 cell               function
===================== ================== ==========================================
spare_06_sdfh         SDFHx1             REFUSED, after ``cfg_table[111]`` in chain 15
spare_06_nand2_1      NAND2x1            not (psel and penable)
spare_06_nand2_0      NAND2x1            not CTRL address
spare_06_nor2_0       NOR2x1             psel, penable and CTRL address
spare_06_nor2_1       NOR2x1             pready and pslverr
spare_01_nand2_1      NAND2x1            not set (a START refused)
spare_06_and2         AND2x2             STATUS address and pwdata[4]
spare_01_ao21         AO21x1             clear (W1C or accepted START)
spare_06_or2          OR2x2              not (REFUSED and not clear)
spare_06_aoi21        AOI21x1            next REFUSED, with the APB reset
spare_01_nand2_0      NAND2x1            not (sample and STATUS address)
spare_01_nor2_0       NOR2x1             REFUSED read
spare_01_or2          OR2x2              next ``apb_prdata[4]``
spare_06_ao21         AO21x1             next ``apb_prdata[8]`` (REVISION)
===================== ================== ==========================================

The register takes the clock leaf and scan enable of ``apb_pslverr``.
38 nets changed: the 14 new ones, the 13 function nets that gain a load,
the clock leaf, the scan enable, the chain net after ``cfg_table[111]``, the
two data nets cut from ``apb_prdata[4]`` and ``[8]``, and the six tie nets of
the two islands. The held route extended the nets that only gained pins and
routed the 9 that lost one anew, in 7 s with 0 violations, and no other net
moved::

  routes: 24 rerouted, 14 added, 0 removed, 0 not listed, report in build/lp_refused/layout/routes.rpt

``make refused-masks`` compares the base's GDS with release 1.4's. Only
metal and via layers differ, M2 to M6 and V1 to V5; M1, the cells' own
layers and the fill are the base's::

  PASS masks: only metal and via layers differ: M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0),
  M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0), M5 drawing (50/0),
  V5 drawing (55/0), M6 drawing (60/0)

The worst paths through a pin of the 14 spares, from ``make
refused-paths`` on the extracted layout with the flow's constraints, which
time the scan paths too, all meet. Hold needed no spare buffer.

=========== ============== =====================================================================
corner      worst slack    path
=========== ============== =====================================================================
SS setup    +422.2 ps      ``searched_count[4]`` to ``apb_prdata[4]``, through the new OR2
SS hold     +31.9 ps       ``cfg_table[111]`` to REFUSED's scan input
FF setup    +533.5 ps      as at SS
FF hold     +9.0 ps        as at SS
=========== ============== =====================================================================

Scan shift passes through all 16 chains on release 1.4's netlist
(``make refused-checks``), chain 15 with 653 flip-flops::

  PASS scan_shift chain 15: 653 flip-flops, inverting, 992 bits out after exactly 653 cycles

Sign-off of ``signoff/seaward_me_lp-refused.toml`` with ``--record`` on
efa18ec::

  PASS  design       14 of 14 items passed, 177 s
  PASS  frozen       5 of 5 items passed, 207 s
  PASS  slack        39 of 39 items passed, 281 s
  PASS  equiv        6 of 6 items passed, 482 s
  PASS  bench        16 of 16 items passed, 1331 s
  PASS  rtl          7 of 7 items passed, 1630 s
  PASS  mutants      2 of 2 items passed, 2027 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS seaward_me_lp-refused: 30 passed; not applicable: antenna, levels, faults, record

The goals are the specification's and the change's own: no cell added,
removed, resized or moved, 38 nets rerouted (at most 46), and the power
goal. The frozen check finds the base layers, pins, pin order and outline
unchanged. An earlier record on c0a337c had the six new runs in the bench
list as runs of their own, 18 in all, and failed the design check, which
allows twelve (``bench/runs: 18 runs (at most 12)``); all else passed
there. The apb run now takes the six checks in turn.

==================================== ============== ============== ==============
figure                               1.3 (d7230d6)  base (fb576fc)  1.4 (efa18ec)
==================================== ============== ============== ==============
setup at SS (func / shift)           +31.8 ps       +31.6 ps       +31.6 / +424.7 ps
hold at FF                           +9.0 ps        +8.1 ps        +8.1 ps
standard-cell power (goal 60.8 mW)   60.467 mW      60.471 mW      60.472 mW
total power at TT                    136.24 mW      136.24 mW      136.24 mW
leakage at TT                        1.43 mW        1.431 mW       1.431 mW
IR drop VDD / VSS                    2.10 / 1.93%   2.10 / 1.93%   2.10 / 1.93%
mutants (main, control)              26/30, 16/20   26/30, 16/20   26/30, 16/20
==================================== ============== ============== ==============

The 14 spares that switch now draw 0.3 uW. The power margin is 0.33 mW,
as in release 1.3.

The release run
---------------

In a clean checkout of 726765e, ``make signoff`` rebuilt every layout from
the committed files and ran the six sign-offs one after the other, each
followed by the project's own checks: 1.0, 1.1, 1.2 and 1.3, the spare-cell
base (with the route comparison against release 1.3) and release 1.4 with
``--release`` (with the mask comparison), in 379 minutes at eight jobs.
Each ended in SIGNOFF PASS, each record check compared the figures equal
to the recorded ones, and the own checks passed 6 of 6 on every layout:

::

  SIGNOFF PASS seaward_me: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  SIGNOFF PASS seaward_me-searched: 30 passed; not applicable: lock, antenna, levels, faults
  SIGNOFF PASS seaward_me_1600: 30 passed; not applicable: lock, antenna, levels, faults
  SIGNOFF PASS seaward_me_lp: 30 passed; not applicable: lock, antenna, levels, faults
  SIGNOFF PASS seaward_me_lp_spares: 30 passed; not applicable: lock, antenna, levels, faults
  SIGNOFF PASS seaward_me_lp-refused: 30 passed; not applicable: lock, antenna, levels, faults

Outside the project's home there is no lock to compare, so the lock check
stood as not applicable in that checkout. Release 1.4's release run::

  PASS  frozen       5 of 5 items passed, 297 s
  PASS  slack        39 of 39 items passed, 505 s
  PASS  bench        16 of 16 items passed, 1691 s
  PASS  equiv        6 of 6 items passed, 2052 s
  PASS  power        4 of 4 items passed, 2532 s
  PASS  rtl          7 of 7 items passed, 2727 s
  PASS  ir           2 of 2 items passed, 3133 s
  PASS  drc          3 of 3 items passed, 3135 s
  PASS  mutants      2 of 2 items passed, 3424 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS seaward_me_lp-refused: 30 passed; not applicable: lock, antenna, levels, faults

Not checked or not met
----------------------

- The project's own proof of the routed 1.4 netlist against the patched RTL
  ended undecided after 2,308 s (the checker's search found no relation
  between the registers within its share of the budget). Sign-off's equiv
  check proved the routed netlist equal to the patched RTL's synthesis and
  its rtl check matched it to the RTL, and the proof of the synthesized
  netlist passed in 20 s.
- The flow's own final report reads hold +9.0 ps at FF for release 1.4
  against +13.6 ps for the base, on the new scan path into REFUSED. That is
  within the 10 ps that the flow keeps for extraction and chip-level
  timing, and was left, since a spare buffer there would reroute two more
  nets for a path that only shifts.

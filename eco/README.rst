Functional ECO: the SEARCHED register (release 1.1)
====================================================

Release 1.1 adds one read-only register, SEARCHED at 0x030, which gives the
number of searched result beats of the last frame (bits 19:0, saturating at
1,048,575). Release 1.0 stays as it was signed off. The change is made the way
a hardened block takes one: the frozen RTL, scripts and database are not
touched, and the new logic is laid into the routed final database of 1.0.

What the change does
--------------------

- ``me_config_capture`` registers each result beat taken at the results port
  with its searched bit set (``res_data[51]``) and counts it in a 20-bit
  saturating counter, ``u_config.searched_count``. The count is cleared when
  the configuration is captured at START and by an engine reset. The counter
  has its own clock gate (``u_config.u_count_gate``), whose enable is the
  reset, the start pulse or a beat below saturation.
- ``me_regs`` reads the count at 0x030 while busy is low and reads 0 while
  STATUS.BUSY is 1. The count moves only inside a frame and settles two core
  cycles before the engine's busy level falls, so the APB side samples held
  data. This is a qualified crossing gated by the synchronized busy level.
- In 1.0, 0x030 is unmapped: it reads 0 and ends with ``apb_pslverr``.

The patch
---------

``searched.patch`` (for ``patch -p1``) holds every source change of 1.1: the
RTL, the testbench, the reference model, the cases, the specification and
the interface tables, and the bench list in ``design.json``. ``make`` applies
it to a copy of those trees under ``build/eco/src`` and writes
``build/eco/design.json``, which names the copy's files, so that sign-off
reads the patched RTL and bench from the project's root.

Steps
-----

================================  ================================================================
``make eco-source``               copy and patch the sources
``make eco-synth``                synthesize the copy with the unchanged synthesis script
``make eco-equivalence``          prove the new netlist equal to the patched RTL
``make eco-layout``               the cone, the ECO stage, its repair round and finish
``make eco-views``                LEF and SS/FF Liberty of 1.1 from the ECO database
``make eco-update-views``         copy them to ``views/seaward_me_1.1*``
``make eco-except``               write the ECO's own cells for the frozen check
``make eco-checks``               the own checks on the ECO layout
``make signoff-1.1``              all of the above and the ECO configuration's sign-off
================================  ================================================================

The layout steps are:

1. ``scripts/eco_cone.py`` reads the netlist that 1.0 was laid out from and
   the new netlist. The registers whose next state changes are listed in
   ``eco.mk`` (``apb_prdata[19:0]`` and ``apb_pslverr``); registers that only
   the new netlist has are added. A simulation of both netlists with 4,096
   random patterns, with equal values on equally named registers and ports,
   must show no other register changing. The cone of each listed or new
   register is then taken from the new netlist down to registers, ports and
   nets that the old netlist builds with the same gates. Those nets are
   reused, so only the new logic is copied.
2. ``flow/functional_eco.tcl`` reads the 1.0 final database with its
   parasitics, removes the fill, opens an incremental global route, creates
   the copied gates (``eco_cell_*`` on ``eco_net_*``) and the new registers
   as scan flip-flops, and moves the changed registers' D pins onto the new
   cone. Gates that then drive nothing are removed, back through their
   inputs. Each new cell starts at the middle of the cells it connects to,
   and only the new cells are legalized: every other cell is locked around
   the placer.
3. New registers on ``core_clk`` join the nearest leaf net of the 1.0 tree.
   A new clock gate drives one clock buffer (BUFx4, ``eco_clock_buffer_N``)
   placed at the middle of its flip-flops, and the flip-flops hang on the
   buffer's net. No tree is rebuilt. The scan enable comes from the nearest
   scan flip-flop's net.
4. The new scan flip-flops go into the core chain of the nearest scan
   flip-flop, right behind it, in order of distance. The stitch report
   (``scan_chains.rpt``) is rewritten with them, for the scan shift check.
5. Repair of the new nets, legalization of the new and resized cells,
   removal of the wires of every net whose pins changed or moved, the end of
   the incremental route, fill and detailed routing.
6. The 1.0 flow's finish (fill check, DRC, GDS, extraction), then its repair
   round on the extracted database (``flow/eco.tcl``), and finish again.

Cone and targets
----------------

The cone of the run of ``make eco-layout`` on the commit that added this file
(``build/eco/layout/cone.txt``):

=======================================  =========
registers added                          22 (21 scan flip-flops and one clock gate)
registers with a new next state          21
gates copied                             506
new nets                                 528
nets of 1.0 that the cone reads          626
gates of 1.0 removed                     466
=======================================  =========

The copied gates are mostly the new read multiplexer of ``apb_prdata``
(160 AO332, 60 AND2, 54 AO32) and the counter. The old multiplexer's gates
that fed only ``apb_prdata[19:0]`` and ``apb_pslverr`` drive nothing
afterwards and are removed.

We derived the targets of the ECO configuration from the cone:

- ``cells_added`` at most 600: the cone's 528 cells, and repair buffers on the
  new nets, for which we allow three for each new register (66).
- ``cells_moved`` at most 0: only new cells are placed, and every cell of
  1.0 stays where it was. Resized cells keep their places.
- ``nets_rerouted`` at most 3,000: the nets whose pins change are the 528 new
  nets, the 626 nets of 1.0 that gain a load, and the nets around the 466
  removed gates (about 1,100), 2,250 in all. The detailed router also rips up
  wires next to them where it needs room, for which we allow a third more.

The frozen check compares the final layout with the 1.0 final DEF and keeps
ports, pins, pin order, outline, placement and the clock tree. Its exceptions
are the ECO's own cells alone: the 22 new registers and the clock buffer
under the new clock gate, which the clock tree gains, and the 466 removed
gates. They are listed by name in
``signoff/seaward_me-searched.except.toml``, which ``make eco-except`` writes
from the ECO stage's lists.

Known limits
------------

- The changed registers are listed by hand from the RTL change. The
  simulation guards against a register left out, but a change that shows only
  on a rare input (such as one address) can escape 4,096 random patterns. The
  equivalence checks of sign-off, against the new netlist and against the
  patched RTL, close that gap.
- The reuse of nets of 1.0 rests on equal gate structure. A net that layout
  has removed is taken from another net of equal structure, or the stage
  stops.
- The buffer under the counter's clock gate is placed by the stage and not
  balanced against the tree. Its flip-flops are clocked later than their
  neighbours, which the repair round and sign-off time like any other skew.
  Without it the clock gate (ICGx1) drove its 20 flip-flops at a slew of
  122 ps, above the 60 ps limit of the clocks check.
- The stage reads the constraints before it creates the cone, and the
  crossing bound of ``constraints/core.sdc`` finds its endpoints as it is
  read. The new paths from the counter into ``apb_prdata`` therefore have
  no bound inside the stage, whose repair reports them at about -800 ps.
  The finish and the repair round read the constraints again and time them
  against the 667 ps bound. Its repair sized 53 of the new cells against
  that wrong picture. Release 1.1 stays as released. The next functional
  ECO must read the constraints after the netlist edits, once the cone
  stands, so that its repair sees every bound. The layout of the 1.6 GHz
  grade has no functional ECO: its ECO stage repairs an unchanged netlist
  and reads the constraints once, with every path in place.

Results
-------

The ECO of release 1.1 added 556 cells by sign-off's count (the 529 above,
24 hold buffers of the stage and 3 of the repair round), moved none,
removed 466 and rerouted 2,654 nets, so the three goals pass. Its whole
sign-off and the release run ended in SIGNOFF PASS. The run record
``runs/08_functional_eco.rst`` gives the figures stage by stage.

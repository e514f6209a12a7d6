Integration of seaward_me
=========================

seaward_me is delivered as one flat ASAP7 hard macro for each encode pipe.
It meets the reference cache, the block source and mode decision on its west
edge, takes the APB, clocks, resets and test signals on its south edge, and
abuts the sibling pipes on its north and east edges. The die is
167.886 x 235.170 um (39,481.8 um2), frozen with the RTL, and the core sits
2.16 um (eight rows) inside it on every side.

The figures below come from the layout recorded as "Views and the recorded
sign-off" in ``runs/``, built from the committed scripts of the commit given
there.

Views
-----

============================== ==========================================================
view                           contents
============================== ==========================================================
GDS                            the layout with the standard cells merged in
LEF                            outline, signal pins on M4 and M5, supply pins on M9,
                               obstructions on M1 to M8
Liberty at SS and FF           timing of the ports in the func mode, at SS (0.63 V,
                               100 C) and at FF (0.77 V, 0 C)
netlist                        Verilog of the routed block, with the scan chains and the
                               clock trees, functional and with supplies
SPEF at SS and FF              parasitics of the routed block
SDC, func and shift            the constraints of each mode
============================== ==========================================================

``make views`` writes them into ``build/views/`` from the final database,
and ``make check-views`` holds them to the layout (pins, edges,
obstructions, arcs, corners, parasitics, constraints). The LEF and the two
Liberty models are also committed in ``views/``. ``make signoff`` builds
them again and sign-off compares the committed copies with the fresh ones,
and ``make update-views`` renews the copies after a layout change. The
committed views start with a comment that names the script that wrote them.

Notes on their contents:

- The SRAM macros stay as the kit provides them. The kit's window and block
  buffer macros have an abstract and a typical timing view but no layout,
  so the GDS holds them as empty cells, which the chip's GDS must fill from
  the memory supplier's layout.
- The macros have typical-only timing, which the constraints derate by 10%
  in place of 5%. Every figure that includes a macro path is an estimate,
  and the Liberty models say so in their first lines.
- The Liberty models are written without the driving cell on the inputs,
  because the model would otherwise add that cell's delay to every arc.
  The chip's own drivers then time the ports.
- The handed-off SDC names the register clock pin from which the port
  budgets count, so it reads without the sign-off installation.

Pins and edges
--------------

==================== ======= =============================================================
edge                 layer   pins
==================== ======= =============================================================
west                 M4      487 pins at a pitch of 0.432 um, from y = 222.528 um
                             (``wdat_valid``) down to y = 12.576 um (``res_data[63]``)
south                M5      119 pins from x = 46.752 um (``core_rst_n``) to
                             x = 135.072 um (``apb_clk``)
north and east       --      none
==================== ======= =============================================================

The west pins come north to south as ``wdat``, ``blk``, ``wreq`` and
``res``, each bus in the bit order of the reference cache and of mode
decision, as ``flow/pin_order.cfg`` lists them. The chip connects each bus
straight across, with no reordering. The south edge holds, west to east,
``core_rst_n``, ``core_clk``, ``apb_rst_n``, the test pins (``scan_en``,
``scan_in``, ``scan_out``, ``test_mode``) and the APB, with ``apb_clk``
last.

M1 to M7 carry the block's signals and M8 and M9 its power grid. The chip
routes nothing across the block. The LEF therefore blocks M1 to M8 over
the whole die and leaves M9 to the supply pins.

Abutment
~~~~~~~~

Sibling pipes abut on the north and east edges. ``make edges`` measured on
the final layout how far the block's own shapes stay from those edges
(wire centre lines):

================== ============ ===========
shapes             from north   from east
================== ============ ===========
cells and macros   2.160 um     2.160 um
M1 and M2 wires    2.205 um     2.295 um
M3 wires           1.782 um     2.313 um
M4 wires           1.686 um     2.313 um
M5 wires           1.686 um     3.282 um
M6 wires           0.594 um     3.282 um
M7 wires           0.594 um     4.414 um
================== ============ ===========

The window macros' tops meet the north core edge, and the east column of
macros is flush with the east core edge, so the 2.16 um margin is all that
separates them from the neighbour. The M9 supply straps run the full height
of the die and end on the north and south edges, so blocks stacked north to
south continue each other's straps. Across the east edge the strap pitch
is not kept: the last VDD strap of the block is 4.83 um from the edge and
the first of the eastern neighbour 3.66 um from its west edge.

Supply
------

The supply pins are the block's M9 straps, 1 um wide, with a VDD and a VSS
strap in every 7.2 um: 23 VDD straps (the first at x = 3.66 um) and 22 VSS
straps (the first at x = 7.26 um). Narrow M8 straps (0.1 um, every 28 rows)
and stacked vias join them to the M1 and M2 rails, and the macros have
their own stacks from M4. The chip's grid lands on the M9 straps.

The block is held to a static drop of 3% of the supply on each rail, from
its M9 straps to the cells, with 3 mW for each window macro and 1 mW for
each block-buffer macro in the analysis. This is the block's share of the
chip's IR-drop limit: the drop of the chip grid down to the straps adds to
it, and must fit in what the chip's total leaves after the block's 3%.
Sign-off measured 2.43% (17.0 mV) on VDD and 2.04% (14.3 mV) on VSS, both
worst at the block-buffer macro ``u_block.u_rf_left``, with 143.4 mW on the
workload at TT. The straps were taken as ideal sources, so the chip grid's
own drop is not in these figures.

Clocks
------

============ ========= ========== ==============================================
clock        period    in shift   drives
============ ========= ========== ==============================================
``core_clk`` 667 ps    10 ns      the engine and all four wide interfaces
``apb_clk``  5 ns      10 ns      the APB slave and the configuration registers
============ ========= ========== ==============================================

The two clocks are asynchronous. The block needs no phase relation between
the clocks, but ``core_clk`` must run at least seven times as fast as
``apb_clk`` (7.5 times at 667 ps and 5 ns). The engine captures the
configuration up to seven core cycles after START, and an APB reset can
clear the registers one APB cycle after it. The specification of release
1.5 derives the figure under Clock ratio, and the capture is the same in
every release. From release 1.6 on, the reset crossings rest on the same
ratio. Every crossing is synchronized inside the block, and
the block's constraints bound the crossing paths at 667 ps. The chip's
timing must treat the two clocks as asynchronous.

Insertion delay from the clock pin to the register clock pins, with the
routed parasitics and no driving cell on the clock pin. The spread is the
latest arrival less the earliest.

============ ======= ===================== ========
clock        corner  insertion delay       spread
============ ======= ===================== ========
``core_clk`` SS      214.3 to 295.8 ps     81.5 ps
``core_clk`` FF      130.3 to 181.7 ps     51.4 ps
``apb_clk``  SS      69.0 to 85.2 ps       16.3 ps
``apb_clk``  FF      43.5 to 54.2 ps       10.7 ps
============ ======= ===================== ========

These are the rising-edge figures that the view sessions print (``make
views``, ``build/views/slow.log`` and ``fast.log``). The SRAM clock pins
hang on the register tree of ``core_clk`` and are counted with it.

Resets
------

``core_rst_n`` resets the engine and ``apb_rst_n`` the APB domain. Both are
active low and may be asserted at any time.

- Each reset may be asserted alone. The other domain keeps running, and the
  outcome at the ports and in STATUS is given in the interface document.
  An engine reset aborts the frame, and STATUS then reads ABORT and
  CORE_RESET. An APB reset alone returns the registers to reset while a
  running frame goes on with its captured configuration.
- At power-up both resets must be asserted together for at least five
  cycles of ``apb_clk``, with both clocks running.
- Both resets act at once when each pin falls before the other domain has
  left reset. A START or DONE on its way between the domains may then be
  lost, so after such resets firmware starts again from STATUS. Any other
  pair of resets counts as two resets of one domain alone.
- The block sets no minimum width of its own. The synchronizer is cleared
  asynchronously, so any pulse that clears it, of one clock cycle or less,
  starts the full reset of the domain and is seen by the other domain. The
  testbench checks a one-cycle pulse of ``core_rst_n``.
- The domain's clock must run while its reset is low, because the reset
  acts and is released on edges of that clock. The interface document gives
  those edges.
- ``blk_ready``, ``wreq_valid`` and ``res_valid`` fall in the cycle in which
  the engine's reset acts, and ``apb_pready`` falls when the APB reset acts.
  From that cycle no port of the domain takes part in a transfer. Transfers
  in the cycles between the pin falling and the reset acting are ordinary
  transfers.
- The cache's return of window rows must be reset with ``core_rst_n``, so
  that no row of a request accepted before an engine reset arrives after it.
- With ``test_mode`` at 1 both resets go straight from their pins to their
  domains, bypassing the synchronizers, so that a tester controls reset in
  capture. In the functional mode ``test_mode`` must be held at 0.

Cache latency
-------------

The throughput of 256 x 16 / R cycles per searched reference holds when the
cache returns the first row of a window at most 32 cycles after its request
is accepted and the other rows on consecutive cycles, ``wreq_ready`` is 1
when a request is offered, and mode decision takes every result beat at
once. The chain that this latency sets has 1 cycle of margin, as the
specification derives under Schedule and throughput. A slower or gapped
cache gives the same results at a lower throughput, which the slowcache run
checks at 60 to 100 cycles.

Scan and test
-------------

====================================== ========================================================
port                                   use
====================================== ========================================================
``scan_en``                            1 in shift, and the test enable of every clock gate
``test_mode``                          1 in test, when the resets come straight from their pins
``scan_in[14:0]``, ``scan_out[14:0]``  chains 0 to 14, on ``core_clk``
``scan_in[15]``, ``scan_out[15]``      chain 15, on ``apb_clk``
====================================== ========================================================

A tester holds ``test_mode`` at 1 throughout, sets ``scan_en`` to 1 and
runs both clocks at 10 ns to shift, then drops ``scan_en`` for the capture
cycles. Chains 0 to 14 hold 1,386 or 1,387 flip-flops each and chain 15
holds 652, so a load takes 1,387 shift cycles and both clocks shift
together. Every stage of a chain inverts, because the scan flip-flops have
only an inverting output, so pattern generation must count the inversions
of each chain. Chains 3, 7, 11 and 14 have 1,387 stages and invert from
``scan_in`` to ``scan_out``, and the others do not. The shift mode's port budgets are 40% of 10 ns on every
port. The chain counts come from ``make checks``, which shifts a pattern
through every chain of the routed netlist.

Port budgets
------------

A budget is the delay outside the block, counted from the mean clock arrival
at the block's registers, so that the insertion delay above does not come
out of it. The time left inside is the period less the setup uncertainty
and the budget, before the clock-to-output or the setup of the register.
In the block's own timing every port is driven by a ``BUFx4_ASAP7_75t_L``
and loaded with 5 fF.

====================== ======== ======== ============= ===================================
ports                  input    output   left inside   between pin and register
====================== ======== ======== ============= ===================================
``wdat_*``             270 ps   --       377 ps        wire
``blk_*``              300 ps   300 ps   347 ps        wire, and the reset gate on
                                                       ``blk_ready``
``wreq_*``             270 ps   270 ps   377 ps        wire, one gate on ``wreq_ready``
                                                       and the reset gate on ``wreq_valid``
``res_*``              365 ps   365 ps   282 ps        wire, one gate on ``res_ready``
                                                       and the reset gate on ``res_valid``
``apb_p*``             2.0 ns   2.0 ns   2.85 ns       APB decode and read select
every port in shift    4.0 ns   4.0 ns   about 6 ns    --
====================== ======== ======== ============= ===================================

The reset pins have no budget in the functional mode. They are timed by a
maximum delay of 667 ps from the pin to the asynchronous pins of their
synchronizers, with no removal check, because the synchronizers time the
release themselves.

Known limits
------------

- The throughput is exactly 256 cycles per searched reference at R = 16 in
  the workload run, with no margin, and the cache chain has 1 cycle of
  margin.
- Macro timing is typical-only and derated, so macro paths are estimates.
- The block was signed off with the kit's SRAM abstracts, which have no
  layout, so DRC and LVS did not look inside the macros.

What was measured
-----------------

Every figure above comes from the layout built from an empty build folder
at eight threads and recorded as "Views and the recorded sign-off" in
``runs/``: the whole sign-off of commit 22b4e2b ended in SIGNOFF PASS, with
setup +17.7 ps at SS and hold +8.2 ps at FF in the func mode, and the
project's own checks passed on the same layout. The insertion delays come
from the view sessions of that layout, the edge distances from ``make
edges``, the chain lengths from ``make checks``, and the pin positions from
the committed LEF.

Release 1.1
-----------

Release 1.1 is release 1.0 with one read-only register, SEARCHED at 0x030,
which gives the number of searched result beats of the last frame (see the
interface document). Firmware reads it after DONE. It reads 0 while
STATUS.BUSY reads 1, and in release 1.0 the same address reads 0 with
``apb_pslverr``. The change was laid into the routed 1.0 database as a
functional ECO (``eco/README.rst``), so the block looks the same to the
chip except where this section says otherwise.

- Views. The 1.1 views are committed as ``views/seaward_me_1.1.lef``,
  ``views/seaward_me_1.1_slow.lib`` and ``views/seaward_me_1.1_fast.lib``.
  The LEF is byte for byte the 1.0 LEF: outline, pins, supply straps and
  obstructions did not change. The timing models are written from the ECO
  layout and differ from 1.0's in small amounts across their tables, since
  the ECO rerouted nets near the port registers and gave ``apb_prdata`` a
  new read path.
- Scan. The 21 new flip-flops are in chain 6, behind the flip-flop nearest
  to them, so chain 6 holds 1,407 flip-flops and now inverts from
  ``scan_in[6]`` to ``scan_out[6]``. A load takes 1,407 shift cycles. The
  other chains are as in 1.0. Pattern generation must use the 1.1 netlist.
- Clocks. The counter's 20 flip-flops hang on a new clock gate and one
  buffer under it, which the ECO placed and did not balance against the
  tree. They are the latest ``core_clk`` sinks: the insertion delay at SS
  runs from 214.5 to 340.7 ps (1.0: 214.3 to 295.8 ps), and at FF from
  130.6 to 202.6 ps (1.0: 130.3 to 181.7 ps). ``apb_clk`` runs from 69.5 to
  85.7 ps at SS and from 43.8 to 54.5 ps at FF. No port register moved: the
  port-register clock check gives the same spread as in 1.0. These figures
  come from the view sessions of the ECO layout (``make eco-views``).
- Port budgets, pins, supply and abutment are those of 1.0.

Release 1.2: the 1.6 GHz grade
------------------------------

Release 1.2 is release 1.1's function, laid out anew for ``core_clk`` at
625 ps for the chip's faster bin. It drops into the place of release 1.1:
the die, the pins, their order and shapes, the supply pins and the macros
are the same, and sign-off holds the ports, pins, pin order and outline to
the 1.0 final layout. The register map, the interfaces, their port budgets
and the resets are those of release 1.1. The figures below come from the
grade's recorded sign-off (commit 22dd892) and from timing sessions on its
final layout and parasitics.

- Views. The LEF is ``views/seaward_me_1.1.lef``: the grade's abstract is
  byte for byte the same. The timing models are its own,
  ``views/seaward_me_1600_slow.lib`` and ``views/seaward_me_1600_fast.lib``,
  each written in a session with that corner alone. A chip that places the
  grade must time it with these models at 625 ps, not with 1.1's.
- Clocks. The insertion delay of ``core_clk`` runs from 289.9 to 338.9 ps
  at SS and from 172.4 to 208.1 ps at FF, and that of ``apb_clk`` from
  114.8 to 119.0 ps at SS and 66.2 to 69.8 ps at FF. The same sessions on
  the 1.1 layout give 270.4 to 362.1 ps and 160.8 to 212.4 ps for
  ``core_clk``. These figures include the clock pin's driving cell. The
  registers of the port paths lie within 14.6 ps of each other at SS
  (own check, limit 31.25 ps).
- Power. On the workload at TT the grade takes 152.4 mW at 625 ps, against
  143.4 mW for release 1.1 at 667 ps, 6.3% more for 6.7% more cycles per
  second. Of it, 26 mW are the macros' stated power. Leakage at TT is
  1.458 mW against 1.432 mW, of which the SLVT cells take 0.062 mW against
  0.036 mW, and 1.289 mW in both is the macros'. Leakage at SS is several
  times that at TT. Every figure that rests on the macros is an estimate.
- Threshold voltages. 8.7% of the routed standard cells are SLVT (7,733 of
  88,897), against 4.6% in 1.0. Flip-flops and clock buffers stay LVT.
- Scan. The grade has its own chains, stitched by location in its own
  placement: 15 on ``core_clk`` of 1,387 or 1,388 flip-flops and one of 652
  on ``apb_clk``. Chains 0, 3, 6, 9 and 12 invert. The ports and their
  order are those of 1.1, but the chains' contents differ, so pattern
  generation must use the grade's netlist.
- Timing margin. Setup closes with +6.9 ps at SS in func, on the window
  registers of array rows 5 to 10, and hold with +8.9 ps at FF on a scan
  shift path. The chip's own derates and clock at the block's pin must keep
  within these.

Release 1.3: the low-power release
----------------------------------

Release 1.3 is release 1.1's function at 667 ps, laid out anew for less
standard-cell power. It drops into the place of release 1.1: the die, the
pins, their order and shapes and the supply pins are the same, and sign-off
holds the ports, pins, pin order and outline to the 1.0 final layout. The
macros stand in new places under the same abstract. The register map, the
interfaces, their port budgets and the resets are those of release 1.1.
The figures below come from the recorded sign-off on d7230d6.

- Views. The LEF is ``views/seaward_me_1.1.lef``, byte for byte. The timing
  models are ``views/seaward_me_lp_slow.lib`` and
  ``views/seaward_me_lp_fast.lib``, each written in a session with that
  corner alone.
- Power at 667 ps. On the workload at TT the block takes 136.2 mW,
  against 143.4 mW for release 1.1. The standard cells take 60.47 mW of it,
  against 67.61 mW, and the clock network 9.57 mW against 10.15 mW. The
  macros' 75.8 mW, of which 26 mW are their stated power, is an estimate
  on their models. Leakage at TT is 1.43 mW, as in release 1.1.
- Supply grid. The M9 supply pins are unchanged. Over the two block-buffer
  macros the block now has M8 straps of its own, one over each M4 supply
  line of the macro, with via stacks at the lines' middles. These lie
  inside the outline and under the chip's M9 grid, and change nothing at
  the block's edge. The static IR drop is 2.10% on VDD and 1.93% on VSS at
  ``u_rf_right``, within 0.41% at the window macros and 1.25% at the
  standard cells, with ideal supplies on the M9 pins. The chip's own grid
  above the block adds to this.
- Clocks. 14,075 of the 21,471 flip-flops take their clock through one of
  632 gates (release 1.1: 11,908 through 46). The mean insertion delay of
  ``core_clk`` at the port registers is 253.6 ps at SS and 147.9 ps at FF
  (release 1.1: 270 ps at SS), and those registers lie within 16.0 ps of
  it at SS. ``apb_clk`` arrives at 102.3 ps at SS and 60.7 ps at FF.
- Scan. The chains keep their ports, count and balance (15 of 1,387 or
  1,388 flip-flops on ``core_clk`` and one of 652 on ``apb_clk``), but they
  are ordered by clock net after the tree, so their contents differ from
  1.1's, and pattern generation must use release 1.3's netlist. The
  inferred clock gates pass the clock in shift, as every gate of the RTL
  does.
- Timing margin. Setup closes with +31.8 ps at SS in func (``res_data``
  from the result unit's read tag), and hold with +9.0 ps at FF on a
  ``blk_data`` input.

Release 1.4: STATUS.REFUSED and REVISION
----------------------------------------

Release 1.4 is release 1.3 with two register fields, made in the metal
masks alone on the spare-cell base. The base is release 1.3's layout with
960 spare cells in 40 islands in its free sites, and changes nothing that
the chip sees. Release 1.4 reconnects 14 of those spares, so its base
layers (every cell and its place, fill included) are the base's. It drops
into the place of release 1.1 and 1.3 like 1.3 does. The figures below
come from the recorded sign-off on efa18ec.

- Register map. STATUS bit 4 is REFUSED (R/W1C). It is set when a START is
  refused with ``apb_pslverr``, while BUSY or CORE_RESET reads 1, and it is
  cleared by writing 1 to it, by an accepted START and by the APB reset.
  Firmware that polls STATUS sees a refused START afterwards, where before
  only the refused transfer's ``apb_pslverr`` showed it.
- REVISION. PARAMS bits 15:8 read 1 in release 1.4, and 0 in releases 1.0
  to 1.3, where they are unused. Bits 4:0 still read ARRAY_ROWS, and a
  write to PARAMS is still ignored without an error, so firmware can read
  PARAMS in every release and tell 1.4 from the others.
- Scan. REFUSED is a scan flip-flop on the ``apb_clk`` chain, which grows
  to 653 flip-flops (inverting from scan_in[15] to scan_out[15]); the 15
  ``core_clk`` chains are release 1.3's. Pattern generation must use
  release 1.4's netlist.
- Masks. Against the base, only M2 to M6 and V1 to V5 change. M1, the
  cells' own layers and the fill are the base's.
- Views. The LEF is ``views/seaward_me_1.1.lef``, byte for byte. The timing
  models are ``views/seaward_me_lp-refused_slow.lib`` and
  ``views/seaward_me_lp-refused_fast.lib``.
- Power and clocks. On the workload at TT the block takes 136.24 mW, and
  the standard cells 60.472 mW of it, as in release 1.3 (60.467 mW). The
  spares draw 1.0 uW of leakage, and the 14 in use 0.3 uW more. Leakage at
  TT is 1.43 mW. The insertion delays are release 1.3's: ``core_clk`` at
  the port registers 253.6 ps at SS and 147.9 ps at FF, ``apb_clk`` 102.6
  ps and 60.9 ps. Setup closes with +31.6 ps at SS in func and hold with
  +8.1 ps at FF.
- Spare cells for later changes. ``views/seaward_me_lp_spares_cells.txt``
  lists the 960 spares of the base (instance, cell, place and orientation).
  Release 1.4 took these 14: ``spare_06_sdfh``, ``spare_06_nand2_0``,
  ``spare_06_nand2_1``, ``spare_06_nor2_0``, ``spare_06_nor2_1``,
  ``spare_06_and2``, ``spare_06_or2``, ``spare_06_aoi21``, ``spare_06_ao21``,
  ``spare_01_nand2_0``, ``spare_01_nand2_1``, ``spare_01_nor2_0``,
  ``spare_01_or2`` and ``spare_01_ao21``. The specification's section
  "Spare cells and metal-only changes" describes how a change is mapped.

Release 1.5: reset crossings mended
-----------------------------------

Release 1.5 is release 1.4's function with the clock and reset crossings
mended (``eco/crossings.patch``), laid out anew by release 1.3's flow and
given spare islands as release 1.3 was. It drops into the place of releases
1.1 to 1.4, with the same die, pins, pin order and supply, and its register
map is release 1.4's, REVISION included. The figures below come from the
recorded sign-off on d1c59a5.

- Events. A START that the slave accepts reaches the engine whatever the
  APB domain does after it, and a frame whose last beat has been taken sets
  DONE whatever the engine does after it. An engine reset right after the
  last beat therefore leaves DONE and ABORT both set, and a START in the
  first APB cycles after an APB reset runs its frame. Resets that overlap
  by a few cycles can still start a frame without a START, set DONE
  without a frame or lose a DONE in release 1.5, which release 1.6 mends.
- SEARCHED. An engine reset clears the count while CORE_RESET reads 1, and
  SEARCHED reads 0 while CORE_RESET reads 1, so a read never returns a mix
  of the old count and 0.
- Scan. The ``apb_clk`` chain has 654 flip-flops, and the 15 ``core_clk``
  chains 1,387 or 1,388 each, ordered by clock net as in release 1.3.
  Pattern generation must use release 1.5's netlist.
- Views. The LEF is ``views/seaward_me_1.1.lef``, byte for byte. The timing
  models are ``views/seaward_me_lp_crossings_slow.lib`` and
  ``views/seaward_me_lp_crossings_fast.lib``.
- Power and clocks. On the workload at TT the block takes 136.07 mW, and
  the standard cells 60.29 mW of it (goal 60.8 mW). Leakage at TT is 1.42
  mW. The insertion delay of ``core_clk`` at the port registers is 248.9 ps
  at SS and 147.5 ps at FF on average, and of ``apb_clk`` 97.8 ps and 55.7
  ps. Setup closes with +28.8 ps at SS in func and hold with +13.4 ps at FF.
- Spare cells for later changes. ``views/seaward_me_lp_crossings_spare_cells.txt``
  lists the 936 spares of release 1.5 in 39 islands, 9 of them among the
  control registers, with every row site within 24.1 um of an island. None
  is in use. The specification's section "Spare cells and metal-only
  changes" describes how a change is mapped.

Release 1.6: overlapping resets mended
--------------------------------------

Release 1.6 is release 1.5's function with the reset patch
(``eco/resets.patch``), laid out anew by release 1.3's flow and given spare
islands. It drops into the place of releases 1.1 to 1.5, with the same die,
pins, pin order and supply, and its register map is release 1.5's,
REVISION included. The figures below come from the recorded sign-off on
feea493.

- Events. Both resets act at once only when each pin falls before the
  other domain has left reset (see Resets above). Any other pair of resets
  creates and loses no event, and no reset ever starts a frame without a
  START or sets DONE without a frame's last beat. After resets that act at
  once CORE_RESET can read 1 for a few APB cycles longer than after an
  engine reset alone.
- Power-up. Both reset pins must be low together for at least five cycles
  of ``apb_clk``, with both clocks running, so that both event toggles are
  cleared.
- Scan. The ``apb_clk`` chain has 652 flip-flops, and the 15 ``core_clk``
  chains 1,387 or 1,388 each, ordered by clock net as in release 1.3.
  Pattern generation must use release 1.6's netlist.
- Views. The LEF is ``views/seaward_me_1.1.lef``, byte for byte. The timing
  models are ``views/seaward_me_lp_resets_slow.lib`` and
  ``views/seaward_me_lp_resets_fast.lib``.
- Power and clocks. On the workload at TT the block takes 136.19 mW, and
  the standard cells 60.42 mW of it (goal 60.8 mW). The insertion delay of
  ``core_clk`` at the port registers is 260.1 ps at SS and 153.2 ps at FF
  on average, and of ``apb_clk`` 101.2 ps and 59.7 ps. Setup closes with
  +28.2 ps at SS in func and hold with +9.9 ps at FF.
- Spare cells for later changes. ``views/seaward_me_lp_resets_spare_cells.txt``
  lists the 936 spares of release 1.6 in 39 islands, 8 of them among the
  control registers, with every row site within 23.8 um of an island. None
  is in use.

Integration of seaward_me
=========================

seaward_me is delivered as one flat ASAP7 hard macro for each encode pipe.
It meets the reference cache, the block source and mode decision on its west
edge, takes the APB, clocks, resets and test signals on its south edge, and
abuts the sibling pipes on its north and east edges. The trial synthesis
gives a die of 167.454 by 234.630 um. The outline follows the netlist
until RTL freeze, when it is frozen, so the sizes and pin positions below
can still move until then.

Views
-----

============================== ==========================================================
view                           contents
============================== ==========================================================
GDS                            the layout, with the standard cells and the SRAM macros
                               merged in
LEF                            outline, signal pins on M4 and M5, supply pins on M9,
                               obstructions
Liberty at SS and FF           timing of the ports in the func mode, at SS (0.63 V,
                               100 C) and at FF
netlist                        Verilog of the routed block, with the scan chains and the
                               clock trees
SPEF                           parasitics of the routed block
SDC, func and shift            the constraints of each mode
============================== ==========================================================

``make views`` writes them into ``build/views/`` from the final database,
and ``make check-views`` holds them to the layout (pins, edges, arcs,
corners, parasitics).

Two notes on their contents:

- ``constraints/func.sdc`` and ``constraints/shift.sdc`` count the port
  delays from the mean clock arrival at the registers, through a procedure
  of the sign-off installation. The handed-off SDC will carry the reference
  pin that this procedure picks, so that it reads without the installation.
- The SRAM macros have typical-only timing views, which the constraints
  derate by 10% in place of 5%. Every figure that includes a macro path is
  an estimate.

Pins and edges
--------------

- West edge: 487 pins on M4 at a pitch of 0.432 um, north to south
  ``wdat``, ``blk``, ``wreq`` and ``res``, each bus in the bit order of the
  reference cache and of mode decision, as ``flow/pin_order.cfg`` lists
  them. The chip connects each bus straight across, with no reordering.
- South edge: the other 119 signal pins on M5. These are the APB (81), the
  clocks and resets (4) and the test pins (34), with the APB and the test
  pins in groups.
- North and east edges: no pins, so that sibling pipes abut.

M1 to M7 carry the block's signals and M8 and M9 its power grid. We have
not planned any chip routing across the block.

Supply
------

VDD and VSS are the block's M9 straps. They are 1 um wide, with a VDD and a
VSS strap in every 7.2 um, and run over the full height of the die (45
straps in the first placement run). The chip's grid lands on them.

The block is held to a static drop of 3% per rail, from its M9 straps to the
cells, with 3 mW for each window macro and 1 mW for each block buffer macro
in the analysis. This is the block's share of the IR-drop limit. The drops
of the chip grid and of the block add, so the chip grid's drop down to the
straps must fit in what the chip's total leaves after the block's 3%. IR
drop has not been analysed yet.

Clocks
------

============ ========= ========== ==============================================
clock        period    in shift   drives
============ ========= ========== ==============================================
``core_clk`` 667 ps    10 ns      the engine and all four wide interfaces
``apb_clk``  5 ns      10 ns      the APB slave and the configuration registers
============ ========= ========== ==============================================

The two clocks are asynchronous, and the block needs no phase or frequency
relation between them. Every crossing is synchronized inside the block, and
the block's constraints bound the crossing paths at 667 ps. The chip's
timing must treat the two clocks as asynchronous. The insertion delay of
each tree will come with the Liberty views, once the trees are built.

Resets
------

``core_rst_n`` resets the engine and ``apb_rst_n`` the APB domain. Both are
active low and may be asserted at any time.

- Each reset may be asserted alone. The other domain keeps running, and the
  outcome at the ports and in STATUS is given in the interface document.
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
- In ``test_mode`` both resets go straight from their pins to their domains.

Cache latency
-------------

The throughput of 256 x 16 / R cycles per searched reference holds when the
cache returns the first row of a window at most 32 cycles after its request
is accepted and the other rows on consecutive cycles, ``wreq_ready`` is 1
when a request is offered, and mode decision takes every result beat at
once. The chain that this latency sets has 1 cycle of margin, as the
specification derives under Schedule and throughput. In the workload
run on the case of commit 7e7ee2d a latency of 33 cycles cost nothing, and
34 cycles cost 2 cycles once in the frame. A slower or gapped cache gives
the same results at a lower throughput, which the slowcache run checks at
60 to 100 cycles.

Scan
----

====================================== ========================================================
port                                   use
====================================== ========================================================
``scan_en``                            1 in shift, and the test enable of every clock gate
``test_mode``                          1 in test, when the resets come straight from their pins
``scan_in[14:0]``, ``scan_out[14:0]``  chains 0 to 14, on ``core_clk``
``scan_in[15]``, ``scan_out[15]``      chain 15, on ``apb_clk``
====================================== ========================================================

In the func mode ``scan_en`` and ``test_mode`` must be held at 0. In the
shift mode both are 1 and both clocks run at 10 ns. Every stage of a chain
inverts, because the scan flip-flops have only an inverting output. In the
first placement run the ``core_clk`` chains held 1,182 or 1,183 flip-flops
and the ``apb_clk`` chain 652.

Port budgets
------------

A budget is the delay outside the block, counted from the mean clock arrival
at the block's registers. The time left inside is the period less the setup
uncertainty and the budget, before the clock-to-output or the setup of the
register. Every port is driven by a ``BUFx4_ASAP7_75t_L`` and loaded with
5 fF.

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

Not yet done
------------

- The block is not signed off. The second whole sign-off run, on the RTL
  with tagged block entries, passed timing in both modes at SS, TT and FF,
  IR drop, routing, DRC, LVS, equivalence and the crossing check, and left
  the mutant check open at 23 of 30 mutants. ``signoff/pending`` lists it.
- The views are built from the routed layout by ``make views`` and passed
  ``make check-views`` (15 items) on the second routed layout, but none is
  committed as a reference, so sign-off's rebuilt check has nothing to
  compare yet.
- The PARAMS register at 0x02C reads the build's ``ARRAY_ROWS``, so that
  software and the testbench can tell an R = 8 build from an R = 16 one.

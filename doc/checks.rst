Own checks
==========

seaward_me leaves layout with 16 scan chains, two asynchronous clocks and a
mix of LVT and SLVT cells. Sign-off judges the final layout, but it neither
flushes the scan chains nor starts the design from X, and it does not hold
the SLVT share, the utilization or the running-best loop to the figures of
the specification. We check these ourselves, together with the clock
arrival at the pin registers, with six checks that read the final layout
and the RTL.

Each check prints one PASS or FAIL line per item and exits non-zero on a
miss. A check that cannot run fails as well: a missing file or report
section, a line it cannot read, a crash or a time-out (``CHECK_TIMEOUT``,
1800 s) is never a pass.

Running
-------

``scripts/checks.mk`` is included by the top-level ``Makefile``. The checks
read the final layout, so they run after ``make finish``.

============================== ===========================================================
target                         what it does
============================== ===========================================================
``make checks``                runs the six checks below, each to its end, and counts them
``make check-scan``            flushes every scan chain of the final netlist
``make check-reset``           four-state reset of the RTL (``check-reset-rtl``) and of
                               the final netlist (``check-reset-netlist``)
``make check-vt``              SLVT share of the final netlist
``make check-utilization``     utilization of the final DEF
``make check-port-clock``      clock arrival at the pin registers, at SS and FF
``make check-running-best``    slack and exceptions of the running-best loop
``make checks-selftest``       runs each check on its bad input (see Self-tests)
============================== ===========================================================

The inputs default to the files of ``build/layout`` and can be given on the
command line:

======================= ===================================== ==========================
variable                default                               read by
======================= ===================================== ==========================
``CHECK_NETLIST``       ``build/layout/final.v``              scan, reset, vt
``CHECK_SCAN_REPORT``   ``build/layout/scan_chains.rpt``      scan
``CHECK_DEF``           ``build/layout/final.def``            utilization
``CHECK_DESIGN``        ``build/layout/final.odb``            port-clock, running-best
``CHECK_SPEF``          ``build/layout/final.spef``           port-clock, running-best
``CHECK_SDC``           ``constraints/func.sdc``              port-clock, running-best
======================= ===================================== ==========================

Logs and generated files go to ``build/checks``. Simulations run through the
simulator hook ``tools/check_sim.sh``, and the timing scripts through
``PNR`` of ``tools/tools.mk``. Every check runs on 4 threads.

The timing scripts use OpenROAD's commands only. They also run in OpenROAD
on the final DEF (``CHECK_DESIGN`` ending in ``.def``), which took about
four minutes where the database takes ten seconds. The port figures agreed
within 0.1 ps and the running-best slack within 1.7 ps.

Scan shift
----------

``tb/scan_shift_tb.sv`` shifts the final netlist in the shift mode of the
specification: ``scan_en`` and ``test_mode`` at 1, both clocks at 10 ns,
both resets held high and the functional inputs at 0. Each ``scan_in[i]``
gets its own random bit stream, which runs 256 bits past the longest chain.
A bit enters before a rising edge, and ``scan_out`` is read at the next
falling edge.

The expected length of each chain is its count of flip-flops in the
stitch report of placement (``scan_chains.rpt``). Every stage inverts,
because the scan flip-flops have only QN, and the output buffer does not,
so a chain of odd length inverts. A chain passes when its output stays X
until exactly its length in edges, and from then on shows the input of that
many edges before, inverted by the chain's parity. A failing chain is
searched for the delay and polarity at which its pattern does come out.

The simulator runs the netlist from X with the kit's cell models and their
specify blocks off. The kit models only RVT cells, so
``scripts/cell_models.py`` writes modules of the LVT and SLVT names around
them into ``build/checks``. The macros take their models from
``tb/macros``.

Four-state reset
----------------

``tb/reset_x_tb.sv`` starts the design from X with ``scan_en`` and
``test_mode`` at 0, ``core_clk`` at 667 ps and ``apb_clk`` at 5 ns, 1.3 ns
apart. Both resets are low from the start for six ``apb_clk`` cycles with
the clocks running, and rise together 0.21 ns after an ``apb_clk`` edge.
Twenty idle ``apb_clk`` cycles follow, then one APB read of STATUS. While
idle, every valid is 0, ``res_ready`` and ``wreq_ready`` are 1, and the data
inputs and ``scan_in`` are X.

From the release on, each output is read at the falling edge of its clock:

- the control outputs ``blk_ready``, ``wreq_valid``, ``res_valid``,
  ``apb_pready``, ``apb_pslverr`` and every ``scan_out`` bit must never be X
  or Z;
- the data outputs are reported apart. ``res_data`` and ``wreq_addr`` may be
  X only while their valid is 0, and ``apb_prdata`` only outside the access
  phase of a read.

The same bench runs on the RTL, with the clock-gate model of ``tb/cells``,
and on the final netlist, with the cell models of the scan check.

Vt mix
------

``scripts/vt_mix.py`` counts the cells of the final netlist by the suffix of
their names (``_L``, ``_R``, ``_SL``). The netlist written at finish holds
no filler, decap or tap cell. The macros are counted apart, and a cell of no
known flavour, or a netlist with more than one module, fails the check.
SLVT cells may be at most 28% of all cells. The 1.6 GHz grade keeps 8
points of that for later ECOs, so ``make grade-checks`` fails it above 20%
(``CHECK_VT_LIMIT``).

Utilization
-----------

``scripts/utilization.py`` reads the final DEF with the LEF sizes of the
cells and macros. Utilization is the area of the placed standard cells,
taps and macros over the core, which is the bounding box of the rows.
Fillers and decaps (LEF class ``CORE SPACER``) are left out. It must lie
within 55% to 80%. On the placed DEF the script gives the same 67.0% as the
floorplan check.

Port registers
--------------

``scripts/port_clock.tcl`` times the final database in the func mode with
propagated clocks, at the slow corner (SS views) and the fast corner (FF
views). It reads ``CHECK_SPEF`` for both corners when the file is there, and
otherwise estimates wire parasitics from placement. The log says which.

The pin registers are those at the end of a timed path from an input, and
those in the fan-in of a timed output. For each of them we take the arrival
of the clock's rising edge at its clock pin, midway between early and late,
and compare it with the mean arrival over all registers of its clock, which
is where the port budgets count from. Macros and clock gates are left out of
both. The line of each clock and corner gives the minimum, mean and maximum
arrival of the pin registers, their skew, the mean of all registers and the
pin register farthest from it.

A pin register may lie at most the larger of 5% of the period and 30 ps
from the mean: 33.4 ps on ``core_clk`` and 250 ps on ``apb_clk``.

Running best
------------

``scripts/running_best.tcl`` loads the design as the port check does. The
worst setup slack of the path group ``running_best`` at SS must be 0 or
more, and a group without a path fails.

It also wraps ``set_false_path``, ``set_multicycle_path``,
``set_max_delay`` and ``set_min_delay`` before the constraints are read, so
that it sees their object lists after the SDC's variables are expanded. An
exception fails the check when it names a ``u_cost.best_*`` register or one
of its pins, or when it is given by clocks alone and one of its ends takes
in ``core_clk``, the loop's clock.

Self-tests
----------

Each check was seen to fail once on a bad input. ``make checks-selftest``
builds the bad inputs in ``build/checks/selftest`` and passes when every
check fails on its own with the expected line.

============== ================================================ ==================================================
check          bad input                                        line seen
============== ================================================ ==================================================
scan           final netlist with the SI of the middle          ``FAIL scan_shift chain 5: expected 1183
               flip-flop of chain 5 tied low                    flip-flops, 137 of 257 bits wrong from cycle
                                                                1184, first known output at cycle 592``
reset          RTL copy in which ``apb_pslverr`` keeps its      ``FAIL reset_x apb_pslverr: X or Z in 21 of 24
               value through reset                              samples after reset``
vt             final netlist with every LVT cell renamed to     ``FAIL vt_mix: SLVT 100.0% of 77293 cells``
               SLVT
utilization    final DEF without the eight window macros        ``FAIL utilization: 35.7% of the core``
port-clock     final database with the clock pin of             ``FAIL port_clock core_clk slow``, with
               ``u_result.res_valid_q`` moved onto the net of   ``u_result.res_valid_q`` 251.3 ps before the
               the ``core_clk`` port                            mean against a limit of 33.4 ps
running-best   func constraints with a two-cycle setup path     ``FAIL running_best exceptions: 1 of 7 touch
               to ``u_cost.best_cost_q*/D``                     the loop``
============== ================================================ ==================================================

Each check also failed, with a FAIL line, when its input file was missing,
and the timing check failed on an SDC with a command that the tool does not
know.

First results
-------------

The checks were first run on the routed layout of the current RTL, with the
DEF, netlist and SPEF of its finish stage. That stage stopped on 13 router
violations, so its database was not kept and the timing checks read the
routed database.

============== ====== ===================================================================
check          result figures
============== ====== ===================================================================
scan           PASS   chain 0: 1,182 flip-flops; chains 1 to 14: 1,183, inverting;
                      chain 15 (``apb_clk``): 652
reset, RTL     PASS   every control output known after reset
reset, netlist FAIL   ``scan_out`` 0 to 7 and 9 to 14 are X after reset; the other
                      control outputs and the data outputs pass
vt             PASS   SLVT 11.5% (8,913 of 77,293 cells), LVT 88.5%, RVT none
utilization    PASS   68.8% of the 163.134 x 230.310 um core
port-clock     PASS   see the table below
running-best   PASS   slack +84.7 ps, ``best_pos_q[2]``; none of the 6 exceptions touches
                      the 24 registers
============== ====== ===================================================================

========== ====== ========= ======= ======= ======= ============ ========= =======
clock      corner pin       min     mean    max     mean of all  farthest  limit
                  registers (ps)    (ps)    (ps)    registers    (ps)      (ps)
                                                    (ps)
========== ====== ========= ======= ======= ======= ============ ========= =======
core_clk   SS     516       251.9   257.2   262.7   262.8        -11.0     33.4
core_clk   FF     516       153.4   158.0   161.9   159.4        -6.0      33.4
apb_clk    SS     630       148.6   153.5   156.2   153.5        -4.9      250
apb_clk    FF     630       89.5    93.0    95.1    92.9         -3.4      250
========== ====== ========= ======= ======= ======= ============ ========= =======

In the func mode each ``scan_out`` follows the last flip-flop of its chain
through a buffer. Fourteen chains end on registers without a reset (the
result store, the projection and the cost pipeline), so their outputs stay
X after reset, while the RTL ties ``scan_out`` to 0. Chain 8 ends on a
register of the start synchronizer and chain 15 on a configuration
register, and both are reset. The miss is open. An AND with ``test_mode``
in place of each output buffer, or a reset register at the end of each
chain, would close it.

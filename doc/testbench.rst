Testbench
=========

The testbench ``seaward_me_tb`` (``tb/seaward_me_tb.sv``) drives seaward_me
at its ports alone and plays the parts of the encode pipe around it: the
block source, the reference cache, mode decision and the APB master that
configures frames. It was written from the specification and the interface
document, and it checks every result beat against the reference model's
cases in ``tests/cases``. Each run is selected with ``+test=NAME``.

Environment
-----------

``core_clk`` runs at the period given by ``+period_ns`` (0.667 ns when it is
absent) and ``apb_clk`` at 5 ns, with a random starting phase between them.
Inputs change one eighth of a period after the rising edge, and outputs are
sampled one eighth of a period before it (0.5 ns on the APB side). A transfer
is counted when valid and ready are both 1 at a rising edge.

- The block source streams the case's ``.blk.hex`` beats on ``blk``. It holds
  a beat until it is taken and offers the first beat of a frame before START,
  so a ``blk_ready`` outside a frame is seen at once.
- The reference cache queues every accepted window request and returns its
  32 rows in request order, no earlier than the request's latency after
  acceptance. Pixels are computed with ``ref_pixel`` of the case format, from
  the texture, motion and noise words of the ``.cfg.hex``. The queue is
  emptied by an engine reset, so no row of an earlier request follows it.
- Mode decision takes result beats as ``res_ready`` allows and compares each
  one, in order, with the case's ``.res.hex``.
- The APB master runs two-cycle transfers and waits on ``apb_pready``. An APB
  reset abandons the transfer in progress, and the next one starts in the
  first ``apb_clk`` cycle after ``apb_rst_n`` rises.

A frame is run as the driver software would run it: the 73 configuration
registers are written from the ``.cfg.hex``, START is written straight after
the last of them, the blocks are streamed and STATUS is read every few APB
cycles until DONE.

Pacing of the ports is set per run:

============== ======================= ============================ ====================== ==================
run            cache latency (cycles)  rows and ``wreq_ready``      ``res_ready``          ``blk_valid``
============== ======================= ============================ ====================== ==================
workload       32                      every cycle                  always 1               every cycle
backpressure   32                      every cycle                  stretches, up to 2,000 85% of cycles
                                                                    cycles low, and once
                                                                    a full engine
slowcache      60 to 100               80% rows, 50% ready, with    always 1               every cycle
                                       pauses
stress         4 to 160                bursts                       bursts                 bursts
core_reset     32                      rows every cycle, 70% ready  50% of cycles          every cycle
apb_reset      32                      rows every cycle, 70% ready  50% of cycles          50% of cycles
schedule       32, then 56 to 70       every cycle, with pauses     always 1               every cycle
others         32                      every cycle                  always 1               every cycle
============== ======================= ============================ ====================== ==================

The workload run keeps the conditions of the throughput rule in the
specification: a 32-cycle cache that returns the rows of a window on
consecutive cycles, ``wreq_ready`` and ``res_ready`` at 1 and a block beat
offered in every cycle. The backpressure and slowcache runs stream the same
case with slower ports and judge its results only.

In two resets of the core_reset run ``wreq_ready`` is held at 0 from START
until the reset, so that a window request waits when the pin falls. The
cache can hold back rows 24 to 31 of reference-6 windows after row 23. The
slowcache run does so for one window in five, drawn at random. The schedule
run holds every such window of its projection frame for a random time, and
in one workload frame it gives each of the first four windows a set number
of cycles (see Runs).

After every engine reset ``res_ready`` and ``wreq_ready`` are 1 from the
first cycle after ``core_rst_n`` rises until the first result beat and the
first request have been taken, and the block source offers the frame's first
beat from that cycle. Each port is therefore used at the first edge at which
the engine may take or offer a transfer again.

Once block 40 of the backpressure run has entered, ``res_ready`` is held
at 0 until eight blocks are outstanding, which fills the result slots. Beats
are then taken one at a time, 200 cycles apart at 16 array rows and 400 at 8
(R is read from PARAMS). Within 14 beats a block's last beat moves into the
output register and frees its slot, and the next block enters while that
beat waits, so nine are outstanding; the run fails if they are not. Beats
go on one at a time until nine more blocks have returned. That is slower
than the blocks are searched, so the block source waits on a full engine
and each block can enter only on the slot of the block eight before it.

Inputs whose valid is 0 carry random data in the backpressure, slowcache and
stress runs.

Checks in every run
-------------------

These checks start once each reset has acted, because a gate-level run may
begin from random state.

- Every result beat equals the next word of the case's ``.res.hex``, bits
  63:53 are 0, and no beat arrives after the frame's last.
- ``res_valid`` and ``wreq_valid`` stay 1 with unchanged data until taken,
  and fall in the cycle after a transfer.
- ``blk_ready`` is 0 outside a frame, that is before START is accepted and
  after the last beat of the block with the last flag.
- ``res_valid`` and ``wreq_valid`` are 0 after the frame's last result beat
  until the next START.
- Every window request has a reference index of 0 to 6 and bit 31 clear, and a
  frame makes exactly seven requests a block.
- At most nine blocks are outstanding: eight in result slots and one whose
  last beat waits in the output register. A block counts from the cycle its
  descriptor beat is taken to the cycle its seventh result beat is taken.
- STATUS reads BUSY alone while result beats are missing, and DONE alone
  once the frame has ended.
- ``apb_pready`` is 0 from three cycles after ``apb_rst_n`` falls until it
  rises, and 1 from five cycles after it rises.
- ``apb_pready`` is still 1 when sampled before the first and the second
  rising ``apb_clk`` edge after ``apb_rst_n`` falls, if the fall comes more
  than five cycles after the previous rise. It is judged in both APB resets
  of the apb_reset run that are given in normal mode.
- ``blk_ready``, ``wreq_valid`` and ``res_valid`` are 0 from three core cycles
  after ``core_rst_n`` falls until it rises, and stay 0 until the next START.
- Up to the second rising ``core_clk`` edge after ``core_rst_n`` falls, the
  core ports work as outside reset, if the fall comes five or more cycles
  after the previous rise. ``blk_ready``, ``wreq_valid`` and ``res_valid``
  keep, up to the first edge, the values they had as the pin fell. At the
  first and the second edge the handshake rules above hold, and a block
  beat, request or result beat taken there counts and is checked.
- Counted in edges of the domain's own clock, the handshake outputs
  (``apb_pready`` on the APB side) are 0 when sampled before the third rising
  edge after the pin falls and before every later edge up to the fourth
  after it rises. No transfer can therefore take place from the third edge
  on. The pin falls at a random phase of its clock, and the rule holds for
  the one-cycle pulse too.
- With ``test_mode`` at 1, ``apb_pready`` equals ``apb_rst_n`` at every
  sample, and ``blk_ready``, ``wreq_valid`` and ``res_valid`` are 0 at every
  sample while ``core_rst_n`` is low, the first one included.
- The first APB access after the power-up reset is a write of LAMBDA in the
  first cycle after ``apb_rst_n`` rises, and it reads back.

Runs
----

============= ======================== ================================================ =========================================
run           cases                    what it checks beyond the above                  rule or finding covered
============= ======================== ================================================ =========================================
workload      workload (4 x 32 blocks) cycles per searched reference over the two       throughput, window-row hand-over,
                                       middle periods, at most 256 x 16 / R with R      late drop decision
                                       read from PARAMS, which must read 16 or 8
backpressure  workload                 results and handshakes under long result         interleaved blocks (held beats),
                                       stalls, nine blocks outstanding at least once    results independent of timing,
                                                                                        nine blocks outstanding
slowcache     workload                 results with a slow, gapped cache, rows 24 to 31 late seeds with a slow cache,
                                       of one reference-6 window in five held back      survivor search on a complete
                                       1,000 to 1,500 cycles                            window
ties          ties                     earliest raster candidate and lower reference    tie rules of search and ranking
                                       win on equal cost
projection    projection,              d0 of 1, 0, negative and beyond 31; saturated    projection operand width, d0 below 1,
              projection_zero,         vectors; centres at the clamp                    centre clamp
              projection_negative
drops         drops                    rank j-1 left out of the drop decision           late drop decision
interleave    interleave               per-block best with two blocks in flight, then   interleaved blocks, window slots
                                       the pairs with their blocks swapped              of both ranking contexts
stress        stress (60 blocks)       results with random latency and bursts on        fill and read on one window macro
                                       every port
apb           short                    register map, read back, W1C, unmapped           register map, START refused while
                                       addresses, START while BUSY and while            busy or in engine reset
                                       CORE_RESET, configuration written during a
                                       frame, CTRL with other bits set, PARAMS
                                       reads 16 or 8 and ignores writes without
                                       ``apb_pslverr``
core_reset    short                    engine reset in mid-traffic, right after the     reset of one domain alone, handshake
                                       frame's last beat, as a one-cycle pulse, while   outputs gated by reset at edge 2 and
                                       a block beat and a request are offered, with     not before, reset bypass in test_mode
                                       every port in use and transfers at edges 1
                                       and 2, and the same in test_mode; ABORT,
                                       CORE_RESET and BUSY; frame run again with
                                       each port used at its first chance
apb_reset     short                    APB reset alone in mid-frame with rows going     reset of one domain alone, reset bypass
                                       in: results, block beats taken during it, BUSY   in test_mode
                                       until the end, START refused, reset values,
                                       no false start; APB reset while idle and in
                                       test_mode
schedule      drops, projection,       40 blocks without a survivor back to back at     throughput, seed rows ahead of a
              workload                 most 256 x 16 / R cycles per searched            complete window, decisions of two
                                       reference; 14 copies of a block that searches    blocks in one cycle, survivors of
                                       every reference, each of blocks 3 to 10 at most  the older block first, no search
                                       256 x 16 / R cycles per searched reference;      on a macro that is being filled
                                       rows 24 to 31 of reference-6 windows held back
                                       200 to 400 cycles; workload blocks 17 to 22
                                       with the rows of block 20's sixth window
                                       resuming at seven set points; drops blocks 0 to
                                       3 at every latency from 56 to 70 cycles
============= ======================== ================================================ =========================================

The schedule run builds all but its third frame from blocks of a case,
and the interleave run its second frame. A block's beats depend on its own
descriptor and pixels alone, so blocks can be repeated and reordered, each
with the beats of the case. The last flag is moved to the frame's last
block.

In the interleave case the first block of every pair has a survivor
(reference 1 at rank 1) and the second has none. The second frame swaps the
blocks of each pair, so the blocks with a survivor enter at odd positions
instead of even ones and take the other place of the two blocks in flight.

Each part of the schedule run aims at a point where the order of searches
could change a result or cost time:

- With no survivors the array runs one reference-0 search after another, and
  the fetch must bring in seven windows a block, the six projected ones
  included, in 256 cycles. The frame meets the conditions of the throughput
  rule, so the bound of 256 x 16 / R cycles per searched reference applies.
  Every block has one search, so the figure is taken over blocks 4 to 35
  without regard to the three-block period of the frame, and no ``FIGURE``
  lines are printed.
- The second frame is block 0 of the projection case sent 14 times. It
  searches every reference, so its rank 1 is always decided before the array
  needs work and no reference-0 search runs early. Each block is then a whole
  period of the frame, and blocks 3 to 10 are each held to the bound on their
  own (1,792 cycles from one first beat to the next at 16 rows). A schedule
  that let the survivors of the newer block in flight run ahead of those of
  the older one would bunch the first beats, and some block would exceed the
  bound.
- The seed unit takes rows 8 to 23 of a projected window, so rank 1 can be
  known while rows 24 to 30 of the sixth window are still to come. Holding
  those rows back for 200 to 400 cycles leaves the array idle with a decided
  rank 1 whose window is incomplete. In the projection case, block 0 ranks
  reference 6 first.
- A survivor whose window is complete may still have to wait, because the
  partner slot on its macro is being filled. The fourth frame sets this up
  with workload blocks 17 to 22. The reference-6 windows of blocks 17 to 19
  are held back 300 cycles. Block 19 then decides its rank 4 (reference 2)
  in slot 0 while slot 1 takes block 20's sixth window, and block 20's rank
  1 is ready on a complete window when the array frees, 240 cycles after
  row 23 of that window. The array must run block 20's rank 1. The frame is
  run seven times, with block 20's window held back 192 to 288 cycles in
  steps of 16, so that rows 24 to 30 come back before, during and after the
  first 16 row reads of the search that follows. A read that met one of
  these writes would return the macro's previous row and change the cost of
  every candidate that uses it. Mutant 100 of the sign-off's control draw
  fails here (see the verification notes).
- With a 32-cycle cache, rank 1 of a block is known 250 cycles after the
  last candidate of its reference-0 search, which is 218 cycles plus the
  latency. The search that runs while its windows are fetched leaves its
  result in cycle 277 of the same count. Latencies of 56 to 70 cycles put the
  rank-1 decision on that result and on the decisions that the other block
  takes just after it.

Throughput
----------

The workload case is one period of 32 blocks drawn as random traffic (see
the model's notes on the cases), repeated four times to a frame of 128
blocks. It holds the mix of survivor searches and blocks without a survivor
that an encoder sends.

A block's first beat leaves only when the block before it is complete, and
by then some later reference-0 searches may already have run. A window
whose two ends differ in that number is off by those searches, so the
workload run measures over whole periods. It takes the cycles between the
first result beats of block 32 and block 96, the first blocks of the second
and last periods, and divides them by the searched references of blocks 32
to 95 (the ``searched`` bit of their beats). It then reads R from PARAMS
over APB, prints ``FIGURE cycles_per_ref`` with one decimal and
``FIGURE array_rows R`` with the value read, and fails above 256 x 16 / R
cycles. It also fails if PARAMS reads anything but 16 or 8, and then judges
the figure at 16 rows. Before the frame it checks that the case is three or
more periods of 32 blocks with equal descriptors, pixels and beats, the last
flag aside. That check failed, as it must, on the workload files of commit
2f9ab7f (block 32 differs from block 0), on one beat of block 40 changed
and on the 60 blocks of stress put in its place.

Both row counts were run at commit 1635c63, the second with the design
built at 8 rows as described under Running:

===== ====================================== ========================= ==================== ==========
rows  command                                printed                   steady part          result
===== ====================================== ========================= ==================== ==========
16    ``tb/run_bench.sh workload``           ``cycles_per_ref 256.0``, 69,632 cycles for    PASS
                                             ``array_rows 16``         272 searches
8     ``tb/run_bench.sh --rows 8 workload``  ``cycles_per_ref 512.0``, 139,264 cycles for   PASS
                                             ``array_rows 8``          272 searches
===== ====================================== ========================= ==================== ==========

Every result beat matched. Both commands with ``--sim NAME`` for the
four-state simulator set up in ``tools/`` printed the same lines. We did not
run the other eleven runs at 8 rows or in that simulator at this commit.

On the same frame a window that does not start and end on period
boundaries can read above the bound. We printed the first beat and the
searched count of every block from a copy of the bench that was not kept,
and took every window of 64 blocks or more between blocks 4 and 124 at 16
rows. Of 1,653 windows, 221 read 256.1 or more, the worst being blocks 28
to 92 at 256.9 (71,682 cycles for 279 searches). The copy run with those
ends printed ``cycles_per_ref 256.9`` and failed. The window of blocks 4 to
123 that the run used before reads 256.0 (129,268 cycles for 505 searches). Counted against 256 cycles a search, the first
beats of blocks 32, 64 and 96 all lie 16 cycles later than that of block 0,
while blocks within a period lie 0 to 258 cycles later. On the earlier
workload frame of 128 distinct blocks, at commit 2f9ab7f, the same windows
read up to 260.2 (blocks 17 to 80), and after runs of blocks without a
survivor the first beat lay up to 1,026 cycles late, four searches.

Resets
------

We count edges from the last edge before a pin falls, so the first edge after
the fall is edge 1. The synchronizer clears its first two flip-flops at once.
The third follows at edge 1, and the fourth, which gives the domain's logic
reset, follows at edge 2 together with its copy, which gates the handshake
outputs. Up to edge 2 the domain is therefore not in reset, and a transfer
at edge 1 or edge 2 takes place as at any other edge. From edge 2 on the
outputs are 0, so the check that they are 0 starts with the sample before
edge 3. It ends at the fourth edge after the rise, because the outputs may
come back after it.

The check of both sides starts in the cycle in which the pin falls, and it
applies only where the fall comes five or more cycles after the previous
rise, so that the domain had surely left reset. ``apb_pready`` is 1 whenever
its domain is out of reset, so it must still be 1 before edges 1 and 2. The
core outputs have no such fixed value, because ``blk_ready`` may fall at any
time and a valid falls after its transfer. They are held instead to what the
fall alone cannot change. Each of them leaves a flip-flop of ``core_clk``
through a gate driven by another flip-flop of that clock, so before edge 1
each must keep the value it had as the pin fell. At edges 1 and 2 the
handshake rules hold, a waiting beat or request must stay offered, and every
transfer counts. A result beat taken there is compared with the case like
any other.

In the core_reset run the engine reset falls at a random point between
clock edges, after a random number of result beats. We hold it until STATUS
shows ABORT and CORE_RESET with BUSY clear, and for 20 to 200 cycles more,
then release it and offer the frame's first block beat in the first cycle
after. That beat must wait for the next START, which is written once
CORE_RESET reads 0, and the whole frame is then run and checked again. A
reset right after the frame's last result beat must leave ABORT set and BUSY
clear. DONE is not judged there, because the done event can be suppressed by
the reset level that follows it. A one-cycle pulse, placed while a result
beat is offered, must still set ABORT. Because ``res_ready`` and
``wreq_ready`` are random in this run, a reset can land while a beat or a
request waits to be taken.

Two more resets fall while ``blk_ready`` and ``wreq_valid`` are both 1, with
``wreq_ready`` held at 0 so that the request is still waiting. The first is
in normal mode, and the edge rule above must hold. The second sets
``test_mode`` first, and the three outputs must be 0 in the cycle the pin
falls. ``test_mode`` returns to 0 once CORE_RESET reads 0 again. It changes
only while the pin is high, when the synchronizer and the bypass agree. The
frame is run again after each.

A reset in normal mode also falls with every core port in use. Block 0 is
sent alone, with ``res_ready`` held at 0 from START, until its first result
beat is offered. ``wreq_ready`` is then held at 0 and the rows of block 1
follow. The pin falls in a cycle in which a row is offered with
``blk_ready`` at 1, and in which the request and the result beat have waited
since the edge before. The row is taken at edge 1. ``res_ready`` and
``wreq_ready`` rise after edge 1, and the run fails unless the beat and the
request are both taken at edge 2. The frame is then run again.

In the apb_reset run block 0 is also sent alone until its first result beat
has been taken. The APB reset falls while the rows of the later blocks go
in, with ``res_ready`` and ``wreq_ready`` random, and while STATUS is read
back to back, so it usually cuts a transfer. The engine's ports keep to
every rule above throughout, and the run fails unless a block beat is taken
while ``apb_rst_n`` is low. The read after the reset starts in the first APB
cycle after ``apb_rst_n`` rises and must show BUSY. START must then
be refused and every configuration register must read its reset value. The
engine must keep the configuration it captured, so a false start on the
reset would show in the results and in ``blk_ready`` after the last block. The
frame must end with DONE, and a second frame runs normally. An APB reset while
idle must not start a frame. A last APB pulse of one to three cycles is given
in ``test_mode``, where ``apb_pready`` must follow the pin in both directions
before the next edge.

Running
-------

``tb/run_bench.sh`` builds the bench with Verilator in ``build/bench`` and
runs every run, or those named on its command line, printing one line per
run and a final count. It exits non-zero if any run fails.

.. code-block:: sh

   tb/run_bench.sh                       # all runs
   tb/run_bench.sh core_reset apb_reset  # some runs
   tb/run_bench.sh --period 0.7          # another core_clk period
   tb/run_bench.sh --rows 8 workload     # the design built at 8 array rows
   tb/run_bench.sh --sim NAME            # the simulator set up in tools/

The bench instantiates seaward_me with its defaults and never reaches
inside it, so ``--rows 8`` builds the design from a copy of
``rtl/seaward_me.sv`` whose default ``ARRAY_ROWS`` is 8. The script writes
that copy and a file list that names it to ``build/bench/SIM-rows8`` and
builds there, and it stops if the top level does not declare
``ARRAY_ROWS = 16`` on a line of its own.

Logs are kept in ``build/bench/SIM/RUN.log``, or in
``build/bench/SIM-rows8/RUN.log`` with ``--rows 8``. A run can also be
started by hand with ``+test=NAME``, ``+seed=N`` for another random sequence,
``+cases=DIR`` for another case folder and ``+trace`` to print every block
descriptor, window request and result beat. ``tb/bench.f`` lists the RTL,
the macro and cell models and the bench, in that order, and must be updated
when an RTL file is added. A simulator other than Verilator is described by
``tools/bench_NAME.sh``, which defines ``sim_build`` and ``sim_run``.

``tb/run_bench.sh`` passed all twelve runs at commit 1635c63, with the
workload run at ``cycles_per_ref 256.0`` and the schedule run at 8,192
cycles for 32 searches. The runs took about 14 s together in Verilator
(workload, backpressure, slowcache and schedule 2 to 3 s each), and the
build about 2 minutes.

With at most nine blocks outstanding the twelve runs pass at both row
counts. The backpressure run reaches nine after 5 beats at 16 rows and 7 at
8 rows, while the last beat of the oldest block waits in the output
register. The twelve runs take about 18 s together at 16 rows and 26 s at
8 rows, slowcache being the longest at 3.8 s and 6.5 s.

With the frame of one repeated block added to the schedule run, the twelve
runs pass at both row counts at commit 1a4f008. ``tb/run_bench.sh`` printed
14.4 s for the twelve runs together at 16 rows and 23.4 s at 8 rows, the
schedule run taking 2.8 s and 3.7 s. The schedule run printed 1,792 cycles
for each of blocks 3 to 10 of that frame at 16 rows and 3,584 at 8 rows,
exactly the bound.

With the reset checks of edges 1 and 2 (see Resets), ``tb/run_bench.sh``
passed the twelve runs in 15.5 s in Verilator and in 13.9 s with ``--sim``
and the four-state simulator, both at 16 rows. Sign-off's ``--only
lock,design,bench`` passed with 16 of 16 bench items. The core_reset and
apb_reset runs also passed with seeds 1 to 40. Copies of the bench that were
not kept show that the new checks fail on a bad input:

- ``blk_ready`` forced to 0 from the fall failed the check before edge 1
  (``blk_ready 0 wreq_valid 1 res_valid 1 before edge 1 after core_rst_n
  fell, 1 1 1 as it fell``);
- the three outputs forced to 0 from edge 1, a gate one edge early, failed
  because the waiting request and result beat fell before they were taken,
  and neither was taken at edge 2;
- ``blk_ready`` forced to 1 for the cycle after edge 2 failed the existing
  check at edge 3.

We did not run the 8-row build with these checks.

With the workload frame of blocks 17 to 22 added to the schedule run, the
twelve runs pass at 16 rows in Verilator and with ``--sim`` and the
four-state simulator. The schedule run took 1.5 s in Verilator and 1.2 s in
the other simulator, and the twelve runs about 8.6 s and 7.7 s together.
The workload run still prints ``cycles_per_ref 256.0``. We did not run the
8-row build with this frame.

What is not checked
-------------------

- A write of DONE in the same APB cycle as a new DONE event cannot be placed
  from the ports, so the rule that the event wins is not exercised.
- The window requests are checked for count and reference index, not for
  position. A wrong position shows up as wrong results.
- The default bench builds the design at 16 array rows only. The 8-row
  build is run by hand with ``--rows 8``, and PARAMS is checked for 16 or 8
  and through the throughput bound, not against the parameter itself.
- Scan ports are held at 0, and ``test_mode`` is 1 only around the two
  resets given in that mode.
- The window slot that a request fills and the moment at which a
  reference-0 window is requested are not visible at the ports, other than
  as the order of requests, which is free, and as throughput. A placement or
  request rule that only changes that order is caught only when it costs
  cycles in one of the two throughput frames of the schedule run or changes
  a result.
- No rule holds ``blk_ready`` at 1, so at edges 1 and 2 after
  ``core_rst_n`` falls it is judged only through the beats that it takes. A
  gate that closed ``blk_ready`` alone at edge 1 would not be seen. The same
  fault on ``wreq_valid`` or ``res_valid`` is seen only while a request or
  a result beat waits, as in the core_reset run. Note that in the backpressure,
  stress and apb_reset runs the RTL lowers ``blk_ready`` after edges at
  which no block beat was offered, so a rule that ready holds until a beat
  is taken would not be true of it.
- Logic that the design holds twice, such as a second busy level beside the
  frame state, or a window clock enable that only saves power, cannot be
  judged from the ports.

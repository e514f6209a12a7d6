seaward_me specification
========================

seaward_me is the integer motion search engine of one AV1 encode pipe. For
each 16 by 16 luma block it searches reference 0 over a -8 to +7 full-pel
range around the predicted vector, projects the best vector to references 1
to 6 by order-hint distance, ranks those six by the cost at their projected
position, and searches those that stay within a programmed margin of the best
so far. It returns one result beat for each of the seven references. Ports,
packing and registers are in the interface document; this document gives the
rules behind the results, the clocking and the floorplan.

Numbers and notation
--------------------

Pixels are 8-bit unsigned. Vectors are pairs (x, y), either in eighth pel or
in full pel, with x to the right and y down. ``rnd(v, n)`` is the signed
rounding of AV1: ``(v + 2^(n-1)) >> n`` for v >= 0 and
``-((-v + 2^(n-1)) >> n)`` for v < 0. ``clamp(v, lo, hi)`` limits v to
lo..hi. All arithmetic below is exact integer arithmetic; the widths given
hold every value that can occur.

Configuration
-------------

The configuration is captured from the registers at a frame's start and
holds for the frame.

=========== ====== ================================================
name        bits   meaning
=========== ====== ================================================
lambda      8      weight of the vector cost
margin      16     drop margin
dist[k]     8      signed order-hint distance of reference k, k = 0..6
table[i]    8      vector cost of a component difference of i, i = 0..63
=========== ====== ================================================

Block and window centre
-----------------------

A block has a position (px, py) in full pel and a predicted vector
(pred_x, pred_y) in eighth pel, clamped to -16383..16383 on capture. Its
predicted vector in full pel is ``pf = (rnd(pred_x, 3), rnd(pred_y, 3))``.

Every search and every seed works around a window centre c, a full-pel
vector. For reference 0, ``c0 = clamp(pf, -2039, 2040)`` in each component.
For reference k, ``ck = clamp(rnd(mvk, 3), -2039, 2040)``, with mvk the
projected vector below. The clamp keeps every candidate, c + d with d in
-8..+7, within +/-2047 pel, which is AV1's range of +/-(2^14 - 1) eighth pel.

The window of centre c on reference k is the 32 by 32 picture area whose
top-left pixel is (px + cx - 8, py + cy - 8). ``W[r][j]`` is its pixel in row
r and column j.

Cost
----

Candidate d = (dx, dy), with dx and dy in -8..+7, is the block placed at
(px + cx + dx, py + cy + dy). Its raster index is
``16 * (dy + 8) + (dx + 8)``, 0 to 255.

- ``SAD(d) = sum over r, j in 0..15 of |B[r][j] - W[r + dy + 8][j + dx + 8]|``,
  with B the block's pixels. SAD is at most 65,280.
- The vector difference is ``m = c + d - pf`` in full pel, and
  ``vcost(d) = table[min(|m_x|, 63)] + table[min(|m_y|, 63)]``, at most 510.
- ``cost(d) = min(SAD(d) + lambda * vcost(d), 65535)``.

A search of one reference evaluates the 256 candidates in raster order and
keeps the one with the lowest cost. On equal cost the earlier candidate in
raster order stays. The search's result is that cost and the vector
``8 * (c + d)`` in eighth pel.

Projection
----------

The best vector of reference 0, mv0 in eighth pel, is projected to each
reference k = 1..6 with the motion-projection arithmetic of AV1:

- if ``dist[0] = 0``, mvk = (0, 0) for every k;
- otherwise ``den = min(|dist[0]|, 31)``,
  ``num = clamp(dist[k] * sign(dist[0]), -31, 31)``, and in each component
  ``mvk = clamp(rnd(mv0 * num * recip[den], 14), -16383, 16383)``.

``recip[den]`` is AV1's reciprocal table, ``recip[n] = floor(16384 / n)`` for
n = 1..31 (16384, 8192, 5461, 4096, 3276, ...). Its entry for 1 needs 15
bits, so the table is held in 15 bits, and the product
``mv0 * num * recip`` needs 35 bits with its sign. Moving the sign of dist[0]
to the numerator keeps the table index positive.

Seeds and ranking
-----------------

The seed of reference k = 1..6 is the cost of candidate (0, 0) of its
window, by the cost formula above. The six references are ranked by seed,
lowest first; on equal seeds the lower reference index ranks first. Rank 1
is the lowest seed.

Drop rule
---------

The block best is the lowest result among the searches of one block. A
reference is searched or dropped by its rank position alone:

- the reference at rank j is dropped if its seed is greater than
  ``best(j) + margin``, and searched otherwise;
- ``best(j)`` is the lowest result among reference 0 and the references
  searched at ranks 1 to j - 2. The result at rank j - 1 is left out,
  whether it was searched or not.

The sum is taken without saturation (17 bits). The rule leaves out rank
j - 1 so that the decision for rank j can be made while rank j - 1 is
searched, and it does not depend on stalls: the same blocks and
configuration give the same results whatever the timing of the ports.

Once a rank is dropped, every later rank is dropped too. The seeds are
ranked lowest first, so ``seed(j+1) >= seed(j)``. ``best(j+1)`` is taken
over every result that ``best(j)`` covers and at most one more, so
``best(j+1) <= best(j)``. A drop at rank j therefore gives

``seed(j+1) >= seed(j) > best(j) + margin >= best(j+1) + margin``.

The scheduler relies on this. At a block's first drop it decides the
remaining ranks at once, without waiting for results that are still open,
and closes the block's context so that a reference-0 search of a later block
can take it. The results of ranks 5 and 6 enter no decision, because rank 6
is decided on ranks 1 to 4, so only ranks 1 to 4 are held as open results.
The beats are those of the rule above, which is all that the model and the
testbench apply.

Results
-------

A block's seven result beats leave in block order. Reference 0 comes first,
then ranks 1 to 6. A searched reference gives its search result. A dropped
reference gives its seed as cost and ``8 * ck`` as vector. The seventh beat
carries the last flag.

Frame
-----

A frame starts when the engine sees the start event. It captures the
configuration, marks itself busy and then takes blocks. The block whose
descriptor has the last flag is the frame's last, and ``blk_ready`` stays 0
after its last row until the next start. The done event goes out after the
last result beat of that block has been taken. Every block of the frame is
searched with the configuration captured at the frame's start.

Schedule and throughput
-----------------------

The array searches one reference at a time, one candidate per cycle at
R = 16 array rows, so a search takes 256 x 16 / R cycles. Two blocks are in
flight. After block N's reference-0 search the array searches block N+1's
reference 0 while N's six projected windows are fetched and seeded, then
N's searched references in rank order, then block N+2's reference 0, and so
on. If block N's ranking is not ready when the array needs work, a later
block's reference-0 search may run first. Each block in flight has its own
seeds, ranking and block best, and a search starts only when the result unit
has room for its beat, so the array never stops inside a search. The order
of searches changes no result.

Blocks are numbered modulo 8 as they enter (the block tag). The count
starts at 0 after a core reset and runs on across frames. A block holds one
of the four block entries for its rows and descriptor, and the result slot of
its tag for its seven beats:

- a new block takes the lowest free entry, and it is accepted only when an
  entry and its result slot are both free;
- a block gives its entry back 20 cycles after it has nothing left to launch,
  that is once every rank is decided and no survivor waits;
- the result slot is freed when the block's last beat moves into the
  output register, from which ``res_data`` is driven until the beat is taken.

At most eight blocks therefore hold result slots, at most four of them also
entries. Counted at the pins, from the cycle a block's descriptor is taken
to the cycle its last beat is taken, at most nine blocks are outstanding:
eight in slots and one whose last beat waits in the output register. A
block's slot holds room for all seven beats, so a search always
has room for its beat. Slots free in block order and need nothing but
searches to end, so the scheme cannot deadlock. Each beat has its own
present flag, set when the beat is written and cleared when it is taken, so a
slot never sends a beat of the block that used the tag before.

The entry can go before the block's last search ends, because that search
needs nothing from it after its first 16 cycles. At either R the array reads
the 16 block rows in the 16 cycles after a launch (at R = 8 each array row
keeps its two block rows in registers), and the predicted vector is copied
into the search's cost parameters within three cycles. The search's tag,
reference, rank and window centre travel with it, its window slot stays held
until it ends, and its result goes to the slot of its tag. The last rank is
decided at most about 20 cycles into the last search, so the entry is free
about 40 cycles after the last launch, well before that search ends. Note
that the released block's last search holds one window slot while its
context may already hold a new block, which gives at most 12 projected
windows, two reference-0 windows and that one, 15 of the 16 slots.

Reference-0 searches and window requests still go in block order. The next
one is found by comparing the tags of the four entries with the next tag in
order. A frame's blocks enter only after its START, and DONE follows the
last beat of the frame before, so no search of one frame overlaps the next
frame's configuration. A core reset frees every entry and slot and clears
the release counts.

The throughput figure is measured at the ports over the steady part of a long
frame: the cycles between the first result beats of the first block of that
part and of the block after it, divided by the number of references searched
in its blocks. The block source offers a block whenever ``blk_ready`` allows,
the cache returns each row of a window on consecutive cycles, the first 32
cycles after the request is accepted, and mode decision takes every result
beat at once. Under those conditions the figure is at most 256 x 16 / R.

A block's first beat leaves when the block before it is complete, and by
then later reference-0 searches may already have run (four in one random
frame, after a run of blocks without a survivor). Where the
number of such searches differs between the two ends, the figure is off by
that many searches. We therefore measure on a frame that repeats a sequence
of random blocks, over whole periods in the middle of the frame, so that both
ends see the same state of the schedule.

Critical chain
~~~~~~~~~~~~~~

The chain that sets the cache latency is the rank-1 search of a block N that
follows a block with no survivor. The array then has only the reference-0
search of block N+1 to run, so block N's six projected windows must be
fetched and seeded, and its rank 1 decided and launched, within those 256
cycles. Cycles below count from the cycle in which array row 0 works on the
last candidate of block N's reference-0 search. The cache is at 32 cycles.

================================================================ =======
step                                                             cycle
================================================================ =======
running best final, result to the scheduler                      21
projection request (six stages)                                  22
first projected window request at the pins                       29
row 0 of window 1 at the pins                                    61
row 23 of window 6 in the pin register                           245
seed of window 6                                                 249
rank 1 known and decided                                         250
launch, one cycle ahead of need                                  251
================================================================ =======

The fetch reads the projection outputs directly, without a register of its
own. The chain has 1 cycle of margin. In the workload run a latency of 33 still
leaves no gap, and a latency of 34 loses 2 cycles once. To keep the chain
free, the fetch holds back a reference-0 window request whose rows would
still be on the port when a block's projected rows are due, and it places
windows so that a filling window rarely shares a macro with a window that
may be searched next:

- a pair whose other window is settled comes first, then an empty pair, then
  any slot that the rules of the window slots allow;
- the projected windows 1 to 5 of a block may share pairs, but window 6 and
  reference-0 windows do not share a pair with a window of a block whose
  rank 1 is still open.

Array and data flow
-------------------

The array has R rows of 16 absolute-difference elements. At R = 16 array
row i holds block row i (16 pixels) and one window row in a 32-pixel
register. A
register that shows offset n holds its window row rotated by n pixels, so
that its pixel p is window pixel (p + n) mod 32. The 16 elements see pixels
0 to 15, and the register rotates by one place after every cycle in which it
is used, which steps the row through dx without a read.

Candidates run in raster order, dy outer and dx inner. We write
``dy' = dy + 8`` and ``dx' = dx + 8``, so that candidate k is
``16 dy' + dx'``. Cycles count from T0, the cycle in which row 0 works on
candidate 0, and the scheduler launches a search in cycle -5. At R = 16 row
i works on candidate k in cycle k + i and passes its partial sum to row
i + 1, so the rows are skewed by one cycle and a full SAD leaves the last
row every cycle.

At the end of each dy step a row takes the window row of the row below it
through a fixed rotation, and the last row loads a new window row from the
buffer. A search therefore reads window rows 0 to 15 in its first 16 cycles
and then one row for each dy step, row 30 last. A new search loads its rows
row by row as the rows finish the old one, so searches run back to back.

Read paths
~~~~~~~~~~

A window row is read from its macro and passes an 8:1 select into the read
register of the window buffer. A cycle later it is in the row bus register,
which drives every array row. Block rows come from the two register-file
macros, half a row from each, and have no read register. Both paths are the
same at R = 16 and R = 8. In the first 16 cycles window row r and block
row b are on the buses in cycles r - 1 and b - 1, and array row i loads its
rows at the end of cycle i - 1.

================================= ================ ================
step                              window row r     block row b
================================= ================ ================
request formed in the sequencer   r - 5            b - 4
address at the macro              r - 4            b - 3
macro output                      r - 3            b - 2
read register                     r - 2            --
row bus register                  r - 1            b - 1
================================= ================ ================

The seed unit does not read the buffer. It takes rows 8 to 23 of each
projected window from the pin register as they arrive, and computes the
cost of candidate (0, 0) against its own copy of the block.

Cycle table at R = 16
~~~~~~~~~~~~~~~~~~~~~

=================== ==============================================================
cycle               event
=================== ==============================================================
-5                  launch, request for window row 0
-4                  macro read of window row 0
i - 1               row i loads window row i and block row i (i = 0 to 15)
k + i               row i works on candidate k with window row i + dy' at offset dx'
16 dy' + 15 + i     row i < 15 ends a dy step and takes the register of row i + 1
                    rotated by 18 places
16 m + 26           request for window row 16 + m (m = 0 to 14)
16 m + 30           window row 16 + m on the bus, row 15 loads it
k + 19              SAD of candidate k leaves row 15
250                 request for window row 30, the last read of the search
251                 next launch, so that its T0 is 256
255                 row 0 works on candidate 255 and loads the next search's rows
276                 cost and position of the search's best in the running-best
                    registers
=================== ==============================================================

The hand-over rotation follows from the cycle in which row i loads. At the
end of cycle ``16 dy' + 15 + i`` row i has finished candidate
``16 dy' + 15``. Row i + 1 is on candidate ``16 dy' + 14`` in that cycle, so
its register shows window row ``i + 1 + dy'`` at offset 14. Row i needs that
window row at offset 0 for candidate ``16 (dy' + 1)``, which takes a
rotation of 32 - 14 = 18 places. A rotation of 17 would leave every
candidate with dy' of 1 or more one column off.

Back-to-back searches do not share a read cycle. The last window read of a
search is at the macro in cycle 251, and the first read of the next search
in cycle 252.

Cycle table at R = 8
~~~~~~~~~~~~~~~~~~~~

Array row i serves block rows 2i and 2i + 1 with two window registers and
two block registers, A for row 2i and B for row 2i + 1. A candidate takes
two cycles, and row i passes the sum of both halves to row i + 1.

=================== ==============================================================
cycle               event
=================== ==============================================================
-5                  launch, request for window row 0
2i - 1              A of row i loads window row 2i and block row 2i
2i                  B of row i loads window row 2i + 1 and block row 2i + 1
2k + 2i             A of row i works on candidate k with window row 2i + dy' at
                    offset dx'
2k + 2i + 1         B of row i works on candidate k with window row 2i + 1 + dy' at
                    offset dx'
32 dy' + 30 + 2i    A ends a dy step and takes B of its own row rotated by 17 places
32 dy' + 31 + 2i    B of row i < 7 ends a dy step and takes A of row i + 1 rotated
                    by 17 places
32 m + 41           request for window row 16 + m (m = 0 to 14)
32 m + 45           window row 16 + m on the bus, B of row 7 loads it
2k + 19             SAD of candidate k leaves row 7
489                 request for window row 30, the last read of the search
507                 next launch, so that its T0 is 512
531                 cost and position of the search's best in the running-best
                    registers
=================== ==============================================================

At the end of cycle ``32 dy' + 30 + 2i`` A has finished candidate
``16 dy' + 15``. B was last used in the cycle before, for candidate
``16 dy' + 14``, and has rotated once since, so it shows window row
``2i + 1 + dy'`` at offset 15. A cycle later B has finished the same
candidate, and A of row i + 1, last used a cycle earlier for candidate
``16 dy' + 14``, also shows offset 15. Both hand-overs therefore rotate by
32 - 15 = 17 places. Serving rows 2i and 2i + 1 from one array row keeps
every hand-over within two neighbouring registers, so no window row is
needed after it has been overwritten.

Cost timing
~~~~~~~~~~~

The cost unit takes a candidate token 6 cycles before its SAD and computes
the vector cost in those 6 cycles. The saturating sum is registered at the
end of the SAD's cycle, and the running best compares and loads in the next
cycle. With STEPS = 16 / R, the token of candidate k arrives in cycle
``STEPS k + 13``, its cost is in the cost register in cycle
``STEPS k + 20`` and the best registers hold the result from
``STEPS k + 21``.

Both tables were checked by the testbench on the RTL. At R = 16 and at
R = 8 every run passes in Verilator (``tb/run_bench.sh`` and
``tb/run_bench.sh --rows 8``), and the workload run judges its figure
against 256 x 16 / R.

Window slots
------------

The window buffer has 16 slots of 32 rows in eight single-port macros, two
slots to a macro (the slots 2m and 2m+1 of macro m are a pair). A macro does
one read or one write in a cycle. The rules that keep reads and writes apart:

- a request is issued only for a reserved slot, and the slot is reserved
  until the search that reads it ends (a seed window with a dropped
  reference is freed once its seed is known);
- a slot is reserved for a fill only if its partner slot is free, or holds a
  window that is neither being searched nor next to be searched;
- a search does not start on a macro that is being filled, other than in
  the cycle of its own window's last write, and a window is next to be
  searched only once it is complete.

A window is complete once its rows 0 to 30 are written. No candidate reads
row 31 (the last row that a candidate uses is dy + 8 + 15 = 30, at
dy = 7), so row 31 is taken from the port and not stored. A search may
launch in the cycle of its own window's last write, because its first read
reaches the macro a cycle later (cycle -4 of the cycle table), so a fill and
a read still never meet on a macro. Without this, a block whose rank 1 is
its sixth projected window would start that search 2 cycles late.

The worst case holds the survivors of block N-1 (six windows), block N's
projected windows (six) and the first windows of blocks N+1 and N+2: 14
slots, in 7 pairs at most when each block's windows fill pairs.

Clocks, resets and crossings
----------------------------

``core_clk`` and ``apb_clk`` are asynchronous. Two events cross between
them, the frame start from the APB domain to the engine and the frame done
back. Each is a toggle flip-flop in the sending domain, taken through two
flip-flops in the receiving one and then two more, with the edge detected
behind the last. Events are at least three receiving cycles apart, as the
toggle pulse synchronizer requires (Toggle pulse synchronizer and its rate
limit, section on the rate limit).

The configuration registers are held still from their write until the start
event has been seen, and the engine captures them on its synchronized start
pulse. This is a qualified crossing: the data do not move while the enable
that takes them is raised.

Each reset asserts asynchronously into a two-flip-flop synchronizer and
leaves it synchronously. Two more flip-flops of the domain's clock follow it.
The domain's logic reset comes from the last of them, and its handshake
gates from a copy of that flip-flop, so that both act on the same clock
edge and are timed. Every flip-flop other
than the synchronizer's first two has a synchronous reset or none.

A reset of one domain alone:

- Each domain sends its own reset state to the other as a request level. The
  level rises when the domain's reset acts and falls only once the other
  domain has answered it and the domain has been out of reset for three
  cycles. So a reset pulse of any length is seen on the other side.
- While the other domain's reset level is seen, and for three cycles after
  it falls, a receiving edge register follows the synchronized toggle and
  reports no event. The level is seen at least two receiving cycles before a
  toggle that the reset changed, because the toggle passes two more
  flip-flops.
- While its own reset acts, and for three cycles after, a domain's edge
  registers also follow the toggle.
- An engine reset aborts the frame: the engine drops every block and beat,
  and the APB domain clears BUSY and sets ABORT and CORE_RESET. START is
  refused while CORE_RESET reads 1.
- An APB reset alone returns the registers to reset. A running frame goes on
  with its captured configuration, and BUSY reads 1 from the engine's busy
  level, which crosses as a level too. A START during that frame is refused.

Clock trees, clock gates and scan
---------------------------------

``core_clk`` (667 ps) clocks the engine. ``apb_clk`` (5 ns) clocks the APB
slave, its registers and the crossing flip-flops on its side. Both enter at
the south edge.

Clock trees
~~~~~~~~~~~

Each tree is built for bounded skew. The clock pins of the ten SRAM macros
(one on each window macro, a read and a write clock on each register file)
are sinks of the ``core_clk`` register tree, with no branch or latency of
their own, so the macro paths see the same skew as the registers around
them. Clock nets are routed on M4 to M7. The port budgets count from the
mean clock arrival at the registers, so the insertion delay of the tree does
not come out of them. The trees have not been built yet.

Clock gates
~~~~~~~~~~~

Every clock gate is an ``me_clock_gate``, the wrapper of the PDK's
integrated clock-gating cell (ICGx1), with its test enable on ``scan_en``.
Synthesis infers no gate of its own. At R = 16 there are 45:

========================================= ====== ===================================
registers                                 gates  enable
========================================= ====== ===================================
window register of each array row         16     load, or use by the row
block register of each array row          16     load at the start of a search
window and block row buses                2      read data valid
window read register                      1      macro read in the cycle before
block copy of the seed unit               1      block load or seed row
configuration copy                        1      synchronized start pulse
result beat store of each result slot     8      beat written to that slot
========================================= ====== ===================================

At R = 8 each of the eight rows has two window and two block registers, so
the count is again 45. In shift every gate is open, because its test enable
is 1. In capture ``scan_en`` is 0 and every gate follows its functional
enable.

Scan
~~~~

Every flip-flop is a scan flip-flop except the two asynchronously cleared
stages of each reset synchronizer, four in all, which have no scan twin. The flow
swaps the flip-flops after the floorplan and stitches 16 chains by location
after the first global placement. ``scan_in[i]`` feeds chain i, and chain i
drives ``scan_out[i]`` through a buffer.

======== ========= ===============================================
chains   clock     flip-flops in the first placement run
======== ========= ===============================================
0 to 14  core_clk  1,182 or 1,183 each, 17,744 in all
15       apb_clk   652
======== ========= ===============================================

The chains follow these rules:

- No chain mixes clocks.
- No chain ends on a synchronizer's first stage, which is a flip-flop fed
  straight from a register of the other clock.
- Chains are balanced within 10% among those of one clock. The ``apb_clk``
  domain has only about 650 flip-flops against about 17,750 on
  ``core_clk``, so its single chain is shorter. That costs no test time,
  because both clocks shift together and the longest chain sets the shift.
- The scan flip-flops (SDFHx*) have only an inverting output, QN,
  so every stage of a chain inverts. Pattern generation must count the
  inversions of each chain.

Modes
~~~~~

===== =============================== ======== ========== ================================
mode  clocks                          scan_en  test_mode  port budgets
===== =============================== ======== ========== ================================
func  core_clk 667 ps, apb_clk 5 ns   0        0          as in the interface document
shift both 10 ns                      1        1          40% of 10 ns on every port, in
                                                          and out
===== =============================== ======== ========== ================================

``constraints/func.sdc`` and ``constraints/shift.sdc`` set ``scan_en`` and
``test_mode`` by case analysis. In ``test_mode`` the reset synchronizers are
bypassed. Each domain's logic reset and the reset of its handshake outputs
then come straight from the reset pin, so that the tester controls reset in
capture.

Timing budget
-------------

Setup is timed at SS (0.63 V, 100 C) with 5% derates, early and late, and
20 ps of uncertainty on ``core_clk``. A stage between two LVT scan
flip-flops (SDFHx1, 84 ps clock-to-output, 25 ps setup) has:

- 667 - 20 - 84 - 25 = 538 ps for logic and wire with ideal clocks and no
  derate;
- 508 ps once the late derate applies to the clock-to-output and the logic,
  from ``1.05 (84 + t) + 25 <= 647``;
- about 490 ps once the launch branch of the tree is taken 5% late and the
  capture branch 5% early. We keep about 18 ps for this, 10% of a branch of
  about 180 ps below the common point. That branch is an allowance until
  the tree is built.

Pipeline stages are cut to about 490 ps. SLVT cells are kept for the
running-best loop and for repair. In the trial synthesis they are 4,977 of
65,343 cells (7.6%), against a limit of 28%.

The running best compares the registered cost of a candidate with the best
cost of its search and loads 24 bits (cost and raster position), all in one
cycle. It cannot be pipelined, because the next candidate's compare must see
the updated best, and it has no multicycle or false path. The saturating
cost adder is a stage ahead of it. The loop's endpoints (``best_cost_q`` and
``best_pos_q`` of ``u_cost``) form their own path group, ``running_best``,
which must close at SS with slack of 0 or more.

The window read spends 218 ps in the macro, 240 ps with the 10% derate that
the macro's typical-only view takes, before the 8:1 select and the wire to
the read register. Every figure that rests on the macro views is an
estimate.

Every wide-interface input is captured in a flip-flop next to its pin, and
every output leaves a flip-flop next to its pin, so the port budgets of the
interface document are spent on wire only. There are two exceptions on the
inputs: ``res_ready`` and ``wreq_ready`` reach the valid flip-flop of their
interface through one gate, the hold of that valid. The handshake outputs
``blk_ready``, ``wreq_valid`` and ``res_valid`` leave their flip-flop through
an AND gate with the domain's reset copy. Paths between the two clocks, and
from the reset pins to the synchronizers, are bounded at 667 ps with no
hold check, and the constraints give the reason for each.

The first placement run, with ideal clocks and no routing, gave:

============================ ================================================
path group                   worst slack
============================ ================================================
``running_best``             +55.1 ps (``best_cost_q`` to ``best_pos_q``)
``core_clk``                 -136.5 ps, total -7.33 ns, on the scheduler's
                             rank decode and the adder trees of the array
                             and the seed unit
============================ ================================================

The ``core_clk`` miss is open. The run records in ``runs/`` give the paths
and the fixes that followed.

Floorplan
---------

The floorplan follows the data flow. Window rows enter on the north part of
the west edge and are written into eight window macros in two columns. The
array reads them in a channel between the columns, so that a window row
reaches the array from the side of its macro and never crosses one. Block
rows enter below the window rows, beside the two block buffer macros. The
control, the cost unit and the result path sit south of the columns, near
the ``wreq`` and ``res`` pins and the APB pins. In release 1.0 the array
did not fit in the channel, and the window rows of six of its rows cross
the west column (see Window rows in release 1.0 below).

Outline
~~~~~~~

The outline is a rectangle 1.4 times as tall as it is wide, with its long
side west and a margin of 2.16 um (eight rows) from the die edge to the
core. Its core is sized so that the synthesized cells and the macros fill
62% of it, before the scan swap. The macro area comes from the LEF sizes
(33.25 x 46.8 um for a window macro, 8.36 x 28.0 um for a block buffer).

================================ =============================== ===============================
item                             trial synthesis                 frozen RTL (dc2ca39)
================================ =============================== ===============================
cells, before the scan swap      10,355.5 um2                    10,473.1 um2
macros                           8 x 1,556.1 + 2 x 234.1         12,917.0 um2
                                 = 12,917.0 um2
core area at 62%                 37,536 um2                      37,759 um2
core                             163.134 x 230.310 um            163.566 x 230.850 um
die                              167.454 x 234.630 um            167.886 x 235.170 um,
                                                                 39,481.8 um2
================================ =============================== ===============================

The RTL is frozen at commit dc2ca39, and the outline with it: the floorplan
script now holds the core of 163.566 x 230.850 um and only reports how far
a later netlist moves from 62%. After the freeze an RTL change needs a
reason from a report, a review finding or a failing test. These were made:

- the test-mode bypass of the reset synchronizers is built from kit cells,
  because sign-off's crossing check followed the raw resets through the
  merged bypass logic in func;
- the PARAMS register, so that the bench reads R and prints it;
- tagged block entries and eight result slots, because random traffic ran
  at 260.3 cycles per searched reference;
- the reference-0 tag match is registered, because synthesis estimated 2 ps
  of slack with the compare on the launch path.

With them the netlist has 11,126.1 um2 of cells before the scan swap, 63.7%
of the frozen core with the macros.

Macros and regions
~~~~~~~~~~~~~~~~~~

The window macros stand in two columns of four, abutted within a column,
with their tops at the north core edge. The east column is flush with the
east core edge and the west column is mirrored (MY), so that the pins of
both face the channel. The two block buffer macros stand against the west
face of the west column, centred on the ``blk`` pins, with their pins facing
west. Every macro has a 5 um keep-out.

The channel holds the array. In the trial synthesis the array is 31,087
cells and 5,264 um2 before the scan swap: 9,854 flip-flops and clock gates
of 2,872 um2, and 2,392 um2 of logic in their fan-in. That is half of the
block. At the 62% of the outline it needs 8,490 um2 of rows, which over the
187.2 um of a column (four macros of 46.8 um) is 45.4 um. With a 5 um
keep-out on each side the channel is 55 um between the macro pin edges
(55.04 um once on the site grid).

The other two regions are the rows that the macros leave. The last two
columns give where the array stands in the release 1.0 layout:

============== ========================= ============================================ ============= =============
region         rows                      planned contents                             array         array cells
                                                                                      flip-flops    in 1.0
                                                                                      in 1.0
============== ========================= ============================================ ============= =============
west strip     28.65 um wide west of the pin registers of the four wide interfaces,   3,687 (33.3%) 12,850 (32.7%)
               block buffers, and the    block input, seed unit
               rows north and south of
               them
channel        45.04 um wide, between    array, 8:1 read select, read register,       7,376 (66.7%) 26,435 (67.3%)
               the keep-outs             write fan-out
south strip    35.75 um tall, below the  cost and running best, projection, ranking,  2 (0.0%)      7 (0.0%)
               columns                   scheduler, fetch control, results, APB
                                         registers and configuration copy
============== ========================= ============================================ ============= =============

The widths are those of the 1.0 floorplan report. The counts come from the
layout of commit 22b4e2b as ``make eco views`` rebuilt it at eight threads,
whose final DEF is byte for byte the one that the release run signed off
(its SHA-256 equals the input that the release run's report lists). Each
cell counts where its centre lies. For the count, the west strip is every
row west of the west column and north of the columns' foot (x < 44.172 um,
y >= 42.912 um), and the channel every row between the columns. The
flip-flops are the 11,065 named under ``u_array`` (its 34 clock gates
aside). The cells are the 39,292 (7,051 um2) that the unit picture of the
README gives the array, its registers with the logic and buffers that feed
them. ``scripts/array_regions.py`` measures both, and the run record
"Worst paths and array placement of release 1.0" holds its output.

The placer is given no regions, and the logic falls into them by its
connections. In release 1.0 a third of the array went to the west strip.
Array rows 5 to 10 have 83 to 85% of their flip-flops there, nearly all
north of the block buffers, rows 4 and 11 have 18% and 9%, and the other
rows stay in the channel. With its scan flip-flops and buffers the array has
grown from the 5,264 um2 of the trial synthesis to 7,051 um2. At the
placer's target density of 65% it needs about 10,850 um2 of rows, against
the channel's 8,560 um2 (45.04 x 190.1 um), so it cannot fit in the
channel. In a placement of an earlier netlist on the same floorplan, 79%
of the array's flip-flops were in the channel and 13% in the south strip.
The seed unit, the fetch and most of the scheduler went to the west strip,
and the projection, the APB registers and the configuration copy to the
south strip.

Window rows in release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The window macros' outputs face the channel, and the 8:1 select, the read
register and the row bus register stand in it. All 663 nets of the read
register, buffers included, are driven from the channel, and so are 993
of the 1,174 nets of the row bus register. The rows that went west take
their window rows across the west column. 189 nets of the row bus register join the channel and the
west strip, and 616 nets of the rows' window registers do, where a row's
window register stayed in the channel and its adders went west. With the
other nets between the two regions there are 1,449.

They cross over the macros, not around them. The macros block M1 to M4,
and the crossing nets run over the column on M6 with M5 and M7 for the
turns: 47.9 mm of M6, 5.3 mm of M5 and 5.4 mm of M7, against 0.36 mm
across the column's width below its foot. M6 over the west column is half
used (49.7 of 98.8 mm of track), nearly all by these nets.

The crossing costs time. The worst setup path of the block runs from
``win_q[24]`` of row 6, in the channel, to ``ad_q[3][7]`` in the west strip,
and its first two stages, which carry it over the column, take 131 ps. At
SS in func, 10 of the 100 worst setup paths end in array cells of the west
strip and none starts there. All ten are window register to
absolute-difference register paths of rows 5, 6, 7 and 9. The run record
"Worst paths and array placement of release 1.0" gives the measurements,
and the layout flow notes (Layout flow, A new floorplan) list what a new
floorplan would change.

Pins
~~~~

The 487 wide-interface signals stand on the west edge on M4, north to south
``wdat``, ``blk``, ``wreq`` and ``res``, each bus in the bit order of the
reference cache and of mode decision (``flow/pin_order.cfg``). With 4 um
kept clear at each end of the 230.31 um core edge, the pitch would be
(230.31 - 8) / 486 = 0.457 um. It is rounded down to whole M4 tracks of
0.048 um, which gives 9 tracks or 0.432 um, and a wall of 210.0 um from
y = 222.25 um down to 12.30 um. The ``blk`` pins then span y = 55.5 to
111.2 um, which is where the block buffers stand.

The other 119 signals go to the south edge on M5: the APB (81), the clocks
and resets (4) and the test pins (34), with the APB and the test pins in
groups. No pin is placed on the north or the east edge, where sibling pipes
abut.

Power grid and layers
~~~~~~~~~~~~~~~~~~~~~

- The cells take their supply from M1 and M2 rails of 0.018 um along every
  row.
- Vertical M9 straps of 1 um, a VDD and a VSS strap in every 7.2 um, run
  over the full die height (45 straps). They are the block's supply pins.
  The pitch gives each block buffer macro, 8.36 um wide, both supplies.
- Horizontal M8 straps of 0.1 um every 28 rows (7.56 um) tie the M9 straps
  together. They run midway between two rails, because an M8 strap over a
  rail would cut that rail off from the via stacks along its whole length.
- Via stacks run from the M9 straps down to every rail that they cross and
  to the M4 supply pins of the macros. They are at most three cuts wide at a
  cut pitch of 0.114 um, which keeps them out of most signal tracks.

Signals are routed on M2 to M7, because M1 holds the cell pins, and clocks
on M4 to M7. M8 and M9 carry power only.

Measured densities
~~~~~~~~~~~~~~~~~~

These figures come from the first placement run, after the scan swap,
timing-driven placement and repair:

================================== ========= =========
region                             density   limit
================================== ========= =========
west strip                         54.4%     80%
channel                            61.0%     80%
south strip                        55.7%     80%
core (cells, taps and macros)      67.0%     60 to 75%
================================== ========= =========

In that run the floorplan check passed all 15 of its items (aspect,
utilization, macros, keep-outs, rows, pins, layers, region densities, chains
and their balance within one clock).

Global routing has not been run, so the congestion at the west pin wall,
over the west column and in the channel has not been judged yet.

The 1.6 GHz grade
-----------------

The 1.6 GHz grade is release 1.1, the RTL of release 1.0 with the read-only
SEARCHED register, laid out anew for ``core_clk`` at 625 ps. It is a drop-in
for release 1.0, with the same die (167.886 x 235.170 um, 39,481.8 um2), the
same pins in the same places and order, the same supply pins and the same
ten macros. Setup is timed at SS (0.63 V, 100 C) with 5% derates, early and
late, and ``core_clk`` has 20 ps of setup and 8 ps of hold uncertainty.

Only ``core_clk`` shortens. The port budgets stay in picoseconds as the
interface document gives them (``wdat`` 270 ps, ``blk`` 300 ps, ``wreq``
270 ps, ``res`` 365 ps), because the logic outside the block does not get
faster with the clock. The APB keeps 2 ns of ``apb_clk`` at 5 ns. The other
limits are those of release 1.0:

- SLVT cells at most 28% of all cells
- IR drop at most 3%
- signals routed up to M7, supply pins on M9
- die area at most 39,482 um2
- at most 256 cycles per searched reference at 16 rows

A search still takes 256 cycles, which at 625 ps is 160 ns in place of
171 ns.

Path budgets
~~~~~~~~~~~~

A stage between two LVT scan flip-flops (SDFHx1, 84 ps clock-to-output,
25 ps setup) has:

- 625 - 20 - 84 - 25 = 496 ps for logic and wire with ideal clocks and no
  derate;
- 468 ps once the late derate applies to the clock-to-output and the logic,
  from ``1.05 (84 + t) + 25 <= 605``;
- about 450 ps once the clock branches take their derates, for which we
  keep 18 ps as in release 1.0. The budgets assume ideal clocks
  otherwise: skew between the launch and capture leaves comes out of the
  slack that sign-off reports, and the flow's repairs work against it. The launch branch of the worst path in the
  1.0 layout was about 178 ps below its common point, close to the 180 ps
  that the allowance assumes.

The RTL is not cut again for the grade. A stage that release 1.0 cut to
about 490 ps must fit in 450 ps, and faster cells and a tighter synthesis
target find the 40 ps.

====================================== =========== ========= ===========================================
class                                  1.0, 667 ps 625 ps    what takes it
====================================== =========== ========= ===========================================
stage between two scan flip-flops      490 ps      450 ps    logic and wire
window register to absolute difference 505 ps      463 ps    INVx3, OR2x2, seven FAx1 and INVx1 (459 ps
                                                             in 1.0), and in 1.0 a hold buffer (28.8 ps)
running best                           490 ps      450 ps    compare of two 16-bit costs and load of
                                                             24 bits (+61.2 ps in 1.0, about +19 ps at
                                                             625 ps with the same cells)
port path, ``wdat`` and ``wreq``       377 ps      335 ps    wire and one flip-flop
port path, ``blk``                     347 ps      305 ps    wire and one flip-flop
port path, ``res``                     282 ps      240 ps    wire and one flip-flop
port path, APB                         2,850 ps    2,850 ps  wire and one flip-flop
macro read (estimate)                  346 ps      306 ps    8:1 select and the wire to the read register
====================================== =========== ========= ===========================================

The worst path of the array in release 1.0 ran from ``win_q[24]`` to
``ad_q[3][7]`` of row 6 (run record "Worst paths and array placement of
release 1.0"). It lost 20 ps to the uncertainty, 81.0 ps to the
clock-to-output, about 21 ps to the setup and 39.6 ps to the skew behind the
row's window clock gate, which left 505.4 ps for logic and wire. It used
487.7 ps, of which 458.9 ps went to the INVx3, the OR2x2, the seven FAx1 and
the INVx1 and 28.8 ps to the hold buffer ``hold20265``. At 625 ps the same
cells have 463.4 ps. The path then closes by about 4 ps, and only without
the hold buffer (Hold repair below). The rest of its margin has to come from
SLVT adders and from the skew of the gated leaves, which cost 13.2 ps on the
mean path in 1.0. The path also crossed the west column, where the INVx3 and
the OR2x2 took 130.7 ps, and the floorplan below leaves that crossing
possible.

The running best closed at +61.2 ps at 667 ps on the extraction of the flow.
With the same cells it keeps about +19 ps at 625 ps. It must close at SS
with slack of 0 or more in its own path group, and it still has no
multicycle or false path.

A port path has the period less the port budget and the setup uncertainty
inside the block, counted from the mean clock arrival. Every wide interface is registered next to its
pin, so that time is spent on wire and one flip-flop, with the one gate on
``res_ready`` and ``wreq_ready`` and the AND gate on the handshake outputs.
An output flip-flop takes about 88 ps of it with the late derate, which
leaves ``res`` about 150 ps for wire and its gate. Sign-off keeps every
register of a port path within 5% of the period (31.25 ps) or 30 ps of
the mean arrival at each corner. The wide-interface registers are ungated
and stand next to their pins, and the tree's bound of 30 ps is only a
target on estimated wires, so the spread is measured on the routed layout
by sign-off and by the own check of the port-register clocks.

The window read spends 218 ps in the macro, 240 ps with the 10% derate
that the macro's typical-only view takes in place of the 5% of the cells.
Every figure of the macro read rests on that view and is an estimate. With 20 ps of uncertainty and
25 ps of setup at the read register, 340 ps remain. The 8:1 select and its
wire have 324 ps of that once they take the late derate, and about 306 ps
with the clock allowance.

Synthesis target
~~~~~~~~~~~~~~~~

Synthesis times the constraints of the grade with ``core_clk`` at 590 ps,
35 ps below the period, and the layout and sign-off time them at 625 ps.
Synthesis knows no placement, and paths that it closes at the period come
out longer once they are placed. With the netlist synthesized at 625 ps the
clock-tree stage ended at -63.8 ps of setup at SS. The worst path ran from
``u_fetch.issued_q`` to the port register ``u_fetch.wreq_addr`` through
about 20 gates, mostly LVT. Synthesized at 590 ps, the same flow ended the
clock-tree stage at +5.5 ps of setup at SS and +4.5 ps of hold at FF.

=============================== ======== ========================== ==============
netlist                         cells    area before the scan swap  SLVT cells
=============================== ======== ========================== ==============
release 1.0, 667 ps             67,562   11,126.1 um2               1,752 (2.6%)
grade, synthesized at 625 ps    67,624   11,152.6 um2               3,412 (5.0%)
grade, synthesized at 590 ps    68,114   11,187.0 um2               4,644 (6.8%)
=============================== ======== ========================== ==============

The netlist synthesized at 590 ps has 21,471 registers. With the macros it
fills 63.8% of the frozen core, against 63.7% for release 1.0, and the
outline holds.

Threshold voltages
~~~~~~~~~~~~~~~~~~

At SS an SLVT cell is 15 to 20% faster than its LVT twin. At 40 ps of input
slew and 2.9 fF the worst arc of an INVx1 takes 25.0 ps against 29.8 ps, of
an FAx1 79.4 ps against 98.7 ps, and of an OA331x1 50.3 ps against 60.7 ps.
Synthesis and the repairs of the layout take SLVT cells on late paths only.
Flip-flops and clock buffers stay LVT, and the budgets above use the figures
of the LVT flip-flop. An SLVT SDFHx1 would launch about 15 ps earlier (about
55 against 70 ps at 60 ps of clock slew and 1.4 fF), and every hold path
from it would lose that, the scan shift paths among them.

The limit is 28% of the cells. We hold the share at or under 20% at
sign-off, so that 8 points stay for later ECOs. The own Vt check counts the
SLVT standard cells of the routed netlist against all its standard cells,
taps included and fillers left out, and fails the grade above 20%. In release 1.0 the repairs
raised it from 2.6% after synthesis to 4.6% of 85,479 cells in the routed
layout, and the netlist of the grade starts at 6.8%. The routed grade
has 8.7% (7,733 of 88,897 cells, run record "Layout of the 1.6 GHz
grade").

Floorplan
~~~~~~~~~

The grade keeps the floorplan of release 1.0, with its channel of 55 um and
its macro places, and gives the placer no region. The layout flow notes
(Layout flow, A new floorplan) proposed three changes. The channel would be
sized from the placed array, 67 um between the pin edges in place of 55 um,
a fence region would hold ``u_array``, and array rows would be kept whole on
one side of the west column. We tried them at placement with the netlist
of the grade synthesized at 625 ps, ideal clocks and timing-driven
placement. Each trial changed only the floorplan and its regions and
stopped after placement.

=================================================================== ===========
trial                                                               worst setup
                                                                    slack at SS
=================================================================== ===========
release 1.0 floorplan, channel 55 um, no fence                      +8.5 ps
channel 67.2 um, no fence                                           -141.4 ps
channel 67.2 um, fence over the channel, first membership           -384 ps
channel 67.2 um, fence over the channel                             -181.2 ps
channel 61 um, fence over the channel                               -174.6 ps
rows whole, rows 5 to 10 in a west fence, the others in the channel -144.6 ps
channel 55 um, one fence of two boxes, channel box from y = 70 um   -30.8 ps
the same, rows and buses only, channel box from y = 70 um           -170.3 ps
the same, rows and buses only, channel box from y = 80 um           -55.0 ps
=================================================================== ===========

The wider channel narrows the west strip beside the block buffers from
28.65 um to 16.45 um. The seed unit, the result unit and the registers of
the wide interfaces are then stretched along it, and the total negative
slack went from 0 to -2.65 ns.

The fence over the channel held the registers of ``u_array`` and
``u_window`` and the logic that only they read. It first gave -384 ps, and
-181.2 ps (total -2.24 ns) once macro pins counted as members and the
buffers that repair added inside the region joined it. The placer treats a
region as exclusive. It keeps every cell that is not a member out of the
region. The logic that joins the array to the rest of the block (the
array's control, the seed unit, the scheduler) is therefore pushed to the
edge of the region or far from it.

Rows kept whole fail on the chain that the array rows form. At the end of a
dy step row i loads the first window register of row i + 1 (``win_next``,
256 bits), and every cycle it passes a 36-bit partial sum to row i + 1. Any
split therefore puts both across the column at its two boundaries, and
synthesis drives the adders of a row and the hand-over to the row above
from the same window register outputs. In the trial, rows 5 to 10 stood in
a fence in the west strip north of the block buffers and the other rows,
with the window read side, in a fence in the channel. The worst path ran
from ``win_q[40]`` of row 11 through an inverter that also feeds row 10 in
the west fence. A register stage on ``win_next`` at the boundary rows would
carry the hand-over across the column from register to register and leave
each window register to drive the adders of its own row. That is an RTL
change, and the grade keeps the RTL as released.

The fence of two boxes, the channel from y = 70 um up and the west strip
north of the block buffers, came closest with the 1.0 channel. With only
the rows and buses in it, and the array's control registers left outside,
it lost more. On the netlist synthesized at 590 ps the fence of two boxes
ended the clock-tree stage at -142.6 ps of setup and -189.7 ps of hold,
against +5.5 and +4.5 ps without a fence.

No trial with a fence or a wider channel came near the floorplan of
release 1.0, and the grade has neither. The flow of the grade keeps the
fence code for trials, with no fence set. The run record "Floorplan trials
of the 1.6 GHz grade" gives the trials.

Clock tree
~~~~~~~~~~

The tree builder balances each gated branch against the rest of the tree,
not against the ungated leaves of its own row. The grade keeps the skew
bound of 30 ps, which stays within 5% of the period (31 ps), the spread
that sign-off allows the registers of a port path around the mean arrival.
On the netlist synthesized at 590 ps, bounds of 15 and 10 ps lowered the
setup slack at the end of the clock-tree stage from +5.5 to +0.9 ps and
left 7 slew violations.

The difference between the window-gated and the ungated leaves of each
array row is measured on the sign-off timing of the grade with
``scripts/array_paths.tcl``, one corner per session. In release 1.0 it ran
from -7.2 to +19.8 ps at SS, and in the grade it runs from -1.8 to
+18.9 ps, the rows west of the column being the late ones (run record
"Layout of the 1.6 GHz grade"). The clock-tree stage saw none of it on the
placement estimate, and one buffer on the ungated leaves of a row adds 35
to 45 ps, three times the difference, so the grade keeps the tree as it is
built and lists the balance as open.

Hold repair
~~~~~~~~~~~

The clock-tree and routing stages repair hold only where their estimated
parasitics show a miss, with a margin of 0 where release 1.0 used 10 ps.
This follows the layout flow notes (Layout flow, A faster speed grade).
The ECO stage then repairs hold on the extracted routes with a margin of
10 ps. Every stage repairs at the fast corner with the slow one loaded, on
constraints that leave ``scan_en`` and ``test_mode`` free, so the shift
and capture paths and the port inputs are repaired together, and hold
repair sizes or buffers a path only where its setup keeps its slack. A buffer that only an estimate needed does not stay on a long path
this way. In release 1.0 the routing stage put ``hold20265`` on the D pin
of ``ad_q[3][7]`` in row 6, where it took 28.8 ps of the worst setup path
of the block, while on sign-off's extraction the short path would have held
by about 24 ps without it.

The low-power release
---------------------

Release 1.3 is release 1.1's function at release 1.1's clock (``core_clk``
at 667 ps), laid out anew for less standard-cell power. It is a drop-in for
release 1.1: the same die, pins, pin order and supply pins, and the same
ten macros in new places. Every limit of release 1.0 holds, and one more:
the power of the standard cells on the workload at TT (``power_mw`` less
``macro_power_mw``) must be at most 60.8 mW, 10% below release 1.1's
67.6 mW. The macros' own power rests on their models and is left out of
that figure.

Power of release 1.1
~~~~~~~~~~~~~~~~~~~~

The figures come from the power report of the whole sign-off of release 1.1
on ab87203 (instances and the workload's activity), tallied by cell class
and by unit with ``scripts/power_split.py``. A cell without a unit name is
counted in the unit of the registers that its outputs reach.

============================== ======== =========
class                          cells    mW
============================== ======== =========
flip-flops                     21,471   38.11
clock-tree buffers             901      10.09
other combinational            28,888   9.01
repair buffers and inverters   6,069    4.06
synthesis inverters            17,253   3.88
hold buffers                   10,356   2.36
clock gates                    46       0.06
port buffers                   585      0.04
standard cells                          67.61
============================== ======== =========

============================== =========
unit                           mW
============================== =========
array                          46.03
clock tree                     10.09
scheduler                      2.43
seeds                          1.94
projection                     1.69
block buffer                   1.04
window buffer                  0.94
cost                           0.84
fetch                          0.61
result                         0.32
registers and configuration    0.22
not assigned                   1.46
============================== =========

An ungated SDFHx1 on ``core_clk`` draws about 1.9 uW from its clock pin
alone, whether its data moves or not. The array's registers take 29.0 mW,
and in the workload's steady part they load on every cycle, so they are
left as they are. Outside the array, 4,466 flip-flops on ungated clocks
had fewer than 0.5 output toggles a cycle and drew 8.4 mW between them.
Most of them load a few times a frame and hold for the rest.

Hold buffers
~~~~~~~~~~~~

We classified the 10,356 hold buffers of release 1.1 by the pin that their
chain ends at:

================================ ========
end of the chain                 buffers
================================ ========
scan input (SI) of a flip-flop   7,599
data input (D) of a flip-flop    2,159
logic                            542
macro input                      56
================================ ========

Three quarters stand on shift paths. A shift path from one flip-flop's QN
to the next one's SI holds by about 33 ps at FF when both flip-flops share
a clock net (29 ps clock to QN, SI hold near -4 ps). Between leaves, the
derates on the branches that the two flip-flops do not share, the 8 ps of
hold uncertainty and the 10 ps repair margin take that up, so nearly every
hop between two clock nets needs a buffer. The chains were stitched by
place before the tree stood, and 11,668 hops crossed from one clock net to
another.

Levers
~~~~~~

The goal needs 6.81 mW out of the standard cells. The figures below were
measured with sign-off's power check on the release's layouts (run record
"Low-power layout"); each is the change that the lever made there.

=================================== =========== ========================================
lever                               measured    cost
=================================== =========== ========================================
clock gates from register enables   1.9 mW      580 gates (ICGx1), 5,500 fewer cells
(synthesis)                                     than 1.1's netlist, enables timed to
                                                the gates
clock gates in the RTL (power       1.1 mW      6 gates, a ``scan_en`` port on the
patch)                                          scheduler and the projection
array whole in the channel, scan    4.1 mW      the west column 22 um west, the block
order by clock net                              buffers under the channel, no cost in
                                                function
tree leaves from the register       1.7 mW      62 more clock buffers, smaller ones
clusters
gating the macros' clocks           estimate    outside the goal, not taken
=================================== =========== ========================================

The synthesis gates count the flip-flop power of the bits that they
gated. The first layout read 61.6 mW, and the rest of its 6.0 mW came
from the floorplan and the scan order, mostly in repair and hold buffers.
The power patch took the next layout to 60.5 mW. The seeds' gates then
lowered the flip-flops by 0.5 mW, but that layout read 62.0 mW, because
its clock tree and hold buffers came out 1.8 mW worse, and the tree's
leaves took the same netlist to 60.3 mW. The clock tree's power thus moved
by up to 1.4 mW between layouts that differed in a few registers, so the
margin of 0.5 mW is small against that spread.

- **Clock gates from enables.** Synthesis turns each enable shared by at
  least four registers into a gate on the kit's ICG. It found 580 such
  sets, 3,599 bits, of which 2,464 are the result slots' words behind the
  slot gates of the RTL. Those nested gates switch only while the slot
  gate is open, and without them the slots' words keep 2,464 enable
  multiplexers (66,691 cells against 61,931), so they stay. Synthesis
  leaves 676 bits whose enable is late or untimed. Layout joins each
  inferred gate's test enable to ``scan_en``
  (``flow/lp/gate_test_enable.tcl``), so that every gate passes the clock
  in shift.
- **Clock gates in the RTL.** Synthesis finds no enable on registers that
  are written in the else branch of a reset, or that load on every cycle
  whether their stage is valid or not. The power patch (``eco/lp.patch``)
  gates six such groups, 1,032 bits that drew 1.9 mW in release 1.1:

  ================================= ===== ======= ==========================
  registers                         bits  mW 1.1  gate enable
  ================================= ===== ======= ==========================
  scheduler ``seed_q``              192   0.34    ``seed_valid``, not in reset
  scheduler ``centre_x_q``,         288   0.51    ``proj_out_valid``, not in
  ``centre_y_q``                                  reset
  projection ``word_x2_q``,         240   0.45    ``run_q`` (stage 1 valid)
  ``word_y2_q``
  projection ``word_x3_q``,         120   0.23    ``valid2_q``
  ``word_y3_q``
  seeds ``ad_q``, ``neg_q``         144   0.30    ``seed_row``
  seeds ``quad_q``                  48    0.10    ``valid1_q``
  ================================= ===== ======= ==========================

  A gated register keeps its old value where release 1.1 loaded one that
  nothing reads: the projection's and the seeds' stages outside a valid
  stage. The ports see the same sequence, so the locked bench, cases and
  model pass unchanged. The window pin register stays ungated: its gate
  would take its enable straight from ``wdat_valid``, and the wide
  interfaces are captured by ungated registers next to their pins.
- **Scan order.** After the tree, each chain keeps its flip-flops and its
  first and last flip-flop and is ordered anew, one clock net after
  another, by nearest neighbour. A chain goes on to a net whose early
  arrival at FF is no later than the last one's, if one lies within 10 um
  of the nearest flip-flop. In the signed-off layout the hops between clock
  nets fell from 11,458 to 2,255, and the shift paths' hold buffers from
  7,599 to 2,517. Most hops that remain still take a buffer, because the
  derates of the unshared branches, the uncertainty and the margin add up
  to the 33 ps.
- **Tree leaves.** The tree builder clusters the sinks itself. With leaves
  of at most 32 sinks within 30 um it built 1,145 buffers, mostly BUFx6f
  and BUFx2, where its own clusters took 1,083 with 327 BUFx12f and 25
  BUFx24: 9.35 mW against 10.97 mW. A buffer list without the large cells
  took 1,725 buffers and 10.74 mW, and leaves of 48 within 25 um 9.21 mW
  but +5.7 ps of setup. After the grid change below, the same bound gave
  1,805 buffers and 11.1 mW, because where the registers stand apart the
  30 um diameter binds first and the leaves held 16 to 27 sinks. Within
  40 um most leaves fill to 32, and the tree took 1,386 buffers for
  9.36 mW, so the release uses 40 um.
- **Macro clocks.** The macro models charge the clock pin on every cycle:
  4.03 mW for each window macro and 8.07 mW for each block-buffer macro,
  48.4 mW in all by the models. A gate on each macro's clock with its chip
  enable would save most of that, as an estimate on the models alone. It
  falls outside the goal, and the macros' clock pins hang on the register
  tree at the flip-flops' depth, so we leave it out.

Release 1.3's clock gates are the 45 of the RTL of release 1.0, the gate of
the SEARCHED counter, the six of the power patch and the 580 that
synthesis infers: 632 in all.

Floorplan
~~~~~~~~~

In releases 1.0 to 1.2 the array's rows spill from the channel into the
strip west of the west column, and 31.9% of its flip-flops stand there.
The rows that straddle the column carry the worst paths and the latest
window leaves. The array reads the window macros' outputs, which face the
channel, and the block buffers' outputs, which faced west. So the
floorplan gives the array the channel whole:

- The west column moves west until 15 um of rows stand between its
  keep-out and the core's west edge. The tap insertion dropped a strip of
  14.04 um, just over the shortest row. The strip holds the west pins'
  registers and buffers (2,854 um2 of rows).
- The block buffers move under the channel's west end, side by side with
  their pins facing west and their tops at the columns' keep-out. The
  block reaches the array from the south, where the channel opens.
- The channel widens from 55.04 um to 77.02 um.

The floorplans were judged on the netlist with the synthesis gates, at
placement with ideal clocks and after the clock-tree stage (run record
"Low-power layout"):

=================================================== ========== ========== ===========
floorplan                                           placement  tree       array in
                                                    WNS (ps)   WNS (ps)   channel
=================================================== ========== ========== ===========
release 1.0 (west strip 28.65 um, channel 55.04)    -27.7      +21.0      split
block buffers west, strip 20 um, channel 63.69      -75.6      not run    90.0%
block buffers west, strip 14 um, channel 69.68      -78.3      +4.3       94.5%
block buffers south, strip 14 um, channel 78.04     -40.8      +11.2      99.7%
=================================================== ========== ========== ===========

With the block buffers west, their 128 output registers and parts of the
rows near them stay west of the column. With them south, the whole array
stands in the channel. That floorplan routed at +21.3 ps after the ECO
stage, against +13.4 ps for release 1.0's floorplan on the same netlist,
so it is kept, with the strip at 15 um. The floorplan check holds at least
95% of the array's flip-flops in the channel (``ARRAY_REGION=channel``),
fails release 1.0's placement at 66.7%, and fails a layout with no rows or
cells west of the west column.

Clock tree, hold repair and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built with release 1.0's skew bound of 30 ps and the leaves
above, and the macros' clock pins are hung on the register tree
afterwards. Each gate stands with its registers, because the placer sees
its output net, and the tree builder balances each gated branch against
the rest of the tree.

Hold is repaired as in the 1.6 GHz grade: with a margin of 0 on the
estimates of the clock-tree and routing stages, and with 10 ps on the
extracted routes in the ECO stage, at the fast corner on constraints that
leave ``scan_en`` and ``test_mode`` free. The scan order by clock net comes
before any hold repair, and the repeaters that it leaves without a load
are removed.

Power grid at the block buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each block buffer takes its supply on 18 VDD and 19 VSS lines on M4, 96 nm
wide, that run across its 8.36 um width. The static analysis gives it
9.2 mW (8.2 mW from its model on the workload and the 1 mW that the
limits state), and it draws the current at the macro's middle, 0.73 mA on
each VDD line. Release 1.0's grid reaches a line only where an M9 strap
crosses it, through a stack with three cuts on V4, V6, V7 and V8 and one on
V5, because the kit's generated M5 to M6 via takes a single
cut. Under the channel one strap of each net crosses ``u_rf_right``, 1.9 um
west (VDD) and 1.7 um east (VSS) of its middle. The path from the middle of
a line to the strap then has about 33 ohm:

========================= ======== ==============================
part                      ohm      reason
========================= ======== ==============================
M4 line, 1.9 um           9.6      0.487 ohm a square, 96 nm wide
V4, three cuts            3.9      11.8 ohm a cut
V5, one cut               11.8
V6, V7 and V8             7.6      8.2, 8.2 and 6.3 ohm a cut, three each
========================= ======== ==============================

At 0.73 mA that is 24 mV, 3.4% of 0.7 V, which the sign-off of release 1.3
on 9617024 read (3.43% on VDD, 3.16% on VSS). The window macros are wider
and crossed by many straps, and stay under 0.5%.

The release keeps its floorplan and gives the block buffers a grid of their
own (``flow/lp/pdn.tcl``). An M8 strap, 0.288 um wide, lies over each M4
supply line of its net, and a stack joins the two at the line's middle,
with six cuts on V4, V6 and V7 and one on V5. The stack's M5 and M7 pads
run across their layers' direction, so their length is bounded. Eight cuts
gave an M7 pad of 0.83 um, over the 640 nm limit, and five gave an M5 pad
of 0.480 um, an even multiple of the layer's minimum width, which the rules
forbid. Each strap meets the M9 straps that cross the macro with 18 cuts.
The path from the middle of a line is then the stack (about 17 ohm), 1.9 um
of M8 (2.6 ohm) and the M9 via, about 20 ohm in all, or 2.0% at 0.73 mA.
The new shapes are M8 straps and via stacks, so signals keep M1 to M7 and
the abstract keeps its M9 pins. The stacks block about seven M5 and M7
tracks across the middle of each block buffer.

Spare cells and metal-only changes
----------------------------------

A change after tape-out must be made in the metal masks alone, so the block
carries spare cells from the spare-cell base on (``flow/spares``). The base
is release 1.3's routed layout with spare islands added in its free sites.
No cell of release 1.3 moves, its clock tree and signal wires stay, and only
fill gives way to the spares.

Mix
~~~

Each island holds 24 cells:

============================== ===== ==================================================
cell                           count use
============================== ===== ==================================================
SDFHx1                         1     a register, the design's own scan flip-flop
ICGx1                          1     a clock gate, as synthesis infers them
INVx2, BUFx2                   2, 3  polarity, fan-out and hold delay
NAND2x1, NOR2x1                2, 2  general logic
AND2x2, OR2x2                  1, 1  general logic
AOI21x1, OAI21x1, AOI22x1      1     each, for set and clear terms
AO21x1, AO22x1                 1     each; AO22 with a spare inverter on the select
                                     serves as a two-input multiplexer, which the kit
                                     lacks
XOR2x1, XNOR2x1                1     each, for compares and toggles
TIELOx1                        3     ties every input of the island low
TIEHIx1                        1     left open, for a change that needs a constant 1
============================== ===== ==================================================

The mix covers a small register with its next-state logic. The change of
release 1.4, one register with a set and three clears and two read-data
terms, took 14 spares of two islands.

Places
~~~~~~

The islands are placed so that every row site lies within 25 um of the
middle of an island, measured in a straight line, which keeps each wire of
a later change short at 667 ps. ``scripts/spare_plan.py`` first places
islands among the APB register file, which sits along the south edge east
of the channel and is where register-map changes land, until every
register of ``u_regs`` lies within 15 um of one. It then covers the other
rows from a 4 um grid of points, each next island at the point that brings
the most sites within 23 um. The islands' middles fall up to 2 um from
their points, which the 2 um between 23 and 25 allows for. The plan gives
40 islands, 8 of them among the APB registers, with 960 cells, 1.26% of
the 76,373 cells of release 1.3.

A spare goes only where no M1 or M2 signal wire crosses its footprint or
passes within a site (54 nm) of it. Its pins can then be reached later
without moving a wire of the base, and the base's own tie nets route with
every other wire held.

Tie-offs
~~~~~~~~

Every input of a spare goes to a low tie of its own island, at most 16
pins on one tie and each within 12 um of it, and every output stays open.
The flip-flop's clock, data, scan input and scan enable and the clock gate's
clock, enable and test enable are tied low, so the spares draw only leakage
and the spare flip-flops stand on no scan chain. Sign-off's frozen check
lists the 40 spare flip-flops and 40 clock gates as new cells of the clock
tree (``signoff/seaward_me_lp_spares.except.toml``), which they are not,
since their clock pins are tied.

Mapping a change
~~~~~~~~~~~~~~~~

A change is made in these steps:

#. The RTL change is a patch after the earlier ones, with its bench cases,
   tests and interface tables (``eco/refused.patch`` for release 1.4). Its
   synthesis is the reference of the equivalence checks, and the layout
   takes none of its cells.
#. The change names the functions of the base that it reads, in terms of
   ports and register outputs (``flow/refused/change.py``).
   ``scripts/eco_map.py`` finds the nets of the base's final netlist that
   carry each one, by random simulation of that netlist with patterns that
   favour the register addresses. A function with no net must be built from
   spares too.
#. The new logic is mapped by hand onto the spare mix, as gates in the same
   file, and ``scripts/eco_map.py`` simulates the mapped gates with the
   cells' own functions and compares each new next state with the one that
   the change expects.
#. The layout stage (``flow/refused/eco.tcl``) takes the unused spares
   nearest the register file, reconnects their pins and the base pins that
   the change cuts, and puts a new register into the scan chain of its
   clock after the flip-flop nearest to it.
#. The nets of the change are routed in a scratch session that holds every
   other wire (``flow/spares/route_held.tcl``) and spliced into the DEF.
   A net that loses a pin is routed anew, and one that only gains pins keeps
   its wire.
#. Sign-off's frozen check keeps the base layers, pins and outline, and a
   comparison of the two GDS files lists the layers that changed
   (``scripts/compare_masks.py``). Hold is repaired only with spare
   buffers.

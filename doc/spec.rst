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
seeds, ranking, block best and held result beats, and a search starts only
when the result unit has room for its beat, so the array never stops inside
a search. The order of searches changes no result.

The throughput figure is measured at the ports over the steady part of a long
frame: the cycles between the first and the last result beat of that part,
divided by the number of references searched in it. The cache returns each
row of a window on consecutive cycles, the first 32 cycles after the request
is accepted, and mode decision takes every result beat at once. Under those
conditions the figure is at most 256 x 16 / R.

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
- a search does not start on a macro that is being filled, and it is next to
  be searched only once its window is complete.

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
leaves it synchronously. Two more flip-flops of the domain's clock follow it,
and the domain's logic reset and its handshake gates come from the last, so
that both act on the same clock edge and are timed. Every flip-flop other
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

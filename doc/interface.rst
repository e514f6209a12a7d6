Interface of seaward_me
=======================

seaward_me has four wide interfaces on ``core_clk`` along its west edge, an
APB3 slave on ``apb_clk`` and the clock, reset and test pins along its south
edge. Every wide-interface input is captured in a flip-flop next to its pin,
and every output leaves a flip-flop next to its pin. The only logic between a
pin and its flip-flop is the hold of ``res_ready`` and ``wreq_ready`` on the
valid flip-flop of their own interface, and the reset gate on the three
handshake outputs (see Handshakes).

Ports
-----

All widths are in bits. Direction is seen from seaward_me.

============== ===== ====== ========= ====== ==========================================
port           dir   width  clock     edge   function
============== ===== ====== ========= ====== ==========================================
wdat_valid     in    1      core_clk  west   a window row is on ``wdat_data``
wdat_data      in    256    core_clk  west   window row, 32 pixels
blk_valid      in    1      core_clk  west   block input beat offered
blk_ready      out   1      core_clk  west   block input beat taken when both are 1
blk_data       in    128    core_clk  west   descriptor or pixel row
wreq_valid     out   1      core_clk  west   window request offered
wreq_ready     in    1      core_clk  west   window request taken when both are 1
wreq_addr      out   32     core_clk  west   window request address
res_valid      out   1      core_clk  west   result beat offered
res_ready      in    1      core_clk  west   result beat taken when both are 1
res_data       out   64     core_clk  west   result beat
apb_psel       in    1      apb_clk   south  APB3 select
apb_penable    in    1      apb_clk   south  APB3 enable
apb_pwrite     in    1      apb_clk   south  APB3 write
apb_paddr      in    12     apb_clk   south  byte address, bits 1:0 ignored
apb_pwdata     in    32     apb_clk   south  write data
apb_prdata     out   32     apb_clk   south  read data
apb_pready     out   1      apb_clk   south  transfer ends
apb_pslverr    out   1      apb_clk   south  transfer refused
core_clk       in    1      --        south  engine clock, 1.5 GHz
apb_clk        in    1      --        south  register clock, 200 MHz, asynchronous
core_rst_n     in    1      async     south  engine reset, active low
apb_rst_n      in    1      async     south  register reset, active low
scan_en        in    1      --        south  scan shift enable
test_mode      in    1      --        south  scan test mode
scan_in        in    16     --        south  scan chain inputs
scan_out       out   16     --        south  scan chain outputs
============== ===== ====== ========= ====== ==========================================

The west edge holds 487 signals. North to south they come in the order
``wdat_valid``, ``wdat_data[0]`` to ``wdat_data[255]``, ``blk_valid``,
``blk_ready``, ``blk_data[0]`` to ``blk_data[127]``, ``wreq_valid``,
``wreq_ready``, ``wreq_addr[0]`` to ``wreq_addr[31]``, ``res_valid``,
``res_ready``, ``res_data[0]`` to ``res_data[63]``. This is the bit order of
the reference cache and of mode decision, and ``flow/pin_order.cfg`` follows
it.

Port budgets
------------

The budget is the delay outside seaward_me, counted from the mean clock
arrival at the registers. An input budget is the latest arrival, and an
output budget is the time that the receiver needs before the next edge.

=================================== ========== ==========
ports                               input      output
=================================== ========== ==========
``wdat_*``                          270 ps     --
``blk_*``                           300 ps     300 ps
``wreq_*``                          270 ps     270 ps
``res_*``                           365 ps     365 ps
``apb_p*``                          2.0 ns     2.0 ns
``scan_in``, ``scan_out``, all      40% of the 10 ns shift period
ports in shift mode
=================================== ========== ==========

Every port is driven by a ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF.

Handshakes
----------

A transfer takes place on a rising edge of ``core_clk`` at which valid and
ready are both 1. Valid never waits for ready, and once raised it stays
raised, with its data unchanged, until the transfer.

``blk_ready``, ``wreq_valid`` and ``res_valid`` each come from a flip-flop
through one gate with the domain's reset (see Resets). ``res_ready`` and
``wreq_ready`` go to the valid flip-flop of their interface, which falls
after a transfer. A new result beat or request is then loaded while valid is
0, so the result and request ports carry at most one transfer every two
cycles. That is far above what they need: a block has seven result beats and
seven window requests, and it takes at least 1,792 cycles at 16 array rows.

Window requests and window data
-------------------------------

One request fetches one window of 32 by 32 pixels from one reference picture.

============ ======= =============================================================
bits         field   meaning
============ ======= =============================================================
13:0         x       window's left column, full pel, two's complement
27:14        y       window's top row, full pel, two's complement
30:28        ref     reference index, 0 to 6
31           --      0
============ ======= =============================================================

The window's top-left pixel is the block position plus the window centre minus
8 in each direction, so the window covers every candidate of the -8 to +7
search and the seed position.

The cache returns the 32 rows of each accepted request, row 0 first, in
request order, one row per cycle in which ``wdat_valid`` is 1. It cannot be
stalled. ``wdat_data[8j+7:8j]`` holds the pixel of column j, from 0 (left) to
31 (right). seaward_me issues a request only when a window slot is reserved
for its rows, so every row finds its place.

The throughput target assumes that the first row arrives at most 32 cycles
after the request is accepted, and that the rows follow on consecutive
cycles. A cache with a longer latency, gaps between rows or late
``wreq_ready`` gives the same results at lower throughput.

Block input
-----------

A block is 17 beats: a descriptor, then pixel rows 0 to 15 of the 16 by 16
luma block.

Descriptor beat:

============ ======= =============================================================
bits         field   meaning
============ ======= =============================================================
11:0         pos_x   left column of the block, full pel, 0 to 4095
27:16        pos_y   top row of the block, full pel, 0 to 4095
47:32        pred_x  predicted vector, eighth pel, two's complement
63:48        pred_y  predicted vector, eighth pel, two's complement
64           last    1 on the last block of the frame
127:65       --      ignored
15:12, 31:28 --      ignored
============ ======= =============================================================

A predicted vector outside -16383 to +16383 is clamped to that range on
capture. Pixel row beat: ``blk_data[8j+7:8j]`` is column j, from 0 to 15.

``blk_ready`` is 1 only in a frame, after the frame start and up to the last
beat of the block that carries ``last``, and only when the block buffer has a
free entry for the rest of the block.

Results
-------

Each block gives seven result beats, in block order. Reference 0 comes first,
then the six other references in rank order, whether they were searched or
dropped. ``res_data`` is:

============ ========= ===========================================================
bits         field     meaning
============ ========= ===========================================================
15:0         cost      best cost of the search, or the seed cost when dropped
31:16        mv_x      vector, eighth pel, two's complement
47:32        mv_y      vector, eighth pel, two's complement
50:48        ref       reference index, 0 to 6
51           searched  1 when the reference was searched, 0 when dropped
52           last      1 on the seventh beat of the block
63:53        --        0
============ ========= ===========================================================

For a searched reference the vector is its best position, and for a dropped
one it is its window centre. Both are whole pels, so their three low bits are
0.

Registers
---------

The APB3 slave has no wait states: ``apb_pready`` is 1 whenever the APB
domain is out of reset. Addresses are byte addresses of 32-bit words. An
address that the table does not name reads 0 and ends with ``apb_pslverr``.
Unused bits read 0 and ignore writes.

========== =========== ====== ======= ============================================
address    name        access reset   fields
========== =========== ====== ======= ============================================
0x000      CTRL        W      --      bit 0 START: 1 starts a frame
0x004      STATUS      R/W1C  0       bit 0 BUSY, bit 1 DONE, bit 2 ABORT,
                                      bit 3 CORE_RESET
0x008      LAMBDA      R/W    0       bits 7:0 lambda
0x00C      MARGIN      R/W    0       bits 15:0 drop margin
0x010      DIST0       R/W    0       bits 7:0 order-hint distance of reference 0
0x014      DIST1       R/W    0       the same for reference 1
...        ...
0x028      DIST6       R/W    0       the same for reference 6
0x02C      PARAMS      R      R       bits 4:0 ARRAY_ROWS, the number of array rows
0x100      COST[0]     R/W    0       bits 7:0 vector cost of a difference of 0
...        ...
0x1FC      COST[63]    R/W    0       bits 7:0 vector cost of a difference of 63
========== =========== ====== ======= ============================================

Distances are two's complement, -128 to +127. CTRL reads 0. PARAMS reads the
build's ``ARRAY_ROWS`` (16 or 8), and a write to it is ignored without an error.

STATUS bits:

- BUSY is 1 from an accepted START until the frame's DONE, or until ABORT.
  It also reads 1 while the engine reports a running frame, which covers an
  APB reset during a frame.
- DONE is set when the last result beat of the frame has been taken.
- ABORT is set when the engine has been reset, whatever it was doing.
- CORE_RESET is 1 while the APB domain sees the engine in reset.
- Writing 1 to DONE or ABORT clears it. An accepted START clears both.

Where requests meet
-------------------

================================================ ===============================================
case                                             outcome
================================================ ===============================================
START while BUSY reads 1                         refused with ``apb_pslverr``; nothing changes
START while CORE_RESET reads 1                   refused with ``apb_pslverr``; nothing changes
START with bits other than bit 0                 the other bits are ignored
configuration write during a frame               taken by the register; the engine keeps the
                                                 values captured at the frame's start until
                                                 the next START
configuration write and START in turn            the START captures every write that ended
                                                 before it
write to STATUS with DONE and a new DONE event   the event wins: DONE reads 1
in one cycle
engine reset (``core_rst_n``) during a frame     the frame ends; no beat is taken on any port
                                                 from the cycle the engine's reset acts; the
                                                 APB side clears BUSY and sets ABORT and
                                                 CORE_RESET
APB reset (``apb_rst_n``) during a frame         the frame goes on with its captured values;
                                                 registers return to reset; BUSY reads 1 until
                                                 the frame ends; DONE of that frame may be lost
APB reset during an APB transfer                 ``apb_pready`` falls; the transfer does not end
engine reset during a block or result transfer   the transfer does not take place; ``blk_ready``,
                                                 ``wreq_valid`` and ``res_valid`` are 0
rows of a request issued before an engine reset  never arrive after it: the window read port is
                                                 reset with the engine
fill of a window slot and a search on its macro  cannot meet: a fill is issued only to a slot
                                                 whose partner slot is neither searched nor next
                                                 to be searched, and a search does not start on
                                                 a macro that is being filled
two blocks' searches in flight                   each block keeps its own seeds, ranking, block
                                                 best and result beats; the order of the
                                                 searches is free, the results are not
================================================ ===============================================

Resets
------

Each reset input is active low and may assert at any time. It is taken into
its own domain through a synchronizer, and the logic and the handshake
outputs of that domain enter reset together at the second rising edge of the
domain's clock after the pin falls. From that edge on ``blk_ready``,
``wreq_valid`` and ``res_valid`` (or ``apb_pready``) are 0, so no transfer
takes place at the third edge or later. The domain leaves reset at the fourth
rising edge after the pin rises, or the fifth when the synchronizer's first
stage resolves late. The domain's clock must run while its reset is low. A
reset pulse may be as short as one cycle of its own clock: the other domain
still sees it.

A reset of one domain does not create or lose an event in the other domain.
The details are in the specification's section on resets.

In ``test_mode`` both resets go straight from their pins, so that scan
capture controls them.

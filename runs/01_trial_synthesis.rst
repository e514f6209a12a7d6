Trial synthesis
===============

The first synthesis of the full RTL at 16 array rows (commit 8ce4a62), at
SS with LVT and SLVT cells, registers kept by name.

========================= ==========
figure                    value
========================= ==========
cells                     65,343
registers                 18,400
SLVT cells                4,977 (7.6%)
cell area                 10,355.5 um2
macro area (Liberty)      12,597.9 um2
time                      55 s
========================= ==========

Synthesis's own estimate of the layout met 667 ps with no time to spare.

Sizing
------

The plan expected about 52,000 cells at 16 rows. We got 65,343, mostly in
registers: 9,400 in the array (window, block, difference and adder-tree
stages of 16 rows), 2,048 in the seed unit's copy of the block and 1,232 in
the held result beats. The first placement then held 75,347 instances,
4,273 of them taps, before the clock tree and timing repair, which add
several thousand more. That is within reach of the 80,000 placed instances
that the statement of work plans, so we keep ``ARRAY_ROWS`` at 16. At 8 rows
the array would lose about a third of its cells and the block would end near
55,000 instances, further from the plan. Nothing was added to reach a size.

Floorplan trials of the 1.6 GHz grade
=====================================

These runs judged the floorplan of the 1.6 GHz grade at placement, before
its full layout was built. Each trial ran the grade's floorplan and
placement stages (``flow/1600/floorplan.tcl`` and ``place.tcl``) with a
settings file of its own read last (``GRADE_TRIAL``) and a layout folder of
its own, on commit 4255870's flow. The figures are the worst setup slack
and the total negative slack at SS with ideal clocks, from the stage's own
report. The netlist is the patched RTL of release 1.1 synthesized at
625 ps (67,624 cells), except where the table says 590 ps.

Trials
------

=================================================================== ========== ==========
trial                                                               WNS (ps)   TNS (ns)
=================================================================== ========== ==========
v0: release 1.0 floorplan, channel 55.04 um, no fence               +8.5       0
v4: channel 67.2 um, no fence                                       -141.4     -2.65
v1: channel 67.2 um, fence over the channel, first membership       -384.3     -24.70
v1: the same, macro pins and new buffers count as members           -181.2     -2.24
v3: channel 61 um, fence over the channel                           -174.6     -19.61
v7: rows whole, rows 5 to 10 in a west fence, the rest in the       -144.6     -4.94
channel (channel 55.04 um)
v8: one fence of two boxes, channel from y = 70 um and the west     -30.8      -0.42
strip north of the block buffers
v9: v8 with only the rows, row buses and window read side fenced    -170.3     -1.19
v10: v9 with the channel box from y = 80 um                         -55.0      -0.17
=================================================================== ========== ==========

With the netlist synthesized at 590 ps, the trials were run on through the
clock-tree stage of release 1.0 (setup at SS and hold at FF after the
stage's repairs):

=================================================================== ========== ==========
trial                                                               setup (ps) hold (ps)
=================================================================== ========== ==========
release 1.0 floorplan, no fence                                     +5.5       +9.4
f8: one fence of two boxes, as v8                                   -142.6     -189.7
f9: the same, rows only, channel box from y = 60 um                 -5.2       -104.2
f10: the same, rows only, channel box from y = 80 um                -55.5      -140.7
=================================================================== ========== ==========

Causes
------

- **A wider channel narrows the west strip.** At 67.2 um the west column
  moves 12 um west, and the strip beside the block buffers falls from
  28.65 um to 16.45 um. The seed unit, the result unit and the registers of
  the wide interfaces were stretched along it: the worst path ran from
  ``u_seed.acc_q`` at x = 25 um, y = 117 um to ``u_seed.rank_cost`` below
  the channel, and the cost unit's ``cost_q`` stood at the north-west corner
  while its loop registers stood at the south edge.
- **The placer keeps other cells out of a region.** With the fence over the
  whole channel, the top level had 66.8% of its free rows to fill and the
  array's region 62.5%, so every cell that joins the array to the rest
  (array control, seed unit, scheduler) stood at the region's edge or far
  off. In the first run, buffers that timing-driven placement put inside
  the region were legalized to the row under it: eight of the worst
  path's cells stood at y = 37.5 um.
- **The rows form a chain.** In v7 the worst path ran from row 11's
  ``win_q[40]`` through an inverter that also drives row 10's hand-over, so
  the inverter belonged to neither fence and stood at x = 30 um, outside
  both::

     _085290_ group=-
        -> _109539_ B3 array_west
        -> _109091_ B3 array_channel
        -> _085742_ B array_channel

- **Fences break the tree's balance.** After the clock-tree stage the
  fenced trials missed hold by 104 to 190 ps, because clock buffers that
  join no group were legalized out of the regions.

Decision
--------

The grade keeps release 1.0's floorplan and gives the placer no fence. The
fence code stays in ``flow/1600/fence.tcl`` for trials, with no fence set.
Synthesis at 590 ps in place of 625 ps took the clock-tree stage from
-63.8 ps to +5.5 ps on the same floorplan (the specification, The 1.6 GHz
grade, Synthesis target).

Not checked
-----------

- The trials ran placement only, except the four runs after the tree. No
  trial was routed.
- Each trial is one draw of the placer. We did not repeat any with another
  seed.
- The floorplan check was not run on the trials' layouts.

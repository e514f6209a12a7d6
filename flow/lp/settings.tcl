# THE LOW-POWER RELEASE
# Release 1.0's settings, then what the low-power release changes. Its
# stages read this file, and the stages of releases 1.0 to 1.2 do not see it.
source [file join [file dirname [file normalize [info script]]] .. settings.tcl]
set lp_dir [file dirname [file normalize [info script]]]
set layout_dir [setting LAYOUT_DIR build/lp/layout]
set netlist [setting NETLIST build/lp/synth/seaward_me.v]
set sdc_file [setting SDC constraints/core.sdc]
set constraints_dir [file normalize [file join $flow_dir .. constraints]]

# FLOORPLAN
# The same die, pins and south pin shapes as release 1.1 (from its committed
# abstract), and new macro places: the west column moves west and the block
# buffers stand under the channel's west end, so that the channel between
# the columns holds the whole array beside the window macros' read pins.
# The strip west of the column keeps rows for the registers and buffers of
# the west pins. The tap insertion dropped a strip of 14.04 um, just over the
# shortest row, so it is 15 um.
set drop_in_lef [file normalize [file join $flow_dir .. views seaward_me_1.1.lef]]
set west_strip_width 15.0            ;# um between the core's west edge and the first macro's keep-out
set block_place south                ;# block buffers: west (against the west column) or south (under the channel)
set block_south_offset 0.0           ;# um east of the channel's west keep-out, for block_place south

# POWER GRID
# The block buffers get a grid of their own (flow/lp/pdn.tcl): an M8 strap
# over each M4 supply line, joined to it by a stack at the line's middle.
# The stack's M5 and M7 pads run across their layers' direction, so their
# length is bounded: at 8 cuts the M7 pad broke the 640 nm width limit, and
# at 5 the M5 pad (0.480 um) was an even multiple of the layer's minimum
# width, which the rules forbid.
set block_strap_width 0.288          ;# um, M8 strap over each block-buffer supply line
set block_stack_columns 6            ;# cuts along the line in the middle stack

# PLACEMENT
# As in the 1.6 GHz grade: placement and clock-tree repair buffer every wire
# longer than this, so that no single buffer drives the window macros'
# write data over both columns.
set max_wire_length 60               ;# um

# CLOCK TREE AND HOLD
# Leaves of at most 32 sinks within 40 um, from the register clusters.
# Within 30 um the leaves of the final layout held 16 to 27 sinks where the
# registers stand apart, and the tree took 1,805 buffers for 11.1 mW; within
# 40 um most leaves fill to 32 (run record "Supply grid at the block
# buffers").
set cts_options {-sink_clustering_size 32 -sink_clustering_max_diameter 40}
# Hold is repaired on extracted routes, in the ECO stage. The clock tree
# and routing stages repair only hold misses beyond the estimate.
set estimate_hold_margin 0           ;# ps, on the placement and global-route estimates
set eco_hold_margin [setting ECO_HOLD_MARGIN 10]   ;# ps, on extracted routes, as release 1.0's repair margin
# Scan order: the next clock net's early arrival at FF may exceed the last
# one's by this much, and the chain may go this much further than the
# nearest flop to find such a net (flow/lp/scan_reorder.tcl).
set scan_skew_tolerance 0.0          ;# ps
set scan_detour 10.0                 ;# um

# TRIALS
# A trial run that judges a change at placement or after the tree names a
# file of settings that is read last, and a layout folder of its own.
if {[info exists ::env(LP_TRIAL)] && $::env(LP_TRIAL) ne ""} {
  source $::env(LP_TRIAL)
}

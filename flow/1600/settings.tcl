# THE 1.6 GHZ GRADE
# Release 1.0's settings, then what the grade changes. The grade's stages
# read this file, and release 1.0's stages and database do not see it.
source [file join [file dirname [file normalize [info script]]] .. settings.tcl]
set grade_dir [file dirname [file normalize [info script]]]
set layout_dir [setting LAYOUT_DIR build/1600/layout]
set netlist [setting NETLIST build/1600/synth/seaward_me.v]
set sdc_file [setting SDC constraints/1600/core.sdc]
set constraints_dir [file normalize [file join $flow_dir .. constraints 1600]]
set core_period 625                  ;# ps, core_clk in func

# FLOORPLAN
# The same die, pins, macros and channel as release 1.0. The south pins
# come from the committed abstract of release 1.1, so that the grade drops
# into its place.
set drop_in_lef [file normalize [file join $flow_dir .. views seaward_me_1.1.lef]]
# PLACEMENT
# The write data of the window macros leave one register for eight macro
# pins over both columns. Without a length bound one buffer drove such a
# net, with 398 ps of wire delay at SS, which the routed repair could not
# take back. Placement and clock-tree repair buffer every wire longer than
# this, and routed nets keep what they have.
set max_wire_length 60               ;# um

# FENCES
# fence.tcl and the floorplan can hold the array in a fence region: each
# entry of fences names a region, the module prefixes whose registers it
# holds, and its boxes, "channel" (the rows between the columns' keep-outs
# from fence_channel_bottom up) or "west" (the rows west of the west column
# north of the block buffers, less fence_west_margin along the pins). The
# grade uses none: in every placement trial of the grade a fence cost more
# than it gained (run record "Floorplan trials of the 1.6 GHz grade"),
# because the placer keeps every other cell out of a region, and the logic
# that joins the array to the rest of the block then stands outside it.
set fences {}
set fence_boxes {}
set fence_channel_bottom 70.0        ;# um
set fence_west_margin 4.0            ;# um of rows along the west pins, for their registers

# CLOCK TREE
# Hold is repaired on extracted routes, in the ECO stage, so that buffers
# which only an estimate needs do not stay on long paths. The clock tree
# and routing stages repair only hold misses beyond this estimate error.
set estimate_hold_margin 0           ;# ps, on the placement and global-route estimates
set eco_hold_margin [setting ECO_HOLD_MARGIN 10]   ;# ps, on extracted routes, as release 1.0's repair margin

# TRIALS
# A trial run that judges a change at placement names a file of settings
# that is read last, and a layout folder of its own.
if {[info exists ::env(GRADE_TRIAL)] && $::env(GRADE_TRIAL) ne ""} {
  source $::env(GRADE_TRIAL)
}

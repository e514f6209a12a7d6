# OPTIONS
# Words of the form key=value. Only include= may be given more than once.
array set option {
    top     seaward_me
    rtl     build/synth/rtl.f
    sdc     constraints/core.sdc
    out     build/synth
    netlist {}
    threads 4
    effort  high
    gating  0
    gating_min_bits 4
}
set include_dirs {}
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: expected key=value, got '$word'"
    }
    if {$key eq "include"} {
        lappend include_dirs $value
    } elseif {[info exists option($key)]} {
        set option($key) $value
    } else {
        error "synth.tcl: unknown option '$key'"
    }
}
set out $option(out)
file mkdir $out
if {$option(netlist) eq ""} {
    set option(netlist) $out/$option(top).v
}
set_thread_count $option(threads)

# LIBRARIES
if {[info exists env(FLOW_HOME)]} {
    set platform $env(FLOW_HOME)/platforms/asap7
} else {
    set platform /opt/orfs/flow/platforms/asap7
}
set liberty {}
foreach vt {LVT SLVT} {
    foreach name [list SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz \
                      SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz \
                      OA_${vt}_SS_nldm_211120.lib.gz] {
        lappend liberty $platform/lib/NLDM/asap7sc7p5t_$name
    }
}
# The macros' views are in ns and the first library sets the units, so they come last.
lappend liberty $platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $liberty

set handle [open $out/liberty.txt w]
puts $handle [join $liberty \n]
close $handle

# The platform's bars, and the two flip-flops that have no scan twin. ICG
# instances that the RTL places stay all the same (OUT-012).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# WIRES
read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
              $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
              $platform/lef/fakeram7_64x256.lef \
              $platform/lef/fakeregfile_64x64.lef]
flow_source $platform/setRC.tcl

# SOURCES
set handle [open $option(rtl)]
set files {}
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend files $line
    }
}
close $handle
set include_words {}
foreach dir $include_dirs {
    lappend include_words -include $dir
}
read_rtl -top $option(top) {*}$include_words $files

# REGISTERS
# Registers keep their names, polarity and number, so that the equivalence
# check and sign-off's rtl check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $option(sdc)

# Port budgets count from the mean clock arrival at the registers. A latency
# of 0 makes synthesis count them so too, instead of from the clock pins,
# where each output would lose the depth of the tree.
set_clock_latency 0 [all_clocks]

# Synthesis keeps no margin of its own. A late derate 5% above the layout's
# leaves room for what placement and routing lose.
set_timing_derate -late 1.10 -cell_delay -net_delay

# A kit cell that the RTL places is kept as it stands: a clock gate even when
# its enable is constant, and the test-mode selects of the reset synchronizers,
# which sign-off's crossing search must see held by case analysis.
set placed [get_cells -quiet -filter {ref_name =~ *_ASAP7_75t_*}]
if {[llength $placed]} {
    set_dont_touch $placed
}

# CLOCK GATING
# gating=1 turns register enables into clock gates on the kit's ICG, for
# sets of at least gating_min_bits registers that share an enable. The
# gate's test enable is tied low here; layout joins it to scan_en.
if {$option(gating)} {
    unset_dont_use ICGx1_ASAP7_75t_L
    set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits $option(gating_min_bits)
}

# SYNTHESIS
synthesize -effort $option(effort) -stages $out/stages

# RESULTS
write_netlist $option(netlist)
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt

# VT MIX
set cells 0
set slvt 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    set area [get_property $cell area]
    if {[string match *_ASAP7_75t_* $name]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL $name]} {
            incr slvt
        }
    } else {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    }
}
set registers 0
foreach cell [all_registers] {
    if {![get_property $cell is_macro]} {
        incr registers
    }
}
set handle [open $out/summary.txt w]
puts $handle "cells $cells"
puts $handle "registers $registers"
puts $handle "macros $macros"
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "macro_area_um2 %.1f" $macro_area]
puts $handle "slvt_cells $slvt"
puts $handle [format "slvt_share %.3f" [expr {$cells ? double($slvt) / $cells : 0.0}]]
close $handle

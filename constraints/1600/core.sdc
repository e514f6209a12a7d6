source /opt/signoff/sdc.tcl

# THE 1.6 GHZ GRADE
# The constraints of release 1.0 with core_clk at 625 ps in func. The
# reset and crossing bounds are one functional core_clk period in both
# modes, as in release 1.0. Port budgets stay in ps, as the specification
# gives them. Only synthesis sets core_clk_period first, to a tighter
# target (synth.sdc).
if {![info exists core_clk_period]} {
    set core_clk_period 625
}

# MODE
# shift.sdc sets shift_period before it sources this file.
if {[info exists shift_period]} {
    set core_period $shift_period
    set apb_period $shift_period
} else {
    set core_period $core_clk_period
    set apb_period 5000
}

# CORE_CLK
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# APB_CLK
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 150 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAM macros have a typical view only, so they take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

# DRIVE AND LOAD
# The timing views set skip_driving_cell, because write_timing_model would add the driver's delay to every arc.
if {![info exists skip_driving_cell]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# In shift every port has 40% of its clock's period, in and out.
set core_test_budget [expr {0.4 * $core_period}]
set apb_test_budget [expr {0.4 * $apb_period}]
if {[info exists shift_period]} {
    array set port_budget [list wdat $core_test_budget blk $core_test_budget wreq $core_test_budget \
                               res $core_test_budget apb $apb_test_budget]
} else {
    array set port_budget {wdat 270 blk 300 wreq 270 res 365 apb 2000}
}
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# WINDOW READ DATA
set inputs [get_ports {wdat_valid wdat_data*}]
set_input_delay {*}$core_outside -max $port_budget(wdat) $inputs
set_input_delay {*}$core_outside -min 0 $inputs

# BLOCK INPUT
set inputs [get_ports {blk_valid blk_data*}]
set_input_delay {*}$core_outside -max $port_budget(blk) $inputs
set_input_delay {*}$core_outside -min 0 $inputs
set outputs [get_ports blk_ready]
set_output_delay {*}$core_outside -max $port_budget(blk) $outputs
set_output_delay {*}$core_outside -min 0 $outputs

# WINDOW REQUESTS
set inputs [get_ports wreq_ready]
set_input_delay {*}$core_outside -max $port_budget(wreq) $inputs
set_input_delay {*}$core_outside -min 0 $inputs
set outputs [get_ports {wreq_valid wreq_addr*}]
set_output_delay {*}$core_outside -max $port_budget(wreq) $outputs
set_output_delay {*}$core_outside -min 0 $outputs

# RESULTS
set inputs [get_ports res_ready]
set_input_delay {*}$core_outside -max $port_budget(res) $inputs
set_input_delay {*}$core_outside -min 0 $inputs
set outputs [get_ports {res_valid res_data*}]
set_output_delay {*}$core_outside -max $port_budget(res) $outputs
set_output_delay {*}$core_outside -min 0 $outputs

# APB
set inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -max $port_budget(apb) $inputs
set_input_delay {*}$apb_outside -min 0 $inputs
set outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max $port_budget(apb) $outputs
set_output_delay {*}$apb_outside -min 0 $outputs

# SCAN CHAINS
# Chains 0 to 14 run on core_clk and chain 15 on apb_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set inputs [get_ports $core_scan_in]
set_input_delay {*}$core_outside -max $core_test_budget $inputs
set_input_delay {*}$core_outside -min 0 $inputs
set outputs [get_ports $core_scan_out]
set_output_delay {*}$core_outside -max $core_test_budget $outputs
set_output_delay {*}$core_outside -min 0 $outputs
set inputs [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -max $apb_test_budget $inputs
set_input_delay {*}$apb_outside -min 0 $inputs
set outputs [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -max $apb_test_budget $outputs
set_output_delay {*}$apb_outside -min 0 $outputs

# TEST CONTROLS
# Both modes hold scan_en and test_mode constant, and the flow leaves them
# free and untimed. Shift still gives them the 40% that every port has.
if {[info exists shift_period]} {
    set inputs [get_ports {scan_en test_mode}]
    set_input_delay {*}$core_outside -max $core_test_budget $inputs
    set_input_delay {*}$core_outside -min 0 $inputs
}

# RESETS
# In shift the resets keep the budget of every port, and shift.sdc holds
# them inactive. Otherwise they are asynchronous, with no input delay.
if {[info exists shift_period]} {
    set inputs [get_ports core_rst_n]
    set_input_delay {*}$core_outside -max $core_test_budget $inputs
    set_input_delay {*}$core_outside -min 0 $inputs
    set inputs [get_ports apb_rst_n]
    set_input_delay {*}$apb_outside -max $apb_test_budget $inputs
    set_input_delay {*}$apb_outside -min 0 $inputs
} else {
    set async_pins [all_registers -async_pins]
    # The reset pins only clear the synchronizers, which resynchronize the release, so a bound replaces the recovery check.
    set_max_delay $core_clk_period -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}] -to $async_pins
    # For the same reason the synchronizers need no removal check.
    set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}] -to $async_pins
}

# CROSSINGS
# Data pins of the registers on clock "to" that registers on clock "from" reach
proc crossing_ends {from to} {
    set reached [dict create]
    foreach pin [get_fanout -from [all_registers -clock $from -output_pins] -endpoints_only] {
        dict set reached [get_full_name $pin] 1
    }
    set ends {}
    foreach pin [all_registers -clock $to -data_pins] {
        if {[dict exists $reached [get_full_name $pin]]} {
            lappend ends $pin
        }
    }
    return $ends
}

set into_core [crossing_ends apb_clk core_clk]
set into_apb [crossing_ends core_clk apb_clk]
# Paths into core_clk are asynchronous, so one core_clk period bounds them in place of a setup check.
set_max_delay $core_clk_period -ignore_clock_latency -from [get_clocks apb_clk] -to $into_core
# Hold does not apply across the asynchronous boundary, where synchronizers and held words take the data.
set_false_path -hold -from [get_clocks apb_clk] -to $into_core
# Paths into apb_clk are asynchronous too and take the same bound.
set_max_delay $core_clk_period -ignore_clock_latency -from [get_clocks core_clk] -to $into_apb
# Hold does not apply across the boundary here either, where only synchronizers take the data.
set_false_path -hold -from [get_clocks core_clk] -to $into_apb

# RUNNING BEST
# The running best is a one-cycle loop that cannot be pipelined, so its slack is reported apart.
group_path -name running_best -to [get_cells {*u_cost.best_cost_q* *u_cost.best_pos_q*}]

kind = "block"
kit = "asap7"
cells = 160000  # ceiling at twice the planned 80,000 instances

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# MACRO POWER FOR IR ANALYSIS
[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeregfile_64x64 = 1.0

# CLOCKS IN FUNCTIONAL MODE
# The low-power release: release 1.1's function at the same 1.5 GHz, in the
# same outline and pins.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# CLOCKS IN SCAN SHIFT
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["apb_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# TEST PORTS
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# FUNCTIONAL PORTS
[[timing.port]]
name = ["wreq_*"]
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = ["wdat_*"]
modes = ["func"]
input_ns = [0.0, 0.270]

[[timing.port]]
name = ["blk_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# FUNCTIONAL PORTS DURING SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# DRIVE AND LOAD
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT
[[goal]]
figure = "cycles_per_ref_at_16_rows"
value = "bench_cycles_per_ref * bench_array_rows / 16"
max = 256

# OUTLINE OF RELEASE 1.0
# Die 167.886 x 235.170 um, so that the release drops into the same place
[[goal]]
figure = "die_area_um2"
max = 39482

# STANDARD-CELL POWER ON THE WORKLOAD AT TT
# Release 1.1 draws 67.6 mW outside the macros (143.4 mW in all); the goal
# is 10% below that. The macros' share rests on their models and is left out.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 60.8

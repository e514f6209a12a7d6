include = ["signoff/seaward_me.limits.toml", "signoff/seaward_me-searched.except.toml"]
name = "seaward_me-searched"
design = "build/eco/design.json"
patience = 3

# The ECO's netlist and layout: the patched RTL synthesized with the
# unchanged script, and the frozen final database with its cone laid in.
[files]
synth = "build/eco/synth/seaward_me.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# FROZEN LAYOUT
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO's own cells, listed in the included file: its new flip-flops and clock gate join the clock tree as new sinks, and the gates of the old read path of apb_prdata and apb_pslverr, which the new cone replaces, drive nothing and are removed"

# ECO TARGETS
# Derived from the synthesized cone in the ECO notes.
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3000

# HAND-OFF VIEWS OF RELEASE 1.1
[[rebuilt]]
committed = "views/seaward_me_1.1.lef"
built = "build/eco/views/seaward_me.lef"

[[rebuilt]]
committed = "views/seaward_me_1.1_slow.lib"
built = "build/eco/views/seaward_me_slow.lib"

[[rebuilt]]
committed = "views/seaward_me_1.1_fast.lib"
built = "build/eco/views/seaward_me_fast.lib"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped to scan flip-flops after the floorplan and stitched after the first global placement"

# EQUIVALENCE
# Synthesis joined registers of the projection unit that are equal from
# reset. The RTL check of this configuration leaves 42 res_data points
# undecided in its first reading, and its second reading pairs these
# projection registers differently, so they are listed. The equivalence
# checker proves the ECO's synthesized netlist equal to the patched RTL.
[[retimed]]
registers = ["u_projection.folded_x5_q", "u_projection.folded_y5_q", "u_projection.sum0_x4_q", "u_projection.sum0_y4_q", "u_projection.sum1_x4_q", "u_projection.sum1_y4_q", "u_projection.word_x2_q", "u_projection.word_x3_q", "u_projection.gen_x4_q", "u_projection.prop_x4_q"]
reason = "synthesis joins projection registers that are equal from reset, and the check's second reading pairs them differently; the equivalence checker proves the synthesized ECO netlist equal to the patched RTL"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB addresses are word addresses, and no writable register has fields above bit 15: SEARCHED, which reaches bit 19, is read-only"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously into its own two-flop synchronizer and is released synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.start_toggle", "u_config.done_toggle", "u_regs.apb_reset_level", "u_config.core_reset_level", "u_regs.core_reset_ack", "u_config.apb_reset_ack", "u_config.core_busy"]
reason = "the frame start and done toggles and the reset and busy levels each pass two flip-flops of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_lambda", "u_regs.cfg_margin", "u_regs.cfg_dist", "u_regs.cfg_table"]
reason = "the configuration holds still from its write until the synchronized start pulse captures it"

[[crossing]]
scheme = "qualified"
from = ["u_config.searched_count"]
reason = "the count moves only inside a frame, while the engine's busy level is 1, and settles two core cycles before that level falls; the read multiplexer passes it only while the synchronized busy level and its three-cycle hold read 0"

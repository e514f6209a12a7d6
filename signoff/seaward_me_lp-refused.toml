include = "signoff/seaward_me_lp.limits.toml"
name = "seaward_me_lp-refused"
design = "build/lp_refused/design.json"
patience = 3

# Release 1.4: STATUS.REFUSED and PARAMS.REVISION on the spare-cell base, in
# metal alone. The reference netlist is the patched RTL synthesized with
# release 1.3's options; the layout takes none of its cells.
[files]
synth = "build/lp_refused/synth/seaward_me.v"
def = "build/lp_refused/layout/final.def"
gds = "build/lp_refused/layout/final.gds"

# BASE LAYERS FROZEN
[frozen]
start = "build/lp_spares/layout/final.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change: spares and tie cells of the base are reconnected, and every cell, fill included, stays as it is"

# METAL-ONLY TARGETS
# No cell is added, removed, resized or moved. The nets that the change
# reroutes are its 14 new nets, the 16 nets of the base that gain a load
# (13 functions, the clock leaf, the scan enable and the chain net), the two
# data nets cut from apb_prdata[4] and [8], and the six tie nets of the two
# islands that give spares: 38, and 8 more for up to four hold buffers.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 46

# HAND-OFF VIEWS OF RELEASE 1.4
[[rebuilt]]
committed = "views/seaward_me_1.1.lef"
built = "build/lp_refused/views/seaward_me.lef"

[[rebuilt]]
committed = "views/seaward_me_lp-refused_slow.lib"
built = "build/lp_refused/views/seaward_me_slow.lib"

[[rebuilt]]
committed = "views/seaward_me_lp-refused_fast.lib"
built = "build/lp_refused/views/seaward_me_fast.lib"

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
reason = "flip-flops are swapped to scan flip-flops after the floorplan, stitched after the first global placement and ordered by clock net after the clock tree"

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

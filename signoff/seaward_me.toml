include = "signoff/seaward_me.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/seaward_me.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# HAND-OFF VIEWS
# make views writes them to build/views, and make update-views copies them here.
[[rebuilt]]
committed = "views/seaward_me.lef"
built = "build/views/seaward_me.lef"

[[rebuilt]]
committed = "views/seaward_me_slow.lib"
built = "build/views/seaward_me_slow.lib"

[[rebuilt]]
committed = "views/seaward_me_fast.lib"
built = "build/views/seaward_me_fast.lib"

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB addresses are word addresses, and no register has fields above bit 15"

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

include = ["signoff/seaward_me_lp.limits.toml", "signoff/seaward_me_lp_spares.except.toml"]
name = "seaward_me_lp_spares"
design = "build/lp/design.json"
patience = 3

# The low-power release's routed layout with spare-cell islands in its free
# sites, tied off and routed in metal alone, as the base for later changes.
[files]
synth = "build/lp/synth/seaward_me.v"
def = "build/lp_spares/layout/final.def"
gds = "build/lp_spares/layout/final.gds"

# RELEASE 1.3 KEPT
[frozen]
start = "build/lp/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "spare cells for metal-only changes: inputs tied, outputs open; they stand in free sites of release 1.3's routed layout, and the fill cells listed in the included file gave way to them"

# HAND-OFF VIEW
# The spare-cell list for later changes.
[[rebuilt]]
committed = "views/seaward_me_lp_spares_cells.txt"
built = "build/lp_spares/layout/spare_cells.txt"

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

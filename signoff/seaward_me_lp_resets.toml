include = "signoff/seaward_me_lp.limits.toml"
name = "seaward_me_lp_resets"
design = "build/lp_resets/design.json"
patience = 3

# Release 1.6: release 1.5's function with overlapping resets mended,
# synthesized with clock gating and laid out anew by release 1.3's flow, with
# spare-cell islands added to the routed layout.
[files]
synth = "build/lp_resets/synth/seaward_me.v"
def = "build/lp_resets_spares/layout/final.def"
gds = "build/lp_resets_spares/layout/final.gds"

# DROP-IN FOR RELEASE 1.1
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 replaces release 1.5 in the same place on the chip, so its die, ports, pin shapes and pin order are those of release 1.0 to 1.5; the cells, macros' places, clock tree and wires are laid out anew"

# HAND-OFF VIEWS
# The abstract must equal release 1.1's, the timing models are the release's
# own, and the spare-cell list serves later metal-only changes.
[[rebuilt]]
committed = "views/seaward_me_1.1.lef"
built = "build/lp_resets_spares/views/seaward_me.lef"

[[rebuilt]]
committed = "views/seaward_me_lp_resets_slow.lib"
built = "build/lp_resets_spares/views/seaward_me_slow.lib"

[[rebuilt]]
committed = "views/seaward_me_lp_resets_fast.lib"
built = "build/lp_resets_spares/views/seaward_me_fast.lib"

[[rebuilt]]
committed = "views/seaward_me_lp_resets_spare_cells.txt"
built = "build/lp_resets_spares/layout/spare_cells.txt"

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
reason = "flip-flops are swapped to scan flip-flops after the floorplan, stitched after the first global placement and ordered by clock net after the clock tree; the spare flip-flops are on no chain"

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
from = ["u_regs.start_toggle", "u_config.done_toggle", "u_regs.start_clear", "u_config.done_clear", "u_apb_reset.retime_q", "u_config.core_reset_level", "u_regs.core_reset_ack", "u_regs.done_clear_ack", "u_config.core_busy"]
reason = "the frame start and done toggles, their clear levels, the end of the APB reset, the engine's reset level, the two answers and the engine's busy level each pass two flip-flops of the receiving clock; a toggle is cleared only while both resets act, after its sender has raised the clear level, and the receiver ignores the toggle while it sees that level (the done side for three cycles more), since the level passes two flip-flops fewer than the toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_lambda", "u_regs.cfg_margin", "u_regs.cfg_dist", "u_regs.cfg_table"]
reason = "the configuration holds still from its write until the synchronized start pulse captures it, at most seven core cycles after START, which needs core_clk at least seven times as fast as apb_clk (7.5 at 667 ps and 5 ns)"

[[crossing]]
scheme = "qualified"
from = ["u_config.searched_count"]
reason = "the count moves in a frame, while BUSY reads 1 on the APB side, and settles two core cycles before the engine's busy level falls; an engine reset clears it only after the APB side has answered the engine's reset level, so while CORE_RESET reads 1; the read multiplexer passes it only while BUSY and CORE_RESET both read 0"

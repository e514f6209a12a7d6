set shift_period 10000

# Shift selects the scan input of every flip-flop.
set_case_analysis 1 [get_ports scan_en]
# During scan the resets come straight from their pins.
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets inactive while it shifts; the synchronizers
# that they clear are bypassed in test mode and stand in no chain.
set_case_analysis 1 [get_ports {core_rst_n apb_rst_n}]

source [file join [file dirname [info script]] core.sdc]

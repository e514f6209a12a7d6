set shift_period 10000

# Shift selects the scan input of every flip-flop.
set_case_analysis 1 [get_ports scan_en]
# During scan the resets come straight from their pins.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] core.sdc]

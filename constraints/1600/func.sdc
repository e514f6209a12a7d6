# Scan is idle in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Resets come from the synchronizers in functional operation.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] core.sdc]

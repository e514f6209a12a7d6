# RELEASE 1.4
# The spare-cell base's settings, then the metal-only change that maps
# STATUS.REFUSED and PARAMS.REVISION onto its spares. No cell of the base
# moves, and only the nets of the change are routed.
source [file join [file dirname [file normalize [info script]]] .. spares settings.tcl]
set layout_dir [setting LAYOUT_DIR build/lp_refused/layout]
set eco_start [setting ECO_START build/lp_spares/layout/final.odb]
set eco_scan_report [setting ECO_SCAN_REPORT build/lp_spares/layout/scan_chains.rpt]
set eco_change [setting ECO_CHANGE $layout_dir/change.tcl]
set eco_net_prefix refused_

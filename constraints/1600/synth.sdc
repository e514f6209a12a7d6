# SYNTHESIS TARGET OF THE 1.6 GHZ GRADE
# Synthesis times the grade's constraints with core_clk at this period. It
# knows no placement, and at 625 ps its estimate left 2 ps on paths that
# placement then stretched across the block, so it aims further.
set core_clk_period 590
source [file join [file dirname [info script]] core.sdc]

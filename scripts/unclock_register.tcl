source [file join [file dirname [info script]] .. flow settings.tcl]

set input [setting CHECK_DESIGN $layout_dir/final.odb]
set output $::env(OUTPUT)
set register $::env(REGISTER)
set clock_port [setting CLOCK_PORT core_clk]

read_db $input
set block [ord::get_db_block]
set inst [$block findInst $register]
if {$inst eq "NULL"} {
  error "no instance $register in $input"
}
set pin [$inst findITerm CLK]
set root [[$block findBTerm $clock_port] getNet]
set leaf [[$pin getNet] getName]

# Off the tree and straight onto the clock port
$pin disconnect
$pin connect $root
write_db $output
puts "$register: CLK moved from $leaf to $clock_port, written to $output"

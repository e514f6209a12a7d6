source [file join [file dirname [info script]] settings.tcl]

# DESIGN
# The placed spares with their spliced tie nets, as a database for finish.
set input_def [setting LOAD_INPUT $layout_dir/spares.def]
set output_db [setting LOAD_OUTPUT $layout_dir/spares.odb]
foreach lef $lef_files {
  read_lef $lef
}
read_def $input_def
write_db $output_db

source flow/common/platform.tcl

set corner $::env(CORNER)
set view_dir $::env(VIEWS)
set macros $::env(MACROS)
file mkdir $view_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs [macro_lefs $macros]] {
  read_lef $lef
}
foreach lib [concat [cell_libs $corner] [macro_libs $macros]] {
  read_liberty $lib
}
read_db $::env(DECODER_ODB)

# abstract: pins, the M6 supply straps, everything below blocked
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/line_decoder.lef
}

# write_timing_model counts a driving cell on the clock port into every arc, so those lines are left out
set sdc_in [open $::env(DECODER_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_file $view_dir/line_decoder_views.sdc
set sdc_out [open $sdc_file w]
foreach line [split $sdc_text \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $sdc_out $line
  }
}
close $sdc_out
# a database with its clock tree gives views with the tree's insertion in every arc
if {[info exists ::env(DECODER_CLOCK_TREE)] && $::env(DECODER_CLOCK_TREE)} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}
read_sdc $sdc_file

source $platform_dir/setRC.tcl
estimate_parasitics -placement
set name line_decoder_[string tolower $corner]
write_timing_model -library_name $name -cell_name line_decoder $view_dir/$name.lib

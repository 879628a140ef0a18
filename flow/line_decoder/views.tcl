source flow/common/platform.tcl
set_thread_count $::env(THREADS)

set corner $::env(CORNER)
set results $::env(RESULTS)
set view_dir $::env(VIEWS)
set macros $::env(MACROS)
file mkdir $view_dir

# one corner in the session, or every view gets the slow clock-to-output
read_lef $tech_lef
foreach lef [concat $cell_lefs [macro_lefs $macros]] {
  read_lef $lef
}
foreach lib [concat [cell_libs $corner] [macro_libs $macros]] {
  read_liberty $lib
}
read_db $results/final.odb
read_spef $results/final.spef

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/line_decoder.lef
}

# write_timing_model counts a driving cell on the clock port into every arc, so those lines are left out
set sdc_in [open $::env(SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_file $view_dir/line_decoder_views_[string tolower $corner].sdc
set sdc_out [open $sdc_file w]
foreach line [split $sdc_text \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $sdc_out $line
  }
}
close $sdc_out
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $sdc_file

set name line_decoder_[string tolower $corner]
write_timing_model -library_name $name -cell_name line_decoder $view_dir/$name.lib

# the longest clock-to-output of each output pin, read back from the written view
proc clock_to_output {file} {
  set in [open $file]
  set figures [dict create]
  set pin ""
  set output 0
  set clocked 0
  set table 0
  foreach line [split [read $in] \n] {
    set line [string trim $line]
    if {[regexp {^pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
      set output 0
    } elseif {[regexp {^direction\s*:\s*output} $line]} {
      set output 1
    } elseif {[regexp {^timing\s*\(} $line]} {
      set clocked 0
    } elseif {[regexp {^timing_type\s*:\s*"?rising_edge} $line]} {
      set clocked 1
    } elseif {[regexp {^cell_(rise|fall)\s*\(} $line]} {
      set table 1
    } elseif {$table && [regexp {^values\s*\(} $line]} {
      set table 2
    }
    if {$table == 2 && $output && $clocked} {
      foreach value [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} [regsub {^values} $line {}]] {
        if {![dict exists $figures $pin] || $value > [dict get $figures $pin]} {
          dict set figures $pin $value
        }
      }
    }
    if {$table == 2 && [regexp {\)\s*;?$} $line]} {
      set table 0
    }
  }
  close $in
  return $figures
}

set figures [clock_to_output $view_dir/$name.lib]
if {![dict size $figures]} {
  utl::error FLW 62 "no clock-to-output arc read from $view_dir/$name.lib"
}
set out [open $view_dir/clock_to_output_[string tolower $corner].txt w]
dict for {pin value} $figures {
  puts $out "$pin $value"
}
close $out
puts [format "views: %s clock-to-output up to %s over %d outputs" $corner \
  [tcl::mathfunc::max {*}[dict values $figures]] [dict size $figures]]

# each output must be faster at FF than at SS
if {$corner eq "FF"} {
  set slow_file [expr {[info exists ::env(SLOW_CLOCK_TO_OUTPUT)] ? $::env(SLOW_CLOCK_TO_OUTPUT) : \
    "$view_dir/clock_to_output_ss.txt"}]
  set in [open $slow_file]
  set slow [dict create]
  foreach line [split [read $in] \n] {
    if {[llength $line] == 2} {
      dict set slow {*}$line
    }
  }
  close $in
  set problems 0
  dict for {pin value} $figures {
    if {![dict exists $slow $pin] || $value >= [dict get $slow $pin]} {
      incr problems
    }
  }
  if {$problems} {
    utl::error FLW 60 "$problems outputs are not faster at FF than in $slow_file"
  }
  puts "views: every FF clock-to-output below its SS figure"
}

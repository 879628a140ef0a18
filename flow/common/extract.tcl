set rcx_rules $platform_dir/rcx_patterns.rules

# SS and FF in one session, so that repair sees fast-corner hold as well
proc read_kit_corners {corners} {
  global tech_lef cell_lefs macros
  define_corners {*}[lmap corner $corners {string tolower $corner}]
  read_lef $tech_lef
  foreach lef [concat $cell_lefs [macro_lefs $macros]] {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib [concat [cell_libs $corner] [macro_libs $macros]] {
      read_liberty -corner [string tolower $corner] $lib
    }
  }
}

# the constraints against the built tree, with scan_en and test_mode left free for repair
proc read_constraints_built {sdc} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_constraints $sdc
}

# the functional constraints hold scan_en by case analysis and give it no input delay, so its
# hold toward the SE pins, which the shift mode times, gets the shift mode's minimum of 0 here
proc unset_test_modes {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_input_delay {*}[at_mean_arrival [get_name [lindex [all_clocks] 0]]] -min 0 [get_ports scan_en]
}

proc corner_slacks {} {
  set figures {}
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    foreach side {max min} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      lappend figures [format "%s %s worst %.3f ps, total %.3f ps" $name $side $slack $tns]
    }
  }
  return $figures
}

proc report_corners {stage} {
  foreach line [corner_slacks] {
    puts "$stage: $line"
  }
}

# one RC set serves every corner, so a single SPEF is written
proc write_parasitics {file} {
  global rcx_rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $file
}

proc read_parasitics {file} {
  foreach name [sta::scenes] {
    read_spef -corner $name $file
  }
}

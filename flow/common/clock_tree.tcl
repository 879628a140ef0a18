proc is_register_clock {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || ![$iterm isInputSignal]} {
    return 0
  }
  set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
  return [expr {[llength $pin] && [get_property $pin is_clock]}]
}

proc macro_clock_iterms {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] && [get_property $pin is_clock]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# the tree builder would give the srams a tree of their own, clocked well before the registers
proc detach_macro_clocks {} {
  set detached {}
  foreach iterm [macro_clock_iterms] {
    lappend detached [list $iterm [$iterm getNet]]
    puts "clock tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] off [[$iterm getNet] getName]"
    $iterm disconnect
  }
  return $detached
}

proc buffer_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc first_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# the net that a tree buffer hangs from, past the other buffers of the tree and its delay buffers
proc tree_root {inst} {
  set net [buffer_input_net $inst]
  while {$net ne "NULL"} {
    set driver [first_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [buffer_input_net [$driver getInst]]
  }
  return "NULL"
}

# each sram gets a buffer of its own beside its pin, driven from the branch that feeds the nearest
# register leaf of its tree, so it is clocked with those registers. Wired straight to the leaf net,
# the 80 um to a window macro's pin and its 25 fF would make it the latest sink. With levels above 1
# the buffer hangs that many tree levels higher, to pay for a long wire to its pin.
proc hang_macro_clocks {detached {levels 1}} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set output [first_output_of $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[is_register_clock $load] && ![string match ICG* [[[$load getInst] getMaster] getName]]} {
        lappend leaves $inst
        break
      }
    }
  }

  set index 0
  foreach pair $detached {
    lassign $pair iterm root
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
      if {[tree_root $leaf] ne $root} {
        continue
      }
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 50 "no register leaf on [$root getName] for [[$iterm getInst] getName]"
    }

    set tap [buffer_input_net $best]
    for {set level 1} {$level < $levels} {incr level} {
      set driver [first_driver $tap]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set tap [buffer_input_net [$driver getInst]]
    }

    set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [buffer_input_iterm $buffer] connect $tap
    [first_output_of $buffer] connect $net
    $iterm connect $net
    puts [format "clock tree: %s/%s on %s, a buffer beside it on %s, %.1f um from %s" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] [$tap getName] \
      [ord::dbu_to_microns $best_distance] [$best getName]]
    incr index
  }
}

proc buffer_input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc first_output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# mean arrival and spread over the registers' clock pins, srams left out, in ns
proc clock_insertion {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    utl::error FLW 51 "no propagated arrival of $clock at $corner (corners: [dict keys $means])"
  }
  set times {}
  dict for {pin corners} $pins {
    if {[dict exists $corners $corner]} {
      lappend times [dict get $corners $corner]
    }
  }
  set mean [dict get $means $corner]
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  return [list [expr {$mean * 1e9}] [expr {$spread * 1e9}] [llength $times]]
}

proc write_clock_insertion {clock corner file} {
  lassign [clock_insertion $clock $corner] insertion skew registers
  puts [format "clock tree: %s at %s, mean insertion %.4f ns, arrivals spread over %.4f ns at %d registers" \
    $clock $corner $insertion $skew $registers]
  set out [open $file w]
  puts $out [format "{\"insertion_ns\": %.4f, \"skew_ns\": %.4f, \"corner\": \"%s\"}" $insertion $skew [string toupper $corner]]
  close $out
}

# flops whose name matches one of these may not end a chain, since the capture at scan_out would then
# see a synchronizer's first stage
set scan_end_excluded [expr {[info exists ::env(SCAN_END_EXCLUDED)] ? $::env(SCAN_END_EXCLUDED) : {*first_stage*}}]
set scan_max_length [expr {[info exists ::env(SCAN_MAX_LENGTH)] ? $::env(SCAN_MAX_LENGTH) : 1600}]

proc scan_twin {name} {
  if {[regsub {^DFFHQN(x[0-9]+)_} $name {SDFH\1_} twin]} {
    return $twin
  }
  return ""
}

proc first_output {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc port_bterms {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      regexp {\[([0-9]+)\]$} [$bterm getName] -> index
      lappend found [list $index $bterm]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

# the net that carries a port's signal into the logic, behind its input buffer if it has one
proc port_load_net {bterm} {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[first_output_iterm $inst] getNet]
    }
  }
  return $net
}

proc first_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 30 "[$inst getName] has no output"
}

proc place_near {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc port_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# DFFHQN* to the SDFH* of the same drive and flavor. odb's swapMaster refuses masters with other pins,
# so each flop is made again under its own name, place and connections.
proc swap_scan_flops {scan_enable_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped {}
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
      utl::error FLW 31 "no scan twin $twin for [$inst getName]"
    }
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $master $name]
    $flop setOrient $orient
    $flop setLocation $x $y
    $flop setPlacementStatus $status
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable_net
    lappend swapped $flop
  }
  return $swapped
}

proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine in bands, running east and west by turns, upward or downward
proc serpentine {flops upward} {
  if {![llength $flops]} {
    return {}
  }
  set xs [lmap item $flops {lindex $item 1}]
  set ys [lmap item $flops {lindex $item 2}]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1)}]

  # a band of sqrt(3 A / n) keeps the wire of a serpentine over n scattered points near its least
  set row [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set band [expr {max($row, round(sqrt(3.0 * $width * $height / [llength $flops]) / $row) * $row)}]
  set base [tcl::mathfunc::min {*}$ys]
  set banded {}
  foreach item $flops {
    set index [expr {int(([lindex $item 2] - $base) / $band)}]
    if {!$upward} {
      set index [expr {-$index}]
    }
    lappend banded [list {*}$item $index]
  }

  set ordered {}
  set east 1
  foreach index [lsort -integer -unique [lmap item $banded {lindex $item 3}]] {
    set members [lsearch -all -inline -index 3 $banded $index]
    set members [lsort -real -index 1 [expr {$east ? "-increasing" : "-decreasing"}] $members]
    lappend ordered {*}[lmap item $members {lindex $item 0}]
    set east [expr {!$east}]
  }
  return $ordered
}

proc end_excluded {name} {
  global scan_end_excluded
  foreach pattern $scan_end_excluded {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# one stripe of the core for each chain, west to east, equal in flops. Each chain climbs the
# west half of its stripe and comes down the east half, so both its ends lie on the south face.
proc order_scan_chains {flops count} {
  set located [lmap inst $flops {list $inst {*}[instance_center $inst]}]
  set located [lsort -real -index 1 $located]
  set total [llength $located]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set stripe [lrange $located $first $last]
    set half [expr {[llength $stripe] / 2}]
    set order [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] 1] \
      [serpentine [lrange $stripe $half end] 0]]

    # swap a synchronizer's first stage away from the end
    set end [expr {[llength $order] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
      if {![end_excluded [[lindex $order $index] getName]]} {
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 32 "chain $chain holds only flops that may not end a chain"
    }
    if {$index != $end} {
      set kept [lindex $order $index]
      lset order $index [lindex $order $end]
      lset order $end $kept
    }
    lappend chains $order
  }
  return $chains
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    utl::error FLW 33 "net $name already exists"
  }
  return [odb::dbNet_create $block $name]
}

proc new_buffer {name master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 34 "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  place_near $inst $x $y
  return $inst
}

# scan_in, an input buffer, SI to QN flop by flop, an output buffer, scan_out
proc stitch_scan_chain {chain scan_in scan_out flops buffer} {
  set block [ord::get_db_block]

  set in_net [$scan_in getNet]
  if {[llength [$in_net getITerms]]} {
    utl::error FLW 35 "[$scan_in getName] already drives [llength [$in_net getITerms]] pins"
  }
  set input_buffer [new_buffer scan_in_buffer$chain $buffer {*}[port_center $scan_in]]
  [$input_buffer findITerm A] connect $in_net
  set net [new_net scan_in_buffered$chain]
  [$input_buffer findITerm Y] connect $net

  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [new_net "[$flop getName]_scan_out"]
      [$flop findITerm QN] connect $net
    }
  }

  # the port may share a tie net with others; the tie stays on its other loads
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    if {[$old_net getName] eq [$scan_out getName]} {
      $old_net rename "[$scan_out getName]_tied"
    }
    if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
      odb::dbNet_destroy $old_net
    } elseif {[llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
      set tie [[lindex [$old_net getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
      }
    }
  }
  set output_buffer [new_buffer scan_out_buffer$chain $buffer {*}[port_center $scan_out]]
  [$output_buffer findITerm A] connect $net
  set out_net [new_net [$scan_out getName]]
  $scan_out connect $out_net
  [$output_buffer findITerm Y] connect $out_net
}

# each chain followed back from scan_out through buffers, inverters and QN to SI
proc trace_scan_chains {} {
  set chains {}
  foreach scan_out [port_bterms scan_out*] {
    set net [$scan_out getNet]
    set flops {}
    set inversions 0
    set scan_in ""
    set steps 0
    while {$net ne "NULL" && [incr steps] < 1000000} {
      set port [lsearch -inline -glob [lmap bterm [$net getBTerms] {$bterm getName}] scan_in*]
      if {$port ne ""} {
        set scan_in $port
        break
      }
      set driver [first_output $net]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        set flops [linsert $flops 0 [$inst getName]]
        incr inversions
        set net [[$inst findITerm SI] getNet]
      } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
        if {$kind eq "INV"} {
          incr inversions
        }
        set net [[$inst findITerm A] getNet]
      } else {
        break
      }
    }
    lappend chains [dict create scan_in $scan_in scan_out [$scan_out getName] length [llength $flops] \
      inversions $inversions flops $flops]
  }
  return $chains
}

proc scan_chains_json {level chains} {
  set items {}
  foreach chain $chains {
    set flops [lmap name [dict get $chain flops] {
      string cat \" [string map {\\ \\\\ \" \\\"} $name] \"
    }]
    lappend items "    {\"scan_in\": \"[dict get $chain scan_in]\", \"scan_out\": \"[dict get $chain scan_out]\",\
\"length\": [dict get $chain length], \"inversions\": [dict get $chain inversions],\
\"flops\": \[[join $flops {, }]\]}"
  }
  return "{\"level\": \"$level\", \"chains\": \[\n[join $items ",\n"]\n\]}\n"
}

# every scan flop on exactly one chain, from its own scan_in, chains within two flops of each other
proc check_scan_chains {chains} {
  global scan_max_length
  set problems 0
  set on_chain [dict create]
  foreach chain $chains {
    set name [dict get $chain scan_out]
    regexp {\[([0-9]+)\]$} $name -> index
    if {[dict get $chain scan_in] ne "scan_in\[$index\]"} {
      utl::warn FLW 36 "$name is not reached from scan_in\[$index\] ([dict get $chain scan_in])"
      incr problems
    }
    if {[dict get $chain length] > $scan_max_length} {
      utl::warn FLW 37 "$name holds [dict get $chain length] flops, more than $scan_max_length"
    }
    foreach flop [dict get $chain flops] {
      dict incr on_chain $flop
    }
  }
  set scan_flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
      if {![dict exists $on_chain [$inst getName]] || [dict get $on_chain [$inst getName]] != 1} {
        incr problems
      }
    }
  }
  set lengths [lmap chain $chains {dict get $chain length}]
  if {[tcl::mathop::+ {*}$lengths] != $scan_flops} {
    utl::warn FLW 38 "chains hold [tcl::mathop::+ {*}$lengths] flops, the block $scan_flops"
    incr problems
  }
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
    utl::warn FLW 39 "chain lengths $lengths are not balanced"
    incr problems
  }
  if {$problems} {
    utl::error FLW 40 "$problems scan chain problems"
  }
  puts "scan chains: lengths $lengths, inversions [lmap chain $chains {dict get $chain inversions}]"
}

# the chains in the database against a written record
proc compare_scan_chains {level file} {
  set in [open $file]
  set recorded [read $in]
  close $in
  if {[scan_chains_json $level [trace_scan_chains]] ne $recorded} {
    utl::error FLW 41 "the chains in the database differ from $file"
  }
  puts "scan chains: as recorded in $file"
}

# Once the tree stands, each chain visits its flops leaf net by leaf net, in the order in which the
# stitched chain first reached each leaf. A hop inside a leaf sees no skew, so hold repair is left
# with the hops between leaves.
proc regroup_scan_chains {chains} {
  set block [ord::get_db_block]
  set regrouped {}
  foreach chain $chains {
    set names [dict get $chain flops]
    if {![llength $names]} {
      lappend regrouped $chain
      continue
    }
    set rank [dict create]
    set groups [dict create]
    foreach name $names {
      set flop [$block findInst $name]
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {![dict exists $rank $leaf]} {
        dict set rank $leaf [dict size $rank]
      }
      dict lappend groups $leaf $flop
    }
    set order {}
    foreach leaf [dict keys $rank] {
      lappend order {*}[dict get $groups $leaf]
    }

    # the end may not change to a synchronizer's first stage
    set last [lindex $order end]
    if {[end_excluded [$last getName]]} {
      for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
        if {![end_excluded [[lindex $order $index] getName]]} {
          lset order end [lindex $order $index]
          lset order $index $last
          break
        }
      }
    }

    set first [$block findInst [lindex $names 0]]
    set net [[$first findITerm SI] getNet]
    # The path from the last flop to scan_out is followed back through its buffers. A repair buffer on the
    # flop's output can also drive functional loads, so the path is cut at the first net that has other
    # loads, never behind it: moving such a buffer would hand the functional loads to the new last flop.
    set out_pin "NULL"
    set cut_pin "NULL"
    set path_net [[$block findBTerm [dict get $chain scan_out]] getNet]
    for {set steps 0} {$steps < 100} {incr steps} {
      set driver [first_output $path_net]
      if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set pin [[$driver getInst] findITerm A]
      set path_net [$pin getNet]
      if {$cut_pin eq "NULL" && [llength [$path_net getITerms]] > 2} {
        set cut_pin $pin
      }
      set source [first_output $path_net]
      if {$source ne "NULL" && [[$source getInst] getName] eq [lindex $names end]} {
        set out_pin [expr {$cut_pin eq "NULL" ? $pin : $cut_pin}]
        break
      }
    }
    if {$out_pin eq "NULL"} {
      utl::error FLW 43 "[dict get $chain scan_out]: no buffer path back to its last flop"
    }
    foreach flop $order {
      [$flop findITerm SI] disconnect
    }
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
    }
    $out_pin disconnect
    $out_pin connect $net
    lappend regrouped [dict replace $chain flops [lmap flop $order {$flop getName}]]
  }
  return $regrouped
}

# with SCAN_CHECK_DB set, the chains of that database against the record SCAN_CHECK_RECORD
if {[info exists ::env(SCAN_CHECK_DB)]} {
  source flow/common/openroad.tcl
  read_kit
  read_db $::env(SCAN_CHECK_DB)
  compare_scan_chains $::env(LEVEL) $::env(SCAN_CHECK_RECORD)
}

# the loads that each flop's output reaches through buffers, scan inputs and ports aside, so that a stage
# that moves chains or adds buffers can show it left every functional connection as it was
proc functional_fanout {} {
  set fanout {}
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set loads {}
    set nets [list [$output getNet]]
    set seen {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
          set next [[$load findITerm Y] getNet]
          if {$next ne "NULL"} {
            lappend nets $next
          }
        } elseif {[[$iterm getMTerm] getName] ne "SI"} {
          lappend loads "[$load getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    dict set fanout [$inst getName] [lsort $loads]
  }
  return $fanout
}

proc compare_functional_fanout {before after} {
  set changed {}
  dict for {name loads} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $loads} {
      lappend changed $name
    }
  }
  return $changed
}

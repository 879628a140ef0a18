# Probes of the top's gated branches (Gated branches at the top's clock tree). Neither is part of the flow.
# split_clock_gates ran in a copy of flow/arb_top/cts.tcl once the constraints were read, followed by
# detailed_placement (and in one probe repair_design), and hang_clock_gates on the clock tree stage's
# database, followed by estimate_parasitics -placement. Both need flow/common/clock_tree.tcl.

# gates of at most max_loads, each at the centre of its loads
proc split_groups {loads max_loads} {
  if {[llength $loads] <= $max_loads} {
    return [list $loads]
  }
  set xs [lmap l $loads {lindex $l 1}]
  set ys [lmap l $loads {lindex $l 2}]
  set wx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set wy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$wx >= $wy ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $max_loads] \
    [split_groups [lrange $sorted $half end] $max_loads]]
}

proc split_clock_gates {max_loads} {
  set block [ord::get_db_block]
  set gates 0
  set added 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] <= $max_loads} {
      continue
    }
    incr gates
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [list [[$iterm getMTerm] getName] [$iterm getNet]]
      }
    }
    set k 0
    foreach group [split_groups $loads $max_loads] {
      set sx 0
      set sy 0
      foreach load $group {
        set sx [expr {$sx + [lindex $load 1]}]
        set sy [expr {$sy + [lindex $load 2]}]
      }
      set cx [expr {$sx / [llength $group]}]
      set cy [expr {$sy / [llength $group]}]
      if {$k == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$k"]
        set gate_net [odb::dbNet_create $block "[$net getName]_split$k"]
        $gate_net setSigType CLOCK
        foreach input $inputs {
          [$gate findITerm [lindex $input 0]] connect [lindex $input 1]
        }
        [$gate findITerm GCLK] connect $gate_net
        foreach load $group {
          set iterm [lindex $load 0]
          $iterm disconnect
          $iterm connect $gate_net
        }
        incr added
      }
      $gate setLocation [expr {int($cx)}] [expr {int($cy)}]
      $gate setPlacementStatus PLACED
      incr k
    }
  }
  puts "clock gates: $gates gates over $max_loads loads split, $added gates added"
  return $added
}

# each gate's clock pin on the tree net that many levels above its leaf
proc hang_clock_gates {levels} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    for {set level 0} {$level < $levels && $net ne "NULL"} {incr level} {
      set driver [first_driver $net]
      if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
        set net "NULL"
        break
      }
      set net [buffer_input_net [$driver getInst]]
    }
    if {$net eq "NULL"} {
      continue
    }
    $clock disconnect
    $clock connect $net
    incr moved
  }
  puts "clock gates: $moved clock pins moved $levels tree levels up"
}

source flow/common/openroad.tcl

read_kit
if {$level eq "arb_top"} {
  source flow/arb_top/views.tcl
  read_top_views SS
}
read_db $::env(DB)
set_corner_slow
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted $::env(SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# rising arrival midway between early and late, in ns from the kit's picoseconds, or nothing where no clock reaches
proc arrival_ns {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach value [list $late $early] {
    if {![string is double -strict $value] || abs($value) > 1e20} {
      return ""
    }
  }
  return [expr {($late + $early) / 2000.0}]
}

proc summary {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [expr {$sum / [llength $values]}] $low $high [expr {$high - $low}]]
}

set report [open $::env(REPORT) w]
puts $report "level $level"
puts $report "corner SS"
puts $report "unit ns, clk_core period [expr {[get_property [get_clocks clk_core] period] / 1000.0}]"
puts $report "parasitics $parasitics"

# registers by the clock that reaches them under the mode's case analysis, srams and hardened blocks apart
set arrivals [dict create]
set unclocked 0
set several 0
foreach pin [all_registers -clock_pins] {
  if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set clocks [get_property $pin clocks]
  set time [arrival_ns $pin]
  if {[llength $clocks] > 1} {
    incr several
  } elseif {[llength $clocks] == 0 || $time eq ""} {
    incr unclocked
  } else {
    dict lappend arrivals [get_name [lindex $clocks 0]] $time
  }
}

set top_arrivals {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $arrivals $name]} {
    puts $report "clock $name registers 0"
    continue
  }
  set times [dict get $arrivals $name]
  lassign [summary $times] mean low high spread
  puts $report [format "clock %s registers %d mean %.4f min %.4f max %.4f skew %.4f" $name [llength $times] \
    $mean $low $high $spread]
  if {$name eq "clk_core"} {
    set top_arrivals $times
  }
}
puts $report "unclocked $unclocked"
puts $report "several_clocks $several"

# hardened decoders: the top's arrival at the pin plus the decoder's own insertion
if {$level eq "arb_top"} {
  set file [open $::env(DECODER_INSERTION)]
  set text [read $file]
  close $file
  if {![regexp {"insertion_ns":\s*([-0-9.eE]+)} $text -> insertion] || ![regexp {"skew_ns":\s*([-0-9.eE]+)} $text -> own_skew]
      || ![regexp {"corner":\s*"SS"} $text]} {
    utl::error FLW 90 "$::env(DECODER_INSERTION) gives no SS insertion and skew"
  }
  set cross $top_arrivals
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "line_decoder"} {
      continue
    }
    set pin [get_pins [$inst getName]/clk_core]
    set time [arrival_ns $pin]
    if {$time eq ""} {
      puts $report "decoder [$inst getName] pin none"
      continue
    }
    set registers [expr {$time + $insertion}]
    lappend cross [expr {$registers - $own_skew / 2}] [expr {$registers + $own_skew / 2}]
    puts $report [format "decoder %s pin %.4f insertion %.4f registers %.4f own_skew %.4f" [$inst getName] $time \
      $insertion $registers $own_skew]
  }
  if {[llength $cross]} {
    lassign [summary $cross] mean low high spread
    puts $report [format "cross_level clk_core min %.4f max %.4f skew %.4f" $low $high $spread]
  }
}
puts $report "end"
close $report
puts "wrote $::env(REPORT)"

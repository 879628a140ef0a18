source flow/common/openroad.tcl
source flow/arb_top/views.tcl
fconfigure stdout -buffering line

read_kit
read_top_views SS
read_db $results/2_pdn.odb
set_corner_slow
read_constraints $::env(SDC)
set_dont_use $dont_use

# the resizer skips nets under case analysis, so scan_en stays free while repairing
# test_mode stays at 0: free, its reset bypass joins rst_ahb_n's 900 ps input budget to core registers (-864 ps)
unset_case_analysis [get_ports scan_en]

# M1 carries the cell pins and rails, M7 is the only signal layer over the decoders
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

remove_buffers

# the serial lane and reference clock inputs go straight to the phy, under whose rows no buffer can stand
set analog_nets [get_nets {phy_rx_p* phy_rx_n* phy_refclk_p phy_refclk_n}]
set_dont_touch $analog_nets
buffer_ports
unset_dont_touch $analog_nets
stage_report synthesis

# Timing-driven mode kept the buffers of its virtual repair (55,000 of them, the top logic inflated by
# 180%) and spread the cells away from their pins, so the virtual changes are dropped after each timing
# pass and only the net weights stay. The decision's outputs then stay near their registers (placed WNS
# -0.66 -> -0.33 ns on the same netlist).
# each arbiter synthesizes to about 4,500 um2, 5,400 with the padding; at 0.6 that needs 9,000 um2 against the
# 4,550 um2 of its spine section, so about half of it goes into the east column, the channels and the spine west
# of the decoders. The spine's through signals already take half of its M4 and M6 tracks, which argues against
# packing it tighter.
# The net weights are set again at four overflows instead of the two by default, with the most critical
# nets weighted up to five times instead of 1.9. On top 60's netlist this took the placed TNS from -11.6 to
# -4.7 ns and the WNS from -0.105 to -0.096 ns (runs/21_credits_and_net_weights.rst).
global_placement -density 0.6 -pad_left 1 -pad_right 1 -timing_driven -keep_resize_below_overflow 0 \
  -timing_driven_net_reweight_overflow {64 49 35 20} -timing_driven_net_weight_max 5
stage_report global_placement

# Each arbiter's credit count and flags, with the logic from the count to them, are moved beside the
# flags' loads before the repair. Wire length alone leaves that logic anywhere between the credit return
# and the decision: in top 60 it stood 130 um east of the decision whose late emit it takes, and the
# flags missed by 0.086 ns with the weights above (runs/21_credits_and_net_weights.rst).
set block [ord::get_db_block]
foreach arbiter {u_arbiter0 u_arbiter1} {
  set counts {}
  set flags {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "$arbiter.u_decide.credit_count*" $name]} {
      lappend counts $inst
    } elseif {[string match "$arbiter.u_decide.credit_available*" $name] || [string match "$arbiter.u_decide.credit_scan_copy*" $name]} {
      lappend flags $inst
    }
  }
  if {[llength $counts] != 8 || [llength $flags] != 2} {
    utl::error FLW 40 "$arbiter: [llength $counts] credit count and [llength $flags] credit flag registers, not 8 and 2"
  }

  # logic fed by the count, up to ten gates on
  array unset after
  set nets {}
  foreach inst $counts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  for {set level 0} {$level < 10 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [string match DFF* [[$inst getMaster] getName]] || [info exists after($inst)]} {
          continue
        }
        set after($inst) 1
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set nets $next
  }

  # logic feeding the count and the flags, up to ten gates back, that the count feeds
  array unset before
  set nets {}
  foreach inst [concat $counts $flags] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set moved [concat $counts $flags]
  for {set level 0} {$level < 10 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || ![info exists after($inst)] || [info exists before($inst)]} {
          continue
        }
        set before($inst) 1
        lappend moved $inst
        foreach in [$inst getITerms] {
          if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
            lappend next [$in getNet]
          }
        }
      }
    }
    set nets $next
  }

  # center of the flags' loads
  set x 0
  set y 0
  set loads 0
  foreach inst $flags {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          set box [[$load getInst] getBBox]
          set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
          set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
          incr loads
        }
      }
    }
  }
  set x [expr {$x / $loads}]
  set y [expr {$y / $loads}]
  foreach inst $moved {
    $inst setLocation $x $y
  }
  utl::info FLW 41 [format "%s: %d credit cells moved beside %d flag loads at %.1f %.1f um" $arbiter [llength $moved] \
    $loads [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

repair_design
stage_report repair_design
save_stage 3_1_global
report_checks -path_delay max -group_path_count 60 -endpoint_path_count 1 -unique_paths_to_endpoint -format end \
  -digits 3 > $results/3_1_global_ends.rpt
report_checks -path_delay max -group_path_count 2 -fields {fanout cap} -digits 3 > $results/3_1_global_paths.rpt

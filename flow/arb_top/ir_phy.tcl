source flow/common/platform.tcl

# the bare grid: no liberty, so the phy's 50 mA is the only load
read_lef $tech_lef
foreach lef [concat $cell_lefs [macro_lefs $::env(MACROS)]] {
  read_lef $lef
}
read_lef $::env(PHY_VIEWS)/rx_phy.lef
read_lef $::env(DECODER_VIEWS)/line_decoder.lef
read_db $::env(RESULTS)/2_pdn.odb
read_liberty $::env(PHY_VIEWS)/rx_phy_ss.lib

# the platform gives M8 and M9 no resistance
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# slow corner supply, 2% of it at the phy pins
set supply 0.63
set phy_current 0.050
set limit_mv [expr {0.02 * $supply * 1000}]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set_pdnsim_inst_power -inst u_phy -power [expr {$supply * $phy_current}]

set report [open $::env(RESULTS)/ir_phy.rpt w]
puts $report "supply_v $supply"
puts $report "phy_current_a $phy_current"
puts $report "limit_mv $limit_mv"
puts $report "sources [llength [[[ord::get_db_block] findBTerm VDD] getBPins]] VDD and [llength [[[ord::get_db_block] findBTerm VSS] getBPins]] VSS pin shapes under the bumps on M9"

foreach net {VDD VSS} {
  set voltage_file $::env(RESULTS)/ir_phy_$net.csv
  analyze_power_grid -net $net -voltage_file $voltage_file

  # the solver gives the voltage at each instance's supply terminal
  set nominal [expr {$net eq "VDD" ? $supply : 0.0}]
  set worst -1.0
  set worst_at {}
  set nodes 0
  set csv [open $voltage_file]
  gets $csv
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    if {$instance ne "u_phy" || $terminal ne $net} {
      continue
    }
    incr nodes
    set drop [expr {abs($nominal - $voltage) * 1000}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at [list $x $y]
    }
  }
  close $csv
  puts $report [format "net %s phy_nodes %d worst_drop_mv %.3f at %s" $net $nodes $worst $worst_at]
  puts [format "ir: %s worst drop at the phy pins %.3f mV of %.1f mV over %d nodes" $net $worst $limit_mv $nodes]
}
close $report

yosys -import
source flow/common/platform.tcl

set top $::env(TOP)
set results $::env(RESULTS)
set threads $::env(THREADS)
file mkdir $results $::env(LIB_CACHE)

# abc reads no gzip, so the slow libraries are unpacked once
set slow_libs {}
foreach lib [concat [cell_libs SS] [macro_libs $::env(MACROS)]] {
  set plain $::env(LIB_CACHE)/[file rootname [file tail $lib]]
  if {[file extension $lib] ne ".gz"} {
    set plain $::env(LIB_CACHE)/[file tail $lib]
  }
  if {![file exists $plain]} {
    exec gzip -dcf $lib > $plain.[pid]
    file rename -force $plain.[pid] $plain
  }
  lappend slow_libs $plain
}
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# read
foreach lib $slow_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set slang_args [list -j $threads -D SYNTHESIS --top $top]
foreach parameter $::env(PARAMETERS) {
  lappend slang_args -G $parameter
}
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL)
hierarchy -check -top $top

# a black box keeps no parameters, or the netlist does not read in sta
foreach module $::env(BLACKBOXES) {
  foreach parameter {WINDOW_DEPTH WINDOW_ADDRESS_BITS} {
    setparam -unset $parameter t:$module
  }
}

# registers named *_copy repeat another on purpose (a reset synchronizer's last stage beside each unit,
# a channel register for the arbiter's tables) and would otherwise be merged back into one
yosys proc
setattr -set keep 1 w:*_copy %ci1:+\$dff\[Q\] w:*_copy %d

# generic synthesis
synth -top $top -flatten -noabc -run :fine
# A level may map its adders and comparators to a parallel-prefix carry tree (CARRY_MAP names one of
# yosys's choices, for example kogge-stone); without it the generic map leaves ripple carries.
set extra_map {}
if {[info exists ::env(CARRY_MAP)] && $::env(CARRY_MAP) ne ""} {
  set extra_map [list -extra-map +/choices/$::env(CARRY_MAP).v]
}
synth -top $top -flatten -noabc -run fine:check {*}$extra_map
opt_clean -purge

# keep register names
splitnets
yosys rename -wire t:*DFF*

# clock gates with a test enable
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE
yosys cd $top
foreach gate [tee -q -s result.string select -list t:$clock_gate_cell] {
  connect -port [lindex [split $gate /] end] SE scan_en
}
yosys cd ..

# flops with a scan twin, in the first flavor
set seq_lib [lsearch -inline -glob $slow_libs *SEQ_[lindex $vt_flavors 0]_SS*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# logic for delay, no adder map
set period [expr {int($::env(PERIOD_PS))}]
set constraints $results/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$primary_tag"
puts $file "set_load 3.898"
close $file
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
  -constr $constraints -D $period {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf BUFx2_ASAP7_75t_$primary_tag A Y

# reports and netlist
tee -o $results/synth_check.txt check
check -assert -mapped
tee -o $results/synth_stat.txt stat {*}$liberty_args
tee -q -o $results/synth_stat.json stat -json {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $results/synth.v

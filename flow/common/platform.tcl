set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# the first flavor gives flops, clock gates and clock buffers
set vt_flavors {LVT RVT SLVT}

proc vt_tag {vt} {
  return [string map {VT {}} $vt]
}

set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
}

proc cell_libs {corner} {
  global lib_dir vt_flavors
  set libs {}
  foreach vt $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

proc macro_lefs {macros} {
  global platform_dir
  set lefs {}
  foreach macro $macros {
    lappend lefs $platform_dir/lef/$macro.lef
  }
  return $lefs
}

# the fakeram views are typical only, so every corner reads the same file
proc macro_libs {macros} {
  global lib_dir
  set libs {}
  foreach macro $macros {
    lappend libs $lib_dir/$macro.lib
  }
  return $libs
}

# small cells ease congestion, DFFHQx4 has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set primary_tag [vt_tag [lindex $vt_flavors 0]]
set tap_cell TAPCELL_ASAP7_75t_$primary_tag
set clock_gate_cell ICGx1_ASAP7_75t_$primary_tag
set tie_hi [list TIEHIx1_ASAP7_75t_$primary_tag H]
set tie_lo [list TIELOx1_ASAP7_75t_$primary_tag L]
set site asap7sc7p5t

# KIT FILES
# The kit is read where it lies. Yosys takes gunzipped copies from build/kit, which make writes.

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_copy_dir build/kit/lib
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_site asap7sc7p5t
set kit_row_height 0.270
set kit_site_width 0.054

# Corner names as the Liberty file names end
set kit_corners {slow SS typical TT fast FF}
set kit_vt_tags {RVT R LVT L SLVT SL}

proc kit_cell_lef {vt} {
  global kit_dir kit_vt_tags
  set tag [dict get $kit_vt_tags $vt]
  return $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

proc kit_cell_gds {vt} {
  global kit_dir kit_vt_tags
  set tag [dict get $kit_vt_tags $vt]
  return $kit_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}

# Liberty of one Vt flavour at one corner, gunzipped copies on request
proc kit_liberty {corner vt {copies 0}} {
  global kit_lib_dir kit_copy_dir kit_corners
  set name [dict get $kit_corners $corner]
  set files {}
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    set file asap7sc7p5t_${group}_${vt}_${name}_nldm_${date}.lib
    if {$copies} {
      lappend files $kit_copy_dir/$file
    } else {
      lappend files $kit_lib_dir/$file.gz
    }
  }
  lappend files $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${name}_nldm_220123.lib
  return $files
}

proc kit_macro_lef {name} {
  global kit_dir
  return $kit_dir/lef/$name.lef
}

proc kit_macro_liberty {name} {
  global kit_lib_dir
  return $kit_lib_dir/$name.lib
}

# Cell names of one flavour
proc kit_cell {name vt} {
  global kit_vt_tags
  return ${name}_ASAP7_75t_[dict get $kit_vt_tags $vt]
}

# CELLS KEPT OUT
# Fractional drives crowd the pins, as in the stock platform. DFFHQx4 has no scan twin, and the
# falling-edge, reset and latch cells have no place in this design.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

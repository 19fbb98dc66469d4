# LIBRARIES OF THE CORNERS
# The kit's cells in every flavour that repair may use, ahead of the memories so that times stay in
# ps, then the memories' typical-only views and each hardened block's own view of the corner
proc read_corner_views {corners} {
  global vt_repair macro_names block_views
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt $vt_repair {
      foreach file [kit_liberty $corner $vt] {
        read_liberty -corner $corner $file
      }
    }
    foreach name $macro_names {
      read_liberty -corner $corner [kit_macro_liberty $name]
    }
    foreach block $block_views {
      read_liberty -corner $corner build/$block/${block}_$corner.lib
    }
  }
}

# A constraint that names nothing is dropped without a word by write_sdc and write_timing_model,
# so reading one stops the session
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set unmatched {}
  foreach line [split $messages "\n"] {
    if {[regexp {STA-\d+} $line] && [regexp -nocase {not found|no valid objects|no match} $line]} {
      lappend unmatched $line
    }
  }
  if {[llength $unmatched]} {
    utl::error FLW 120 "$sdc names objects that do not exist:\n[join $unmatched \n]"
  }
}

source $::env(FLOW_SCRIPTS)/setup.tcl

set views_dir $::env(VIEWS_DIR)
set views_odb $::env(VIEWS_ODB)

# sign-off's corners: cell and sram conditions, and the scale on the nominal extraction's capacitance
set views_corners {
  slow_1p08V_125C {cells slow_1p08V_125C sram slow_1p08V_125C capacitance 1.12}
  typ_1p20V_25C {cells typ_1p20V_25C sram typ_1p20V_25C capacitance 1}
  fast_1p32V_m40C {cells fast_1p32V_m40C sram fast_1p32V_m55C capacitance 0.88}
}

proc corner_setting {corner key} {
  global views_corners
  if {![dict exists $views_corners $corner]} {
    error "unknown corner $corner, expected one of [dict keys $views_corners]"
  }
  return [dict get $views_corners $corner $key]
}

proc corner_spef {corner} {
  global views_dir design
  return $views_dir/spef/${design}_$corner.spef
}

# with no scene given, the corner's libraries are the session's only ones
proc read_corner_libraries {corner {scene ""}} {
  global platform
  set scene_option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  read_liberty {*}$scene_option $platform/lib/sg13g2_stdcell_[corner_setting $corner cells].lib
  read_liberty {*}$scene_option [sram_view [corner_setting $corner sram]]
}

proc read_corner_spef {corner {scene ""}} {
  set scene_option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  read_spef {*}$scene_option [corner_spef $corner]
}

# writes text to a file through a temporary name, so that a failed run leaves no view behind
proc write_text {path text} {
  file mkdir [file dirname $path]
  set handle [open $path.tmp w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $path.tmp $path
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

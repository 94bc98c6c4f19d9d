# -----------------------------------------------------------------------------
# timing_setup.tcl    Corners, views and layout for the report scripts
# -----------------------------------------------------------------------------

# Reads the libraries of each corner, the LEF views and a layout DEF
proc load_layout {layout corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach library $::tech(libs,$corner) {
      read_liberty -corner $corner $library
    }
  }
  read_lef $::tech(tech_lef)
  foreach lef [concat $::tech(cell_lefs) $::tech(macro_lefs)] {
    read_lef $lef
  }
  read_def $layout
}

# Wire and total capacitance of every net at one corner, in fF
proc total_capacitance {corner} {
  set wire 0.0
  set total 0.0
  foreach net [get_nets *] {
    set wire  [expr {$wire + [$net wire_capacitance $corner max]}]
    set total [expr {$total + [$net capacitance $corner max]}]
  }
  return [list [expr {$wire * 1e15}] [expr {$total * 1e15}]]
}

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

# Routes a routed layout globally again, with the route stage's layer
# adjustments, for the global-route estimate. The router leaves nets with
# wires alone, so the routed wires are dropped from the database in memory
# first; the database is not written afterwards.
source [file join [file dirname [info script]] .. flow route_adjustments.tcl]
proc route_globally_again {} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_routing_layers -signal $::tech(signal_layers) -clock $::tech(clock_layers)
  set_route_adjustments
  global_route
}

# -----------------------------------------------------------------------------
# eco.tcl    Timing and limit repair on the routed layout
# -----------------------------------------------------------------------------

# Propagated clocks and port budgets from the built trees
set ::clock_tree_built 1
source flow/setup.tcl
load_design $::build/5_route.odb

set block [ord::get_db_block]
set reports $::build/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

# The routing stage's OpenRCX parasitics of the same layout are read
foreach corner {slow fast} {
  read_spef -corner $corner $::build/5_route.spef
}
read_sdc $::sdc

# Margins are small, since the wires are final. The stage repairs whenever
# a slack lies under its margin or a limit is broken, so that an endpoint that
# extraction took below the routing stage's estimate regains its margin.
set setup_margin 5
set hold_margin 5

# Clock pin slews are counted apart and never start a repair. The repair
# leaves clock nets alone, so they stayed broken, and once set off a hold
# repair that added 590 buffers for nothing. They are mended in the clock
# tree stage, and the layout check fails on any left over the limit.
set all_slews [sta::max_slew_violation_count]
set_max_transition -clock_path 1e6 [all_clocks]
set data_slews [sta::max_slew_violation_count]
read_sdc $::sdc

set before [dict create \
  setup       [sta::worst_slack -max] \
  hold        [sta::worst_slack -min] \
  slew        $data_slews \
  clock_slew  [expr {$all_slews - $data_slews}] \
  load        [sta::max_capacitance_violation_count] \
  fanout      [sta::max_fanout_violation_count]]
set repair [expr {[dict get $before setup] < $setup_margin || [dict get $before hold] < $hold_margin
                  || [dict get $before slew] + [dict get $before load] + [dict get $before fanout] > 0}]

set stream [open $reports/6_eco.rpt w]
puts $stream "before repair: worst slack and limit violations $before"
close $stream

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Pins and places of every net, to find the nets that the repair touched
proc net_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
        [$inst getOrient] [[$inst getMaster] getName]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

set touched {}
if {$repair} {
  set old_shapes [net_shapes $block]

  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  unset_dont_use $::tech(hold_cells)
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $::tech(hold_cells)
  detailed_placement
  check_placement

  # Wires of every net whose pins changed or moved are taken up, so that the
  # incremental route gives them new guides and the router wires them anew.
  set new_shapes [net_shapes $block]
  dict for {name pins} $new_shapes {
    if {[dict exists $old_shapes $name] && [dict get $old_shapes $name] == $pins} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
  set congestion $reports/6_eco_congestion.rpt
  file delete $congestion
  tee -file $reports/6_eco_global.log \
    [list global_route -end_incremental -congestion_report_file $congestion]
  check_overflow eco $congestion $reports/6_eco_global.log

  set_thread_count 8
  detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter 40 -verbose 1
  set_thread_count $::threads

  set violations [drc_count $reports/6_eco_drc.rpt]
  if {$violations > 0} {
    write_db $::build/6_eco_unfinished.odb
    error "eco: $violations violations left after detailed routing"
  }

  place_fillers

  drt::check_drc -output_file $reports/6_eco_fill_drc.rpt
  set markers [drc_count $reports/6_eco_fill_drc.rpt]
  if {$markers > 0} {
    write_db $::build/6_eco_unfinished.odb
    error "eco: $markers violations after fill"
  }
}

set stream [open $reports/6_eco.rpt a]
puts $stream "nets rerouted [llength $touched]"
close $stream

# ------------------------------------------------------------------------------
# Final layout
# ------------------------------------------------------------------------------

# The final stage writes the layout and its reports from the design in hand
set ::eco_design_loaded 1
source flow/final.tcl

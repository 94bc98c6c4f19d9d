# -----------------------------------------------------------------------------
# scan_hold.tcl    Hold repair of the route stage, by endpoint class
# -----------------------------------------------------------------------------

# The clock tree stage is routed globally and repaired as the route stage
# does it, without detailed routing. Hold endpoints are classed before the
# repair, and each hold buffer takes the class of its worst endpoint.
set ::clock_tree_built 1
source flow/setup.tcl
source scripts/hold_classes.tcl
load_design $::build/4_cts.odb
set block [ord::get_db_block]
set report $::build/reports/scan_hold.txt

# ------------------------------------------------------------------------------
# Hold before repair
# ------------------------------------------------------------------------------

set_route_adjustments
global_route
estimate_parasitics -global_routing
read_sdc $::sdc

# Margins of flow/route.tcl
set setup_margin 12
set hold_margin 10

set before [hold_ends 40]
set classes [dict create]
set under_zero [dict create]
set under_margin [dict create]
set negative_sum [dict create]
dict for {endpoint entry} $before {
  lassign $entry startpoint slack
  set class [end_class $endpoint $startpoint]
  dict set classes $endpoint [list $slack $class]
  if {$slack < 0} {
    dict incr under_zero $class
    dict set negative_sum $class [expr {[count_of $negative_sum $class] + $slack}]
  }
  if {$slack < $hold_margin} {
    dict incr under_margin $class
  }
}
set worst_before [worst_slack -min]

# ------------------------------------------------------------------------------
# Repair as the route stage
# ------------------------------------------------------------------------------

set existing [dict create]
foreach inst [hold_instances] {
  dict set existing [$inst getName] 1
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
set setup_added [expr {[llength [hold_instances]] - [dict size $existing]}]
unset_dont_use $::tech(hold_cells)
repair_timing -hold -hold_margin $hold_margin
set hold_added [expr {[llength [hold_instances]] - [dict size $existing] - $setup_added}]

set buffers [dict create]
set buffer_area [dict create]
foreach inst [hold_instances] {
  if {[dict exists $existing [$inst getName]]} {
    continue
  }
  set class [buffer_class $inst $classes]
  set master [$inst getMaster]
  dict incr buffers $class
  dict set buffer_area $class [expr {[count_of $buffer_area $class] \
    + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set names [lsort -unique [concat [dict keys $under_margin] [dict keys $buffers]]]
set stream [open $report w]
puts $stream "Hold of [file tail $::build]/4_cts.odb on global routes, repaired at $hold_margin ps\n"
puts $stream [format "%-24s %8s %10s %10s %8s %10s" class "under 0" "TNS (ps)" \
  "under $hold_margin" buffers "area (um2)"]
set totals {0 0 0 0 0}
foreach class $names {
  set row [list [count_of $under_zero $class] [count_of $negative_sum $class] \
    [count_of $under_margin $class] [count_of $buffers $class] [count_of $buffer_area $class]]
  puts $stream [format "%-24s %8d %10.1f %10d %8d %10.2f" $class {*}$row]
  set totals [lmap total $totals value $row {expr {$total + $value}}]
}
puts $stream [format "%-24s %8d %10.1f %10d %8d %10.2f" total {*}$totals]
puts $stream ""
puts $stream [format "worst hold before repair  %6.1f ps" $worst_before]
puts $stream [format "worst hold after repair   %6.1f ps" [worst_slack -min]]
puts $stream "hold buffers added by setup repair $setup_added, by hold repair $hold_added"
close $stream
puts "scan hold: wrote $report"

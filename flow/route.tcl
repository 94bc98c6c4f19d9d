# -----------------------------------------------------------------------------
# route.tcl    Global and detailed routing, repair and fill
# -----------------------------------------------------------------------------

# Propagated clocks and port budgets from the built trees
set ::clock_tree_built 1
source flow/setup.tcl
load_design $::build/4_cts.odb

set reports $::build/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set_route_adjustments

# The logging wrapper runs its body unsubstituted, so the command is built as
# a list
set congestion $reports/5_route_congestion.rpt
file delete $congestion
tee -file $reports/5_route_global.log \
  [list global_route -congestion_report_file $congestion -verbose]
check_overflow route $congestion $reports/5_route_global.log

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

# Setup keeps half the clock tree stage's margin, now that the wires have
# their layers. Hold keeps 10 ps over its 10 ps uncertainty. Extraction moves
# an endpoint's hold slack by -1.2 ps at the 5th percentile of the estimate,
# and two trial layouts kept 8.0 and 9.6 ps once extracted.
set setup_margin 12
set hold_margin 10

# The port budgets follow the tree's arrivals on the routed clock nets
estimate_parasitics -global_routing
read_sdc $::sdc

set global_slack $reports/5_route_global_slack.rpt
close [open $global_slack w]
report_to $global_slack \
  {report_worst_slack -max -digits 1} \
  {report_tns -max -digits 1} \
  {report_worst_slack -min -digits 1} \
  {report_tns -min -digits 1}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
unset_dont_use $::tech(hold_cells)
repair_timing -hold -hold_margin $hold_margin
set_dont_use $::tech(hold_cells)
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
detailed_placement
check_placement
set congestion $reports/5_route_congestion_repair.rpt
file delete $congestion
tee -file $reports/5_route_global_repair.log \
  [list global_route -end_incremental -congestion_report_file $congestion]
check_overflow route $congestion $reports/5_route_global_repair.log

estimate_parasitics -global_routing
set stream [open $global_slack a]
puts $stream "\nAfter repair, hold margin $hold_margin ps, $hold_buffers hold buffers"
close $stream
report_to $global_slack \
  {report_worst_slack -max -digits 1} \
  {report_tns -max -digits 1} \
  {report_worst_slack -min -digits 1} \
  {report_tns -min -digits 1} \
  {report_design_area}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# A route that has not closed within its iterations is saved apart for
# inspection, and the stage fails.
set_thread_count 8
set drc_report $reports/5_route_drc.rpt
detailed_route \
  -output_drc $drc_report \
  -droute_end_iter 40 \
  -verbose 1
set_thread_count $::threads

set violations [drc_count $drc_report]
if {$violations > 0} {
  write_db $::build/5_route_unfinished.odb
  error "route: $violations violations left after detailed routing"
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The ASAP7 technology LEF carries no antenna rules, so this check can find
# nothing. It stays so that a kit release with rules is seen at once.
check_antennas -report_file $reports/5_route_antenna.rpt

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

place_fillers

drt::check_drc -output_file $reports/5_route_fill_drc.rpt
set markers [drc_count $reports/5_route_fill_drc.rpt]
if {$markers > 0} {
  write_db $::build/5_route_unfinished.odb
  error "route: $markers violations after fill"
}

# Extraction reads the saved DEF, so the layout is written first
write_db $::build/5_route.odb
write_def $::build/5_route.def

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_routed 5_route

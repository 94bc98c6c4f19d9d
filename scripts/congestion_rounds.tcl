# -----------------------------------------------------------------------------
# congestion_rounds.tcl    Global route overflow after a number of rounds
# -----------------------------------------------------------------------------

# ROUNDS=0 stops the router after its main phase, ROUNDS=N after N rounds of
# overflow removal. The edges left over go to REPORT.
set ::clock_tree_built 1
source flow/setup.tcl
load_design $::build/4_cts.odb

set report $::env(REPORT)
file delete $report
set_route_adjustments
global_route -congestion_iterations $::env(ROUNDS) -allow_congestion -congestion_report_file $report

set edges [overflow_edges $report]
if {![file exists $report]} {
  close [open $report w]
}
puts "global route overflow after $::env(ROUNDS) rounds: $edges gcell edges"

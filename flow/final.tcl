# -----------------------------------------------------------------------------
# final.tcl    Final layout, parasitics and sign-off reports
# -----------------------------------------------------------------------------

# The ECO stage sources this file with its repaired design in hand
if {![info exists ::eco_design_loaded]} {
  set ::clock_tree_built 1
  source flow/setup.tcl
  load_design $::build/5_route.odb
}

set reports $::build/reports
file mkdir $reports

# Runs each command and appends what it prints to a report
proc report_to {file args} {
  foreach command $args {
    tee -append -file $file $command
  }
}

# Extraction drops the router's patches, so the layout is saved first
write_db $::build/6_final.odb
write_def $::build/6_final.def

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $::tech(platform)/rcx_patterns.rules
write_spef $::build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::build/6_final.spef
}
read_sdc $::sdc

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set slack_report $reports/6_final_slack.rpt
close [open $slack_report w]
report_to $slack_report \
  {report_worst_slack -max -digits 1} \
  {report_tns -max -digits 1} \
  {report_worst_slack -min -digits 1} \
  {report_tns -min -digits 1} \
  {report_checks -path_delay max -corner slow -format slack_only -digits 1} \
  {report_checks -path_delay max -corner fast -format slack_only -digits 1} \
  {report_checks -path_delay min -corner slow -format slack_only -digits 1} \
  {report_checks -path_delay min -corner fast -format slack_only -digits 1} \
  {report_design_area} \
  {report_clock_skew -setup -digits 1} \
  {report_clock_skew -hold -digits 1} \
  {report_clock_latency -corner slow -digits 1} \
  {report_clock_latency -corner fast -digits 1}
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 > $reports/6_final_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 >> $reports/6_final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_limits.rpt
report_power -corner slow > $reports/6_final_power.rpt

# Static drop of both supplies at the slow corner. M8 and M9 carry only the
# grid, and the wire set-up gives them the extraction rules' resistance,
# without which the drop analysis refuses the grid.
close [open $reports/6_final_drop.rpt w]
foreach net {VDD VSS} {
  tee -append -file $reports/6_final_drop.rpt "analyze_power_grid -net $net -corner slow"
}

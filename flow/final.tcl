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

# Extraction reads the saved DEF, so the layout is written first
write_db $::build/6_final.odb
write_def $::build/6_final.def

# ------------------------------------------------------------------------------
# Parasitics and reports
# ------------------------------------------------------------------------------

report_routed 6_final
report_power -corner slow > $reports/6_final_power.rpt

# Static drop of both supplies at the slow corner. M8 and M9 carry only the
# grid, and the wire set-up gives them the extraction rules' resistance,
# without which the drop analysis refuses the grid.
close [open $reports/6_final_drop.rpt w]
foreach net {VDD VSS} {
  tee -append -file $reports/6_final_drop.rpt "analyze_power_grid -net $net -corner slow"
}

# -----------------------------------------------------------------------------
# place.tcl    Global placement, scan chains, repair and legal placement
# -----------------------------------------------------------------------------

source flow/setup.tcl
load_design $::build/2_floorplan.odb

set reports $::build/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# The chains follow the first placement, and the second one starts from it
# with the chain nets in place.
set density 0.64

global_placement -density $density -routability_driven
source flow/scan_stitch.tcl
global_placement -density $density -routability_driven -timing_driven -incremental

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::build/3_place.odb
write_def $::build/3_place.def

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Setup slack is the slow corner's, which is the worse of the two
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/3_place_slack.rpt
report_tns -max -digits 1 >> $reports/3_place_slack.rpt
report_worst_slack -min -digits 1 >> $reports/3_place_slack.rpt
report_design_area >> $reports/3_place_slack.rpt
report_checks -path_delay max -corner slow -format summary -group_path_count 20 > $reports/3_place_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 >> $reports/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_limits.rpt

# Buffer tree of scan_en
set pending [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
set buffers 0
set widest 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      incr buffers
      lappend pending [[$inst getFirstOutput] getNet]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
set report [open $reports/3_place_scan.rpt w]
puts $report "scan_en tree: $buffers buffers, largest fanout $widest"
close $report

# Congestion as the global router sees the placed cells
tee -file $reports/3_place_global_route.log \
  [list global_route -allow_congestion -congestion_report_file $reports/3_place_congestion.rpt -verbose]

# -----------------------------------------------------------------------------
# synth.tcl    gatesyn synthesis of lcu_top to ASAP7 cells
# -----------------------------------------------------------------------------
# gatesyn tools/synth.tcl BUILD SOURCES..   from the repository root

set build   [lindex $argv 0]
set sources [lrange $argv 1 end]
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]
source $build/tech/tech.tcl

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# Slow corner, standard cells first since the first library sets the units
foreach library $::tech(libs,synthesis) {
    read_liberty $library
}
read_lef $::tech(tech_lef)
foreach lef [concat $::tech(cell_lefs) $::tech(macro_lefs)] {
    read_lef $lef
}
flow_source $build/tech/rc.tcl

set_dont_use [concat $::tech(dont_use) $::tech(dont_use,synthesis)]
set_tie_cells -high $::tech(tie_high) -low $::tech(tie_low)
set_thread_count $threads

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

read_rtl -top lcu_top {*}$sources
set_reset_inputs {rst_n ring_rst_n}

# Every unit keeps its instance path in the cell names, which the floorplan and
# the reports go by, while logic is still optimised across the borders.
set_keep_hierarchy -all -across

# Registers stay one for one with the RTL and store its polarity, so that the
# register-level checks can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/lcu_func.sdc

# The clock gates are instantiated cells and must survive even where an enable
# is constant in some configuration.
set clock_gates [get_cells -hierarchical u_cell]
puts "clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

file delete -force $build/1_synth_stages
synthesize -stages $build/1_synth_stages

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

file mkdir $build/reports
write_netlist -flat -paths $build/1_synth.v
report_results                       > $build/reports/1_synth_results.txt
report_cell_usage                    > $build/reports/1_synth_cells.txt
report_cell_usage -flat              > $build/reports/1_synth_cells_flat.txt
report_design_area                   > $build/reports/1_synth_area.txt
report_wns -digits 1                 > $build/reports/1_synth_wns.txt
report_tns -digits 1                 >> $build/reports/1_synth_wns.txt
report_checks -path_count 20 -group_path_count 5 -digits 1 > $build/reports/1_synth_paths.txt
report_check_types -max_slew -max_capacitance -violators > $build/reports/1_synth_drv.txt

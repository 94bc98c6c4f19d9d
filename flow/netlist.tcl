# -----------------------------------------------------------------------------
# netlist.tcl    Logic netlist of a saved layout stage
# -----------------------------------------------------------------------------

source flow/setup.tcl

set stage $::env(STAGE)
read_db $::build/$stage.odb

# Taps and fillers carry no logic and have no timing view
set physical [concat $::tech(tap_cell) $::tech(fill_cells)]
write_verilog -remove_cells $physical $::build/$stage.v

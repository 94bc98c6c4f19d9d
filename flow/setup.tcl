# -----------------------------------------------------------------------------
# setup.tcl    Libraries, corners and design loading for every stage
# -----------------------------------------------------------------------------

set ::build   [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/lcu"}]
set ::threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set ::sdc     [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/lcu_func.sdc"}]
source $::build/tech/tech.tcl

set_thread_count $::threads

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at the fast one. The macros
# have one view, read once a corner; the timer warns that it was read before
# but binds it to both corners.
define_corners slow fast
foreach corner {slow fast} {
    foreach library $::tech(libs,$corner) {
        read_liberty -corner $corner $library
    }
}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

read_lef $::tech(tech_lef)
foreach lef [concat $::tech(cell_lefs) $::tech(macro_lefs)] {
    read_lef $lef
}

# SLVT stays barred until a stage swaps cells under the share limit; the
# delay cells are freed only around hold repair.
set_dont_use [concat $::tech(dont_use) $::tech(slvt_cells)]

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# Reads a stage result (.v from synthesis, else .odb), then the constraints and
# the wire model. A netlist has no tracks yet, so the floorplan sets the
# routing layers once it has made them.
proc load_design {file} {
    if {[file extension $file] eq ".v"} {
        read_verilog $file
        link_design lcu_top
    } else {
        read_db $file
        set_routing_layers -signal $::tech(signal_layers) -clock $::tech(clock_layers)
    }
    read_sdc $::sdc
    source $::build/tech/rc.tcl
}

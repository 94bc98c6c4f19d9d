# -----------------------------------------------------------------------------
# views.tcl    Hand-off views of the routed block
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
set ::build   [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/lcu"}]
set ::threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set view  $::env(VIEW)
set views $::build/views
file mkdir $views

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

if {$view eq "abstract"} {
    read_db $::build/6_final.odb
    write_abstract_lef $views/lcu.lef
    exit
}

# -----------------------------------------------------------------------------
# Mode constraints
# -----------------------------------------------------------------------------

# The port delays refer to a register near the mean clock arrival, which is
# chosen over both corners with the final parasitics, as in the final stage.
if {$view in {func shift}} {
    source flow/setup.tcl
    read_db $::build/6_final.odb
    foreach corner {slow fast} {
        read_spef -corner $corner $::build/6_final.spef
    }
    read_sdc constraints/lcu_$view.sdc
    write_sdc -no_timestamp $views/lcu_$view.sdc
    exit
}

# -----------------------------------------------------------------------------
# Timing model of one corner
# -----------------------------------------------------------------------------

# One corner a session, because with several loaded the slow corner's figures
# leak into the other models (the fast one got the slow minimum period). The
# constraints leave the input drivers out, since the parent's netlist has them.
source $::build/tech/tech.tcl
set_thread_count $::threads

set corner [dict get {SS slow TT typical FF fast} $view]
define_corners $corner
foreach library $::tech(libs,$corner) {
    read_liberty -corner $corner $library
}

read_db $::build/6_final.odb
read_spef -corner $corner $::build/6_final.spef
read_sdc $::env(SDC)

write_timing_model -corner $corner -library_name lcu_$view -cell_name lcu_top $views/lcu_$view.lib

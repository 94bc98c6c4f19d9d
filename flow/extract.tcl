# -----------------------------------------------------------------------------
# extract.tcl    OpenRCX extraction of a routed stage
# -----------------------------------------------------------------------------

set build $::env(BUILD)
set stage $::env(STAGE)
source $build/tech/tech.tcl
set_thread_count $::env(THREADS)

# The libraries give the units of the wire set-up
foreach library $::tech(libs,slow) {
    read_liberty $library
}
read_lef $::tech(tech_lef)
foreach lef [concat $::tech(cell_lefs) $::tech(macro_lefs)] {
    read_lef $lef
}
read_def $build/$stage.def

# The rules hold no via resistance, so extraction takes the per-cut values
# that the wire set-up puts into the technology.
source $build/tech/rc.tcl
extract_parasitics -ext_model_file $::tech(platform)/rcx_patterns.rules
write_spef $build/$stage.spef

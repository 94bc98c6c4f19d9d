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

# -----------------------------------------------------------------------------
# Stage reports and fill
# -----------------------------------------------------------------------------

# Runs each command and appends what it prints to a report
proc report_to {file args} {
    foreach command $args {
        tee -append -file $file $command
    }
}

# Counts the markers of a rule check report
proc drc_count {file} {
    set stream [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
    return $count
}

# Fills the rows. Gaps take a filler of the threshold flavour of their
# neighbours, so the RVT list of the set-up is widened to LVT and SLVT.
proc place_fillers {} {
    set fillers {}
    foreach cell $::tech(fill_cells) {
        foreach flavour {R L SL} {
            lappend fillers [regsub {_R$} $cell _$flavour]
        }
    }
    filler_placement $fillers
    global_connect
    check_placement
}

# Gcell edges over the held-back capacity. The router writes its congestion
# report only while such edges are left, and ends without an error.
proc overflow_edges {report} {
    if {![file exists $report]} {
        return 0
    }
    return [drc_count $report]
}

# Edges short of real tracks by the router's last overflow line of a log,
# or -1 when the log holds none. An incremental route says only whether the
# edges over the held-back share have free tracks.
proc tracks_short {log} {
    set short -1
    if {[file exists $log]} {
        set stream [open $log]
        foreach line [split [read $stream] "\n"] {
            if {[regexp {Overflow.* ([0-9]+) edges short of tracks} $line -> count]} {
                set short $count
            } elseif {[regexp {gcell edges exceed the adjusted capacity .*; all have free tracks} $line]} {
                set short 0
            }
        }
        close $stream
    }
    return $short
}

# Stops a stage on any edge short of real tracks, and on more than two edges
# over the capacity held back for the detailed router. The router leaves an
# edge over the held-back share alone once its real tracks are free, and the
# detailed route that follows must end clean. A log without the router's
# overflow line counts every edge as short.
proc check_overflow {stage report log} {
    set edges [overflow_edges $report]
    set short [tracks_short $log]
    if {$short < 0 && $edges > 0} {
        set short $edges
    }
    puts "global route overflow: $edges gcell edges over the held-back capacity, [expr {max($short, 0)}] short of tracks"
    if {$short > 0 || $edges > 2} {
        error "$stage: $edges gcell edges over capacity after global routing, see $report"
    }
}

source [file join [file dirname [info script]] route_adjustments.tcl]

# Extracts a routed stage, reads its parasitics at both corners and writes
# its slack, path and limit reports. OpenRCX extracts the saved DEF with the
# kit's rules, as sign-off does, because the place-and-route tool's own
# extraction read 10% more wire capacitance and 25 ps less setup slack.
proc report_routed {stage} {
    set reports $::build/reports
    exec env BUILD=$::build STAGE=$stage THREADS=$::threads \
        openroad -no_init -no_splash -exit flow/extract.tcl >& $::build/logs/${stage}_extract.log
    foreach corner {slow fast} {
        read_spef -corner $corner $::build/$stage.spef
    }
    read_sdc $::sdc

    set slack_report $reports/${stage}_slack.rpt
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
        -digits 1 > $reports/${stage}_paths.rpt
    report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} \
        -digits 1 >> $reports/${stage}_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
}

# -----------------------------------------------------------------------------
# hold_buffers.tcl    Hold buffer census and hold slack before repair
# -----------------------------------------------------------------------------

# Steps run in the order before, route, census; the later ones read what the
# step before wrote.
set ::clock_tree_built 1
source flow/setup.tcl

set step    $::env(HOLD_STEP)
set reports $::build/reports
set work    $reports/hold
file mkdir $work
set margins {0 5 10 15 20}

# -----------------------------------------------------------------------------
# Endpoint classes
# -----------------------------------------------------------------------------

source scripts/hold_classes.tcl

proc slack_bin {slack} {
  if {![string is double -strict $slack]} {
    return >=20
  }
  foreach {limit bin} {0 <0 5 0-5 10 5-10 15 10-15 20 15-20} {
    if {$slack < $limit} {
      return $bin
    }
  }
  return >=20
}

# Endpoint to {slack class} of a slack list
proc read_classes {file} {
  set classes [dict create]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[string index $line 0] ne "#"} {
      dict set classes [lindex $line 0] [list [lindex $line 2] [lindex $line 3]]
    }
  }
  close $stream
  return $classes
}

# -----------------------------------------------------------------------------
# Repair sweeps on the clock tree stage
# -----------------------------------------------------------------------------

# HOLD_STEP=before takes the clock tree stage's hold buffers out and records
# the hold slack of every endpoint; HOLD_STEP=route keeps them, as the route
# stage does. Both then repair at each margin in turn on global routes.
if {$step eq "before" || $step eq "route"} {
  load_design $::build/4_cts.odb
  set block [ord::get_db_block]

  set names {}
  foreach inst [hold_instances] {
    lappend names [$inst getName]
  }
  if {$step eq "before"} {
    set stream [open $work/cts_hold_buffers.txt w]
    puts $stream [join $names \n]
    close $stream
    # remove_buffers with no cells would strip every buffer, the trees too
    set cells_before [llength [$block getInsts]]
    if {[llength $names] > 0} {
      remove_buffers [get_cells $names]
    }
    set removed [expr {$cells_before - [llength [$block getInsts]]}]
  }

  # Same layer adjustments as the route stage
  set_route_adjustments
  global_route
  estimate_parasitics -global_routing
  read_sdc $::sdc

  if {$step eq "before"} {
    set stream [open $work/before_repair.txt w]
    puts $stream "# 4_cts.odb less $removed of [llength $names] hold buffers, global route parasitics"
    puts $stream "# endpoint  startpoint  slack_ps  class"
    dict for {endpoint entry} [hold_ends 40] {
      lassign $entry startpoint slack
      puts $stream [format "%s %s %.2f {%s}" $endpoint $startpoint $slack [end_class $endpoint $startpoint]]
    }
    close $stream
  }

  # Buffers added so far are classed by the pre-repair class of their worst
  # endpoint. The margins rise in turn, so each count is cumulative.
  set classes [read_classes $work/before_repair.txt]
  set kept [dict create]
  foreach name $names {
    dict set kept $name 1
  }

  set stream [open $work/${step}_sweep.txt w]
  puts $stream "# margin_ps  added_buffers  worst_hold_ps  {class count ...}"
  unset_dont_use $::tech(hold_cells)
  foreach margin $margins {
    repair_timing -hold -hold_margin $margin
    set counts [dict create]
    set total 0
    foreach inst [hold_instances] {
      if {$step eq "route" && [dict exists $kept [$inst getName]]} {
        continue
      }
      dict incr counts [buffer_class $inst $classes]
      incr total
    }
    puts $stream [format "%3d %6d %8.2f {%s}" $margin $total [worst_slack -min] $counts]
    flush $stream
  }
  close $stream
  exit
}

# -----------------------------------------------------------------------------
# Census of the routed stage
# -----------------------------------------------------------------------------

if {$step eq "census"} {
  load_design $::build/5_route.odb
  set block [ord::get_db_block]
  foreach corner {slow fast} {
    read_spef -corner $corner $::build/5_route.spef
  }
  read_sdc $::sdc

  set stream [open $work/cts_hold_buffers.txt]
  set cts_names [dict create]
  foreach name [split [string trim [read $stream]] \n] {
    dict set cts_names $name 1
  }
  close $stream
  set before [read_classes $work/before_repair.txt]
  set final [hold_ends 1000]
  set stream [open $work/final_slack.txt w]
  puts $stream "# 5_route.odb with 5_route.spef at both corners"
  puts $stream "# endpoint  startpoint  slack_ps  class"
  dict for {endpoint entry} $final {
    lassign $entry startpoint slack
    if {$slack < 40} {
      puts $stream [format "%s %s %.2f {%s}" $endpoint $startpoint $slack [end_class $endpoint $startpoint]]
    }
  }
  close $stream

  # One line a buffer, classed by the endpoint of least final slack
  set by_stage [dict create]
  set by_slack [dict create]
  set stream [open $work/census.txt w]
  puts $stream "# buffer  master  stage  endpoints  class  endpoint  final_slack_ps  before_slack_ps"
  foreach inst [hold_instances] {
    set name [$inst getName]
    set stage [expr {[dict exists $cts_names $name] ? "cts" : "route"}]
    set worst ""
    set worst_slack 1e9
    set class "unconstrained"
    set ends [endpoints_of $inst]
    foreach endpoint $ends {
      if {![dict exists $final $endpoint]} {
        continue
      }
      lassign [dict get $final $endpoint] startpoint slack
      if {$slack < $worst_slack} {
        set worst $endpoint
        set worst_slack $slack
        set class [end_class $endpoint $startpoint]
      }
    }
    set before_slack [expr {[dict exists $before $worst] ? [lindex [dict get $before $worst] 0] : ">40"}]
    dict incr by_stage [list $class $stage]
    dict incr by_slack [list $class [slack_bin $before_slack]]
    puts $stream [format "%s %s %s %d {%s} %s %.2f %s" $name [[$inst getMaster] getName] $stage \
      [llength $ends] $class [expr {$worst eq "" ? "-" : $worst}] $worst_slack $before_slack]
  }
  close $stream

  # ---------------------------------------------------------------------------
  # Summary
  # ---------------------------------------------------------------------------

  set classes {}
  dict for {key count} $by_stage {
    lappend classes [lindex $key 0]
  }
  set classes [lsort -unique $classes]
  set totals {}
  foreach class $classes {
    set total 0
    foreach stage {cts route} {
      if {[dict exists $by_stage [list $class $stage]]} {
        incr total [dict get $by_stage [list $class $stage]]
      }
    }
    lappend totals [list $class $total]
  }
  set classes [lmap entry [lsort -integer -decreasing -index 1 $totals] {lindex $entry 0}]

  set summary [open $reports/hold_census.txt w]
  puts $summary "Hold buffers of 5_route.odb by the class of the endpoint they feed"
  puts $summary "(the endpoint of least extracted hold slack in each buffer's fanout cone)\n"
  puts $summary [format "%-22s %6s %6s %6s" class cts route total]
  foreach class $classes {
    set row {}
    foreach stage {cts route} {
      lappend row [count_of $by_stage [list $class $stage]]
    }
    puts $summary [format "%-22s %6d %6d %6d" $class {*}$row [expr [join $row +]]]
  }

  puts $summary "\nHold buffers by the pre-repair hold slack of that endpoint (ps)\n"
  puts $summary [format "%-22s %6s %6s %6s %6s %6s %6s" class <0 0-5 5-10 10-15 15-20 >=20]
  foreach class $classes {
    set row [lmap bin {<0 0-5 5-10 10-15 15-20 >=20} {count_of $by_slack [list $class $bin]}]
    puts $summary [format "%-22s %6d %6d %6d %6d %6d %6d" $class {*}$row]
  }

  # Endpoints under each margin before any repair
  set need [dict create]
  dict for {endpoint entry} [read_classes $work/before_repair.txt] {
    lassign $entry slack class
    foreach margin $margins {
      if {$slack < $margin} {
        dict incr need [list $class $margin]
      }
    }
  }
  set need_classes [lsort -unique [lmap key [dict keys $need] {lindex $key 0}]]
  puts $summary "\nEndpoints under each hold margin before any repair\n"
  puts $summary [format "%-22s %6s %6s %6s %6s %6s" class {*}$margins]
  foreach class $need_classes {
    set row [lmap margin $margins {count_of $need [list $class $margin]}]
    puts $summary [format "%-22s %6d %6d %6d %6d %6d" $class {*}$row]
  }

  foreach {sweep title} {before "Buffers added at each margin, clock tree stage's hold buffers taken out"
                         route "Buffers added at each margin, clock tree stage's buffers kept"} {
    set added [dict create]
    set worst {}
    set stream [open $work/${sweep}_sweep.txt]
    while {[gets $stream line] >= 0} {
      if {[string index $line 0] eq "#"} {
        continue
      }
      lassign $line margin total slack counts
      dict set added [list total $margin] $total
      lappend worst [format %.1f $slack]
      dict for {class count} $counts {
        dict set added [list $class $margin] $count
      }
    }
    close $stream
    puts $summary "\n$title\n"
    puts $summary [format "%-22s %6s %6s %6s %6s %6s" margin {*}$margins]
    foreach class [concat $need_classes total] {
      set row [lmap margin $margins {count_of $added [list $class $margin]}]
      puts $summary [format "%-22s %6d %6d %6d %6d %6d" $class {*}$row]
    }
    puts $summary [format "%-22s %6s %6s %6s %6s %6s" "worst hold after (ps)" {*}$worst]
  }
  close $summary
}

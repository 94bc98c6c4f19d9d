# -----------------------------------------------------------------------------
# layout_figures.tcl    Timing, clock and RC figures of a layout stage
# -----------------------------------------------------------------------------

set build   $::env(BUILD)
set layout  $::env(LAYOUT)
set figures $::env(FIGURES)
source $build/tech/tech.tcl
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] timing_setup.tcl]
set corners {slow typical fast}
load_layout $layout $corners

# Behind a tree the clocks are propagated and the port budgets follow it
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc $::env(SDC)
source $build/tech/rc.tcl

set stream [open $figures w]
puts $stream "layout $layout"

proc figure {name value} {
  puts $::stream [format "%-36s %s" $name $value]
}

proc captured {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [sta::redirect_string_end]
}

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# A routed layout is extracted with the kit's rules, anything earlier is
# estimated with the wire values of the technology set-up. The extraction
# reaches the timer only through a SPEF file.
if {$::env(EXTRACT)} {
  set spef [file rootname $figures].spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  file delete $spef
  figure parasitics extracted
} else {
  estimate_parasitics -placement
  figure parasitics estimated
}

# -----------------------------------------------------------------------------
# Slack by corner
# -----------------------------------------------------------------------------

proc worst_slack_of {corner min_max} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack -scenes $corner] {
    set slack [$path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

foreach corner $corners {
  figure setup_wns_ps.$corner [ps [worst_slack_of $corner max]]
  figure hold_wns_ps.$corner [ps [worst_slack_of $corner min]]
}

# -----------------------------------------------------------------------------
# Clock trees by corner
# -----------------------------------------------------------------------------

# Insertion delay is the network latency at register and macro clock pins,
# skew the spread between its earliest and latest value, both rise to rise.
if {$::env(CLOCK_TREE)} {
  foreach corner $corners {
    foreach clock {clk ring_clk} {
      set text [captured [list report_clock_latency -clocks $clock -scenes $corner -digits 2]]
      if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency\s*\n\s*(-?[\d.]+) skew} $text -> early late spread]} {
        error "no clock latency of $clock at $corner in:\n$text"
      }
      figure insertion_min_ps.$clock.$corner $early
      figure insertion_max_ps.$clock.$corner $late
      figure skew_ps.$clock.$corner $spread
    }
  }
}

# -----------------------------------------------------------------------------
# Wire delay of the worst paths
# -----------------------------------------------------------------------------

# Worst wire delay of a net arc over its transitions and analysis points
proc wire_delay {driver load} {
  set worst 0.0
  foreach edge [get_timing_edges -from $driver -to $load] {
    foreach arc [$edge timing_arcs] {
      foreach delay [$edge arc_delays $arc] {
        set worst [expr {max($worst, $delay)}]
      }
    }
  }
  return $worst
}

# Net arcs of the data part of a path. The pins come from the endpoint
# backwards and run on through the launching clock tree, which is left out.
proc wire_arcs {path} {
  set start [[$path start_path] pin]
  set arcs {}
  set load ""
  foreach pin [$path pins] {
    if {$load ne ""} {
      foreach edge [get_timing_edges -from $pin -to $load] {
        if {[$edge role] eq "wire"} {
          lappend arcs [list $pin $load]
          break
        }
      }
    }
    if {$pin eq $start} {
      break
    }
    set load $pin
  }
  return $arcs
}


# Signed mean, mean absolute and 95th percentile (nearest rank) of the
# estimated against the extracted value, relative and in ps, over the pairs
# whose extracted value is above zero
proc error_figures {name pairs} {
  set relative {}
  set absolute {}
  foreach pair $pairs {
    lassign $pair extracted estimated
    if {$extracted > 0} {
      lappend relative [expr {$estimated / $extracted - 1}]
      lappend absolute [expr {abs($estimated - $extracted)}]
    }
  }
  set count [llength $relative]
  if {$count == 0} {
    error "no $name with an extracted delay"
  }
  set sum 0.0
  set magnitudes {}
  foreach error $relative {
    set sum [expr {$sum + $error}]
    lappend magnitudes [expr {abs($error)}]
  }
  set rank [expr {max(0, int(ceil(0.95 * $count)) - 1)}]
  figure ${name}_error_pct.mean     [format %.2f [expr {100 * $sum / $count}]]
  figure ${name}_error_pct.abs_mean [format %.2f [expr {100 * [tcl::mathop::+ 0.0 {*}$magnitudes] / $count}]]
  figure ${name}_error_pct.abs_p95  [format %.2f [expr {100 * [lindex [lsort -real $magnitudes] $rank]}]]
  figure ${name}_error_ps.abs_mean  [format %.3f [expr {[tcl::mathop::+ 0.0 {*}$absolute] / $count}]]
  figure ${name}_error_ps.abs_p95   [format %.3f [lindex [lsort -real $absolute] $rank]]
}

# Arrival of the capturing clock at every timed endpoint, hold at the fast
# corner and setup at the slow one
proc clock_arrivals {} {
  set arrivals [dict create]
  foreach {corner check} {fast min slow max} {
    foreach path_end [find_timing_paths -path_delay $check -group_path_count 100000 \
                        -endpoint_path_count 1 -scenes $corner] {
      set clock_path [$path_end target_clk_path]
      if {$clock_path ne "NULL"} {
        dict set arrivals $corner [get_full_name [$clock_path pin]] [$clock_path arrival]
      }
    }
  }
  return $arrivals
}

# Extracted and estimated wire delay of each path in ps, summed over its
# net arcs from two arrays of arc delays in seconds
proc path_pairs {paths extracted_name estimated_name} {
  upvar 1 $extracted_name extracted $estimated_name estimated
  set pairs {}
  foreach arcs $paths {
    set sum_extracted 0.0
    set sum_estimated 0.0
    foreach arc $arcs {
      set sum_extracted [expr {$sum_extracted + $extracted($arc)}]
      set sum_estimated [expr {$sum_estimated + $estimated($arc)}]
    }
    lappend pairs [list [expr {$sum_extracted * 1e12}] [expr {$sum_estimated * 1e12}]]
  }
  return $pairs
}

# Paths are picked on the extracted routes, and the same net arcs are then
# timed again on the estimate that the flow uses before routing.
if {$::env(EXTRACT)} {
  set count $::env(PATH_COUNT)
  set slow [sta::find_scene slow]
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
                      -sort_by_slack -scenes slow] {
    lappend ends [list [$path_end slack] [$path_end path]]
  }
  set ends [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]]

  set paths {}
  foreach entry $ends {
    lappend paths [wire_arcs [lindex $entry 1]]
  }
  foreach arcs $paths {
    foreach arc $arcs {
      set extracted($arc) [wire_delay {*}$arc]
    }
  }
  lassign [total_capacitance $slow] extracted_wire extracted_total
  set extracted_clock [clock_arrivals]

  estimate_parasitics -placement
  foreach arc [array names extracted] {
    set estimated($arc) [wire_delay {*}$arc]
  }
  lassign [total_capacitance $slow] estimated_wire estimated_total
  set estimated_clock [clock_arrivals]

  set path_pairs [path_pairs $paths extracted estimated]
  set path_file [open [file rootname $figures].paths w]
  puts $path_file "# path  arcs  extracted_ps  estimated_ps"
  set index 0
  foreach arcs $paths pair $path_pairs {
    puts $path_file [format "%5d %4d %10.3f %10.3f" $index [llength $arcs] \
      [format %.2f [lindex $pair 0]] [format %.2f [lindex $pair 1]]]
    incr index
  }
  close $path_file

  figure correlation_paths [llength $paths]
  figure correlation_arcs [array size extracted]
  figure wire_cap_ff.extracted [format %.1f $extracted_wire]
  figure wire_cap_ff.estimated [format %.1f $estimated_wire]
  figure net_cap_ff.extracted [format %.1f $extracted_total]
  figure net_cap_ff.estimated [format %.1f $estimated_total]

  # Error statistics per path and per distinct net arc of the paths
  error_figures wire_delay $path_pairs
  set arc_pairs {}
  foreach arc [array names extracted] {
    lappend arc_pairs [list [expr {$extracted($arc) * 1e12}] [expr {$estimated($arc) * 1e12}]]
  }
  error_figures arc_delay $arc_pairs

  # Estimated less extracted clock arrival at the capturing pins
  foreach corner {fast slow} {
    set errors {}
    dict for {pin arrival} [dict get $extracted_clock $corner] {
      if {[dict exists $estimated_clock $corner $pin]} {
        lappend errors [expr {([dict get $estimated_clock $corner $pin] - $arrival) * 1e12}]
      }
    }
    set count [llength $errors]
    set magnitudes [lsort -real [lmap error $errors {expr {abs($error)}}]]
    set rank [expr {max(0, int(ceil(0.95 * $count)) - 1)}]
    figure clock_arrival_pins.$corner $count
    figure clock_arrival_error_ps.$corner.mean    [format %.2f [expr {[tcl::mathop::+ 0.0 {*}$errors] / $count}]]
    figure clock_arrival_error_ps.$corner.abs_p95 [format %.2f [lindex $magnitudes $rank]]
  }

  # The same net arcs on the estimate of the route stage, which repairs on
  # global routes with the per-layer values
  route_globally_again
  estimate_parasitics -global_routing
  foreach arc [array names extracted] {
    set global_route($arc) [wire_delay {*}$arc]
  }
  error_figures global_route_wire_delay [path_pairs $paths extracted global_route]
  lassign [total_capacitance $slow] global_wire global_total
  figure global_route_wire_cap_ff.estimated [format %.1f $global_wire]
  figure global_route_net_cap_ff.estimated [format %.1f $global_total]
}

close $stream

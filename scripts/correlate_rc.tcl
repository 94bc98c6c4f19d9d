# -----------------------------------------------------------------------------
# correlate_rc.tcl    Extraction, estimate lengths and wire delays
# -----------------------------------------------------------------------------

set build  $::env(BUILD)
set work   $::env(WORK)
source $build/tech/tech.tcl
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] timing_setup.tcl]
set corners {slow typical fast}
load_layout $::env(LAYOUT) $corners

set ::clock_tree_built 1
read_sdc $::env(SDC)

# The extraction rules hold no via resistance, so extraction takes the kit's
# per-cut values from the technology, where this set-up puts them.
source $::env(KIT_RC)

# -----------------------------------------------------------------------------
# Extraction and estimate lengths
# -----------------------------------------------------------------------------

# The placement estimate prices horizontal and vertical wire apart. With
# 1 fF/um on one direction and next to nothing on the other, the wire
# capacitance of each net reads as its estimated length in that direction.
proc estimated_lengths {direction} {
  set unit [expr {$direction eq "h" ? {-h_capacitance 1 -v_capacitance 1e-9} : {-h_capacitance 1e-9 -v_capacitance 1}}]
  foreach kind {-signal -clock} {
    set_wire_rc $kind -h_resistance 1e-3 -v_resistance 1e-3 {*}$unit
  }
  estimate_parasitics -placement
  set lengths {}
  foreach net [get_nets *] {
    dict set lengths [get_full_name $net] [expr {[$net wire_capacitance slow max] * 1e15}]
  }
  return $lengths
}

if {$::env(MODE) eq "extract"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $work/extracted.spef

  set horizontal [estimated_lengths h]
  set vertical   [estimated_lengths v]
  set stream [open $work/estimated.txt w]
  puts $stream "# net  horizontal_um  vertical_um"
  dict for {name length} $horizontal {
    puts $stream [format "%s %.4f %.4f" $name $length [dict get $vertical $name]]
  }
  close $stream
  exit
}

# -----------------------------------------------------------------------------
# Net arcs of the worst paths
# -----------------------------------------------------------------------------

# The same paths, net arcs and worst-arc rule as the layout check, so that
# a trial table is measured as the check will measure it.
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

# Location of a pin in um, a port's from its first pin shape
proc location {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    lassign [$iterm getAvgXY] valid x y
  } else {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc fanout {net} {
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
}


read_spef $work/extracted.spef
set slow [sta::find_scene slow]

# Macro outlines, for the distance of each arc to the SRAMs
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set stream [open $work/macros.txt w]
puts $stream "# instance  x_min  y_min  x_max  y_max (um)"
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $stream [format "%s %.3f %.3f %.3f %.3f" [$inst getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
close $stream

set count $::env(PATH_COUNT)
set ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
                    -sort_by_slack -scenes slow] {
  lappend ends [list [$path_end slack] [$path_end path]]
}
set ends [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]]

# One line per arc of each path, with what the statistics are binned by
set arcs {}
set stream [open $work/arcs.txt w]
puts $stream "# path  net  load  fanout  driver_x  driver_y  load_x  load_y  extracted_ps"
set index 0
foreach entry $ends {
  foreach arc [wire_arcs [lindex $entry 1]] {
    lassign $arc driver load
    set net [get_nets -of_objects $load]
    puts $stream [format "%d %s %s %d %s %s %.4f" $index [get_full_name $net] [get_full_name $load] [fanout $net] \
      [join [location $driver]] [join [location $load]] [expr {[wire_delay {*}$arc] * 1e12}]]
    lappend arcs $arc
  }
  incr index
}
lassign [total_capacitance $slow] wire total
puts $stream "# capacitance_ff $wire $total"
close $stream

# -----------------------------------------------------------------------------
# Clock arrival at the registers
# -----------------------------------------------------------------------------

# Arrival of the capturing clock at every timed endpoint, hold at the fast
# corner and setup at the slow one. The clock edge is in both the extracted
# and the estimated figure and drops out of their difference.
proc clock_arrivals {file} {
  set stream [open $file w]
  puts $stream "# corner  check  pin  arrival_ps"
  foreach {corner check} {fast min slow max} {
    foreach path_end [find_timing_paths -path_delay $check -group_path_count 100000 \
                        -endpoint_path_count 1 -scenes $corner] {
      set clock_path [$path_end target_clk_path]
      if {$clock_path eq "NULL"} {
        continue
      }
      puts $stream [format "%s %s %s %.4f" $corner $check [get_full_name [$clock_path pin]] \
        [expr {[$clock_path arrival] * 1e12}]]
    }
  }
  close $stream
}

set clocked $::env(CLOCK_RCS)
if {$clocked ne ""} {
  clock_arrivals $work/clock_extracted.txt
}

# -----------------------------------------------------------------------------
# Trial tables
# -----------------------------------------------------------------------------

# The global-route estimate needs global routes of the layout
set estimate [expr {[info exists ::env(ESTIMATE)] ? $::env(ESTIMATE) : "placement"}]
if {$estimate eq "global_route"} {
  route_globally_again
} elseif {$estimate ne "placement"} {
  error "ESTIMATE is $estimate, not placement or global_route"
}

# One pass over the arcs for each table, in the order of arcs.txt
foreach trial $::env(TRIAL_RCS) {
  source $trial
  estimate_parasitics [dict get {placement -placement global_route -global_routing} $estimate]
  set stream [open [file rootname $trial].arcs w]
  lassign [total_capacitance $slow] wire total
  puts $stream "# capacitance_ff $wire $total"
  foreach arc $arcs {
    puts $stream [format "%.4f" [expr {[wire_delay {*}$arc] * 1e12}]]
  }
  close $stream
  if {$trial in $clocked} {
    clock_arrivals [file rootname $trial].clock
  }
}

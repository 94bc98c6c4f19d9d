# -----------------------------------------------------------------------------
# correlate_rc.tcl    Extraction, estimate lengths and path wire delay
# -----------------------------------------------------------------------------

set build  $::env(BUILD)
set work   $::env(WORK)
source $build/tech/tech.tcl
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::tech(libs,$corner) {
    read_liberty -corner $corner $library
  }
}
read_lef $::tech(tech_lef)
foreach lef [concat $::tech(cell_lefs) $::tech(macro_lefs)] {
  read_lef $lef
}
read_def $::env(LAYOUT)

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
# Wire delay of the worst paths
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

read_spef $work/extracted.spef
set count $::env(PATH_COUNT)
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

# One pass over the paths for each trial table
foreach trial $::env(TRIAL_RCS) {
  source $trial
  estimate_parasitics -placement
  set stream [open [file rootname $trial].paths w]
  puts $stream "# path  extracted_ps  estimated_ps"
  set index 0
  foreach arcs $paths {
    set sum_extracted 0.0
    set sum_estimated 0.0
    foreach arc $arcs {
      set sum_extracted [expr {$sum_extracted + $extracted($arc)}]
      set sum_estimated [expr {$sum_estimated + [wire_delay {*}$arc]}]
    }
    puts $stream [format "%5d %10.4f %10.4f" $index [expr {$sum_extracted * 1e12}] [expr {$sum_estimated * 1e12}]]
    incr index
  }
  close $stream
}

# -----------------------------------------------------------------------------
# clock_slew.tcl    Slew at every clock pin of a routed layout
# -----------------------------------------------------------------------------

set build  $::env(BUILD)
set layout $::env(LAYOUT)
set slews  $::env(SLEWS)
set mode   $::env(MODE)
source $build/tech/tech.tcl
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] timing_setup.tcl]
set corners {slow typical fast}
load_layout $layout $corners

set ::clock_tree_built 1
read_sdc $::env(SDC)
source $build/tech/rc.tcl

set spef [file rootname $slews].spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
file delete $spef

# -----------------------------------------------------------------------------
# Clock network
# -----------------------------------------------------------------------------

# Every input pin reached from a clock port, through buffers, inverters,
# clock gates and other logic such as muxes, up to the registers and SRAMs.
# Kinds: register, gate, sram, buffer, other.
proc clock_pins {} {
  set found {}
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend pending [get_nets [get_full_name $source]]
    }
  }
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set instance [get_cells -of_objects $pin]
      set master [get_property $instance ref_name]
      set cell [get_lib_cells -of_objects $instance]
      set sequential [llength [get_pins -quiet -of_objects $instance -filter "is_register_clock == 1"]]
      if {[string match ICG* $master]} {
        set kind gate
      } elseif {[string match fakeram* $master]} {
        set kind sram
      } elseif {[get_property $pin is_register_clock]} {
        set kind register
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set kind buffer
      } else {
        set kind other
      }
      lappend found [list $kind $pin]
      if {$kind in {gate buffer} || ($kind eq "other" && !$sequential)} {
        foreach output [get_pins -of_objects $instance -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {$next ne ""} {
            lappend pending $next
          }
        }
      }
    }
  }
  return $found
}

# Clock pins of the timer's own clock network and of every register that
# the walk above did not reach
proc missed_pins {found} {
  set reached {}
  foreach entry $found {
    dict set reached [get_full_name [lindex $entry 1]] 1
  }
  set missed {}
  foreach pin [concat [get_pins -hierarchical * -filter "direction == input"] [all_registers -clock_pins]] {
    set name [get_full_name $pin]
    if {[dict exists $reached $name]} {
      continue
    }
    if {[get_property $pin is_register_clock] || [llength [get_property $pin clocks]]} {
      lappend missed $name
      dict set reached $name 1
    }
  }
  return $missed
}

# Worse of the rising and falling late slew at one scene, in ps
proc pin_slew {pin scene} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge [list $scene] max 0 3]
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

proc percentile {sorted fraction} {
  set index [expr {int(ceil($fraction * [llength $sorted])) - 1}]
  return [lindex $sorted [expr {max($index, 0)}]]
}

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

set pins [clock_pins]
set stream [open $slews w]
puts $stream "# Clock pin slews, written by scripts/clock_slew.tcl"
puts $stream "layout $layout"
puts $stream "mode $mode"

proc figure {name value} {
  puts $::stream [format "%-44s %s" $name $value]
}

set kinds {register gate sram buffer other}
set slowest 20
foreach kind $kinds {
  set count($kind) 0
}
foreach entry $pins {
  incr count([lindex $entry 0])
}
foreach kind $kinds {
  figure clock_pins.$mode.$kind $count($kind)
}
set missed [missed_pins $pins]
figure clock_pins.$mode.missed [llength $missed]
set rank 0
foreach name [lrange $missed 0 9] {
  figure clock_pin_missed.$mode.[incr rank] $name
}

foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach kind [concat $kinds all] {
    set values($kind) {}
    set worst($kind) {-1 ""}
  }
  set unmeasured 0
  set ranked {}
  foreach entry $pins {
    lassign $entry kind pin
    set slew [pin_slew $pin $scene]
    if {$slew <= 0.0} {
      incr unmeasured
    }
    lappend ranked [list $slew [get_full_name $pin]]
    foreach group [list $kind all] {
      lappend values($group) $slew
      if {$slew > [lindex $worst($group) 0]} {
        set worst($group) [list $slew [get_full_name $pin]]
      }
    }
  }
  foreach kind [concat $kinds all] {
    set sorted [lsort -real $values($kind)]
    if {![llength $sorted]} {
      continue
    }
    set prefix clock_slew_ps.$mode.$corner.$kind
    figure $prefix.max [format %.2f [lindex $sorted end]]
    figure $prefix.p99 [format %.2f [percentile $sorted 0.99]]
    figure $prefix.p50 [format %.2f [percentile $sorted 0.50]]
    figure clock_slew_pin.$mode.$corner.$kind [lindex $worst($kind) 1]
  }
  figure clock_pins.$mode.$corner.unmeasured $unmeasured

  # The slowest pins by name, so that the check can name each one over the limit
  set rank 0
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 $slowest-1] {
    lassign $entry slew name
    figure clock_slew_rank.$mode.$corner.[incr rank] [format "%.2f %s" $slew $name]
  }
}

close $stream

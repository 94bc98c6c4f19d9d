# -----------------------------------------------------------------------------
# scan_en_tree.tcl    Scan enable buffer tree and worst setup paths
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/setup.tcl

set stage  $::env(STAGE)
set report $::env(REPORT)
set count  1000
load_design $::build/$stage.odb
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# A stage with its own SPEF is timed on it. An earlier stage is routed
# globally with the route stage's layer adjustments and timed on that
# estimate. The database is not written back.
set spef $::build/$stage.spef
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted, $stage.spef"
} else {
  set_route_adjustments
  global_route
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
}
read_sdc $::sdc

# -----------------------------------------------------------------------------
# Buffer tree
# -----------------------------------------------------------------------------

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

set micron [$block getDbUnitsPerMicron]
set tree_nets {}
set buffers [dict create]
set buffer_area [dict create]
set sinks [dict create]
set depth 0
set queue [list [list [[$block findBTerm scan_en] getNet] 0]]

while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net level
  lappend tree_nets [$net getName]
  set depth [expr {max($depth, $level)}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_repeater $master]} {
      set name [$master getName]
      set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
      if {![dict exists $buffers $name]} {
        dict set buffers $name 0
        dict set buffer_area $name 0.0
      }
      dict incr buffers $name
      dict set buffer_area $name [expr {[dict get $buffer_area $name] + $area}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$level + 1}]]
        }
      }
    } else {
      dict incr sinks "[$master getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# -----------------------------------------------------------------------------
# Worst setup paths at the slow corner
# -----------------------------------------------------------------------------

# The same selection as the layout check: the worst path of each endpoint,
# the first 1,000 by slack over all path groups
proc path_class {start end} {
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {$start_name eq "scan_en"} {
    return "scan_en tree"
  }
  if {[string match */SI $end_name] || [string match scan_in* $start_name] || [string match scan_out* $end_name]} {
    return "scan link"
  }
  foreach pin [list $start_name $end_name] {
    if {[string first / $pin] >= 0} {
      set inst [$::block findInst [string map {\\ ""} [file dirname $pin]]]
      if {$inst ne "NULL" && [string match fakeram* [[$inst getMaster] getName]]} {
        return "SRAM"
      }
    }
  }
  if {[string first / $start_name] < 0 || [string first / $end_name] < 0} {
    return "port"
  }
  return "register to register"
}

set ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
                    -sort_by_slack -corner slow] {
  lappend ends [list [$path_end slack] $path_end]
}
set ends [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]]

set classes {"scan_en tree" "scan link" "SRAM" "port" "register to register"}
set paths [dict create]
set worst [dict create]
set scan_en_ends [dict create]
foreach entry $ends {
  lassign $entry slack path_end
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set class [path_class $start $end]
  dict incr paths $class
  if {![dict exists $worst $class]} {
    dict set worst $class $slack
  }
  if {$class eq "scan_en tree"} {
    set pin [file tail [get_full_name $end]]
    set inst [$block findInst [string map {\\ ""} [file dirname [get_full_name $end]]]]
    set kind "[[$inst getMaster] getName]/$pin, [get_name [get_property $path_end endpoint_clock]], [$path_end path_group]"
    dict incr scan_en_ends $kind
  }
}

# -----------------------------------------------------------------------------
# Paths from scan_en and the scan links
# -----------------------------------------------------------------------------

# Setup at the slow corner, hold at the fast one. The worst setup path of each
# group goes to the log, where the exception or cycle that bounds it can be
# read.
set scan_inputs [get_pins -of_objects [all_registers] -filter "lib_pin_name == SI"]
set groups [list \
  "scan_en to clk"      [list -from [get_ports scan_en] -to [get_clocks clk]] \
  "scan_en to ring_clk" [list -from [get_ports scan_en] -to [get_clocks ring_clk]] \
  "scan links (SI)"     [list -to $scan_inputs]]
set group_slack {}
foreach {label options} $groups {
  set row [list $label]
  foreach {check corner} {max slow min fast} {
    set found [find_timing_paths {*}$options -path_delay $check -corner $corner -group_path_count 1 -sort_by_slack]
    if {[llength $found] == 0} {
      lappend row -
      continue
    }
    lappend row [format %.1f [expr {[[lindex $found 0] slack] * 1e12}]]
    if {$check eq "max"} {
      puts "worst setup path, $label"
      report_checks {*}$options -path_delay max -corner slow -digits 1
    }
  }
  lappend group_slack $row
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set stream [open $report w]
puts $stream "layout      $::build/$stage.odb"
puts $stream "constraints $::sdc"
puts $stream "parasitics  $parasitics\n"

puts $stream "Buffer tree of scan_en: [llength $tree_nets] nets, [expr {$depth + 1}] levels of nets"
puts $stream [format "  %-24s %7s %12s" master cells "area (um2)"]
set total_cells 0
set total_area 0.0
foreach master [lsort [dict keys $buffers]] {
  puts $stream [format "  %-24s %7d %12.2f" $master [dict get $buffers $master] [dict get $buffer_area $master]]
  incr total_cells [dict get $buffers $master]
  set total_area [expr {$total_area + [dict get $buffer_area $master]}]
}
puts $stream [format "  %-24s %7d %12.2f\n" total $total_cells $total_area]

puts $stream "Loads of the tree"
puts $stream [format "  %-24s %7s" pin count]
foreach pin [lsort [dict keys $sinks]] {
  puts $stream [format "  %-24s %7d" $pin [dict get $sinks $pin]]
}

puts $stream "\nWorst [llength $ends] setup paths at the slow corner, one per endpoint"
puts $stream [format "  %-22s %6s %12s" class paths "worst (ps)"]
foreach class $classes {
  if {[dict exists $paths $class]} {
    puts $stream [format "  %-22s %6d %12.1f" $class [dict get $paths $class] [expr {[dict get $worst $class] * 1e12}]]
  } else {
    puts $stream [format "  %-22s %6d %12s" $class 0 -]
  }
}
if {[dict size $scan_en_ends] > 0} {
  puts $stream "\nscan_en paths among them, by endpoint pin, capture clock and path group"
  dict for {kind number} $scan_en_ends {
    puts $stream [format "  %-52s %6d" $kind $number]
  }
}
puts $stream [format "\nworst setup slack, slow corner %.1f ps" [expr {[lindex $ends 0 0] * 1e12}]]

puts $stream "\nWorst paths from scan_en and into the scan links"
puts $stream [format "  %-22s %16s %16s" group "setup slow (ps)" "hold fast (ps)"]
foreach row $group_slack {
  puts $stream [format "  %-22s %16s %16s" {*}$row]
}
close $stream

# -----------------------------------------------------------------------------
# worst_paths.tcl    Worst setup and hold paths of a routed stage
# -----------------------------------------------------------------------------

# One corner a session, as in sign-off: only that corner's libraries are read,
# with the stage's extracted parasitics. The slow corner lists setup paths by
# group, the fast one the worst hold paths.
set build  $::env(BUILD)
set stage  $::env(STAGE)
set corner $::env(CORNER)
set output $::env(OUTPUT)
source $build/tech/tech.tcl
set_thread_count $::env(THREADS)

foreach library $::tech(libs,$corner) {
  read_liberty $library
}
read_lef $::tech(tech_lef)
foreach lef [concat $::tech(cell_lefs) $::tech(macro_lefs)] {
  read_lef $lef
}
read_db $build/$stage.odb

# The port budgets follow the tree's arrivals, so the constraints are read
# again once the parasitics are in.
set ::clock_tree_built 1
read_sdc constraints/lcu_func.sdc
read_spef $build/$stage.spef
read_sdc constraints/lcu_func.sdc

set work [file rootname $output]
file mkdir $work
set count 10

# -----------------------------------------------------------------------------
# Path reports
# -----------------------------------------------------------------------------

# Reads the points of a path report in its JSON form, one key a line, into a
# list of dicts. Each check holds its top keys and the point lists
# source_clock_path, source_path and target_clock_path (pin, cell, x, y and
# arrival, in seconds and metres).
proc read_checks {file} {
  set checks {}
  set check ""
  set section ""
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*"type": "(\w+)"} $line -> type]} {
      if {$check ne ""} {
        lappend checks $check
      }
      set check [dict create type $type source_clock_path {} source_path {} target_clock_path {}]
      set section ""
    } elseif {[regexp {^\s*"(source_clock_path|source_path|target_clock_path)": \[} $line -> name]} {
      set section $name
      set point [dict create]
    } elseif {$section ne "" && [regexp {^\s*\]} $line]} {
      set section ""
    } elseif {$section ne "" && [regexp {^\s*"(pin|cell|instance|x|y|arrival)": "?([^",]*)"?,?$} $line -> key value]} {
      dict set point $key $value
    } elseif {$section ne "" && [regexp {^\s*\},?$} $line]} {
      dict lappend check $section $point
      set point [dict create]
    } elseif {$section eq "" && $check ne "" && [regexp {^\s*"(\w+)": "?([^",]*)"?,?$} $line -> key value]} {
      dict set check $key $value
    }
  }
  close $stream
  if {$check ne ""} {
    lappend checks $check
  }
  return $checks
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc is_port {pin} {
  return [expr {[string first / $pin] < 0}]
}

# Breaks a check into its parts (ps, um) and names the one that limits it
proc analyse {check} {
  set clock_path [dict get $check source_clock_path]
  set data_path  [dict get $check source_path]
  set capture    [dict get $check target_clock_path]
  set start [dict get $check startpoint]
  set end   [dict get $check endpoint]

  set launch  [expr {[llength $clock_path] ? [ps [dict get [lindex $clock_path end] arrival]] : 0.0}]
  set latency [expr {[llength $capture] ? [ps [dict get [lindex $capture end] arrival]] : 0.0}]
  set first   [ps [dict get [lindex $data_path 0] arrival]]

  # Launch arc, then cell and net arcs of the data path
  set launch_arc [expr {[is_port $start] ? 0.0 : $first - $launch}]
  set cells 0.0
  set wires 0.0
  set stages 0
  set buffers 0
  set longest_delay 0.0
  set longest_length 0.0
  set previous ""
  foreach point $data_path {
    if {$previous ne ""} {
      set delay [expr {[ps [dict get $point arrival]] - [ps [dict get $previous arrival]]}]
      if {[dict get $point instance] eq [dict get $previous instance] && [dict get $point instance] ne ""} {
        set cells [expr {$cells + $delay}]
        incr stages
        if {[regexp {^(BUF|INV|HB)} [dict get $point cell]]} {
          incr buffers
        }
      } else {
        set wires [expr {$wires + $delay}]
        set length [expr {(abs([dict get $point x] - [dict get $previous x]) +
                           abs([dict get $point y] - [dict get $previous y])) * 1e6}]
        if {$delay > $longest_delay} {
          set longest_delay $delay
          set longest_length $length
        }
      }
    }
    set previous $point
  }

  # The report gives a hold time as a negative margin and the pessimism
  # removal as a credit of the sign that the check needs
  set setup [expr {[dict get $check path_type] eq "max"}]
  set margin [ps [dict get $check margin]]
  set crpr [ps [dict get $check crpr]]
  set required [ps [dict get $check required_time]]
  set type [dict get $check type]
  if {[is_port $start]} {
    set launch_time [expr {$setup ? $launch : $first}]
  } else {
    set launch_time $launch
  }
  if {$type ne "check"} {
    set skew ""
  } elseif {$setup} {
    set skew [expr {$launch_time - $latency - $crpr}]
  } else {
    set margin [expr {-$margin}]
    set skew [expr {$latency - $launch_time + $crpr}]
  }
  set data [expr {$launch_arc + $cells + $wires}]
  set start_sram [string match fakeram* [dict get [lindex $data_path 0] cell]]
  set end_sram [string match fakeram* [dict get [lindex $data_path end] cell]]

  if {$setup} {
    if {[is_port $start]} {
      set limit [format "input budget %.0f ps, %d stages" [expr {$first - $launch}] $stages]
    } elseif {[is_port $end]} {
      set limit [format "output budget %.0f ps, %d stages" $margin $stages]
    } elseif {$longest_delay >= 60 || $wires >= 0.3 * $data} {
      set limit [format "long wire %.0f um (%.0f ps)" $longest_length $longest_delay]
    } elseif {$skew ne "" && $skew >= 50} {
      set limit [format "clock skew %.0f ps" $skew]
    } elseif {$start_sram} {
      set limit [format "SRAM clock-to-q %.0f ps, %d stages" $launch_arc $stages]
    } elseif {$end_sram} {
      set limit [format "SRAM setup %.0f ps, %d stages" $margin $stages]
    } else {
      set limit [format "logic depth, %d stages (%d buffer%s)" $stages $buffers \
                   [expr {$buffers == 1 ? "" : "s"}]]
    }
  } else {
    # Against a hold check stand the capture clock's lateness, the hold time
    # and the uncertainty; the largest of them names the limit.
    set uncertainty [expr {$required - $latency - $margin - $crpr}]
    set late [expr {[is_port $start] ? "capture after port budget" : "clock skew"}]
    set parts [list [list $skew $late] [list $margin [expr {$end_sram ? "SRAM hold" : "hold time"}]] \
                 [list $uncertainty "hold uncertainty"]]
    lassign [lindex [lsort -real -decreasing -index 0 $parts] 0] value name
    set limit [format "%s %.0f ps, %d stages" $name $value $stages]
  }
  return [list $start $end [ps [dict get $check slack]] $data $stages $wires $skew $margin $limit]
}

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

proc literal {text} {
  return "``$text``"
}

proc rst_table {stream caption header rows} {
  set widths {}
  foreach column $header {
    lappend widths [string length $column]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule {}
  foreach width $widths {
    lappend rule [string repeat = $width]
  }
  puts $stream ".. table:: $caption\n"
  puts $stream "   [join $rule {  }]"
  puts $stream "   [row_text $header $widths]"
  puts $stream "   [join $rule {  }]"
  foreach row $rows {
    puts $stream "   [row_text $row $widths]"
  }
  puts $stream "   [join $rule {  }]\n"
}

proc row_text {row widths} {
  set cells {}
  foreach cell $row width $widths {
    lappend cells [format "%-*s" $width $cell]
  }
  return [string trimright [join $cells "  "]]
}

proc path_rows {checks} {
  set rows {}
  foreach check [lrange $checks 0 [expr {$::count - 1}]] {
    lassign [analyse $check] start end slack data stages wires skew margin limit
    lappend rows [list [literal $start] [literal $end] [format %.1f $slack] [format %.1f $data] \
                    $stages [format %.1f $wires] [expr {$skew eq "" ? "-" : [format %.1f $skew]}] \
                    [format %.1f $margin] $limit]
  }
  return $rows
}

proc report_json {name args} {
  set file $::work/$name.json
  report_checks {*}$args -endpoint_path_count 1 -sort_by_slack -format json > $file
  set checks [read_checks $file]
  return $checks
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

set srams [get_cells -filter "ref_name =~ fakeram*" *]
set sram_clocks [get_pins -of_objects $srams -filter "lib_pin_name == clk"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input && lib_pin_name != clk"]
set register_clocks [all_registers -clock_pins]
set register_data [all_registers -data_pins]
set header {Startpoint Endpoint Slack Data Stages Wire Skew Check Limit}

# Checks of one clock, not bounded by a set_max_delay
set same_clock {expr {[dict get $check path_group] ne "path delay" &&
                      [dict get $check source_clock] eq [dict get $check target_clock]}}
set from_register {expr {![is_port [dict get $check startpoint]]}}
set bounded_port {expr {[dict get $check path_group] eq "path delay"}}

proc sorted {checks} {
  set pairs {}
  foreach check $checks {
    lappend pairs [list [dict get $check slack] $check]
  }
  return [lmap pair [lsort -real -index 0 $pairs] {lindex $pair 1}]
}

proc filtered {checks condition} {
  set kept {}
  foreach check $checks {
    if {[eval $condition]} {
      lappend kept $check
    }
  }
  return [sorted $kept]
}

set stream [open $output w]
if {$corner eq "slow"} {
  set groups [list \
    "Register to register" [list -from $register_clocks -to $register_data] $same_clock \
    "Input to register"    [list -from [all_inputs -no_clocks] -to $register_data] $same_clock \
    "Register to output"   [list -from $register_clocks -to [all_outputs]] $same_clock \
    "SRAM to register"     [list -from $sram_clocks -to $register_data] $same_clock \
    "Register to SRAM"     [list -from $register_clocks -to $sram_inputs] $same_clock \
    "Clock crossing, clk to ring_clk" [list -from [all_registers -clock clk -clock_pins] \
                                             -to [all_registers -clock ring_clk -data_pins]] $from_register \
    "Clock crossing, ring_clk to clk" [list -from [all_registers -clock ring_clk -clock_pins] \
                                             -to [all_registers -clock clk -data_pins]] $from_register \
    "Inputs bounded by set_max_delay" [list -from [all_inputs -no_clocks]] $bounded_port]
  puts $stream "Setup at the slow corner\n------------------------\n"
  puts $stream "Every table lists the $count worst setup paths of its group in mode func, one per"
  puts $stream "endpoint, timed on $stage with its extracted parasitics at the slow corner. Data"
  puts $stream "is the launch arc, cells and wires from the launching clock pin (or the port) to"
  puts $stream "the endpoint, Wire the net part of it, Skew the launch latency less the capture"
  puts $stream "latency and the pessimism removal (a dash where the check has no capture"
  puts $stream "latency), and Check the setup time or the output budget, all in ps. Buffers"
  puts $stream "counts the buffers and inverters among the stages.\n"
  set index 0
  foreach {title options condition} $groups {
    set name [string map {" " _ , "" / _} [string tolower $title]]
    set checks [report_json slow_$name -path_delay max -group_path_count 200 {*}$options]
    set checks [filtered $checks $condition]
    set title_line "[incr index]. $title"
    puts $stream "$title_line\n[string repeat ~ [string length $title_line]]\n"
    if {[llength $checks] == 0} {
      puts $stream "No constrained path was found in this group.\n"
      continue
    }
    puts $stream "The worst paths of the group are listed below.\n"
    rst_table $stream "$title, slow corner (ps)" $header [path_rows $checks]
  }
} else {
  puts $stream "Hold at the fast corner\n-----------------------\n"
  puts $stream "The table lists the $count worst hold paths in mode func, one per endpoint, timed on"
  puts $stream "$stage with its extracted parasitics at the fast corner. Skew is the capture"
  puts $stream "latency less the launch latency and the pessimism removal, and Check the hold"
  puts $stream "time, in ps. The limit names the largest of skew, hold time and uncertainty"
  puts $stream "that the data path has to cover.\n"
  set checks [sorted [report_json fast_hold -path_delay min -group_path_count $count]]
  rst_table $stream "Worst hold paths, fast corner (ps)" $header [path_rows $checks]
}
close $stream

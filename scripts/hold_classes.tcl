# -----------------------------------------------------------------------------
# hold_classes.tcl    Hold endpoint classes and hold buffer tracing
# -----------------------------------------------------------------------------

# The classing procs read the loaded block from ::block.

proc is_register {master} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]
}

# Class of a hold check from its endpoint and startpoint names
proc end_class {endpoint startpoint} {
  if {[string first / $endpoint] < 0} {
    return "output port"
  }
  set inst_name [file dirname $endpoint]
  set pin [file tail $endpoint]
  set inst [$::block findInst $inst_name]
  set master [expr {$inst eq "NULL" ? "" : [[$inst getMaster] getName]}]
  set start_inst [file dirname $startpoint]
  set start_master ""
  if {[string first / $startpoint] >= 0} {
    set found [$::block findInst $start_inst]
    if {$found ne "NULL"} {
      set start_master [[$found getMaster] getName]
    }
  }
  if {[string match fakeram* $master]} {
    switch -glob $pin {
      addr_in* { return "SRAM address" }
      wd_in*   { return "SRAM write data" }
      we_in    { return "SRAM write enable" }
      ce_in    { return "SRAM chip enable" }
      default  { return "SRAM other" }
    }
  }
  if {$pin eq "SE"} {
    return "scan enable"
  }
  if {$pin eq "SI"} {
    if {[string match scan_in* $startpoint]} {
      return "scan input port"
    }
    return "scan chain"
  }
  if {[string first / $startpoint] < 0} {
    return "input port"
  }
  if {[string match u_reset* $start_inst]} {
    return "reset"
  }
  if {[string match fakeram* $start_master]} {
    return "SRAM read data"
  }
  if {[string match ICG* $master]} {
    return "clock gate enable"
  }
  return "register to register"
}

# Worst hold path of every endpoint up to a slack limit (ps):
# a dict of endpoint to {startpoint slack}
proc hold_ends {limit} {
  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $limit] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set startpoint [get_full_name [get_property $path_end startpoint]]
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $ends $endpoint] || $slack < [lindex [dict get $ends $endpoint] 1]} {
      dict set ends $endpoint [list $startpoint $slack]
    }
  }
  return $ends
}

proc hold_instances {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Timing endpoints fed by an instance, through combinational cells
proc endpoints_of {inst} {
  set queue [list $inst]
  set seen [dict create [$inst getName] 1]
  set ends {}
  while {[llength $queue] > 0 && [dict size $seen] < 200} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach bterm [$net getBTerms] {
        lappend ends [$bterm getName]
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        set master [$load_inst getMaster]
        if {[$master isBlock] || [is_register $master]} {
          lappend ends [string map {\\ ""} "[$load_inst getName]/[[$load getMTerm] getName]"]
        } elseif {![dict exists $seen [$load_inst getName]]} {
          dict set seen [$load_inst getName] 1
          lappend queue $load_inst
        }
      }
    }
  }
  return [lsort -unique $ends]
}

proc count_of {counts key} {
  return [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
}

# Class of a hold buffer: that of its endpoint with the least slack in a dict
# of endpoint to {slack class}
proc buffer_class {inst classes} {
  set class "no endpoint under 40 ps"
  set worst 1e9
  foreach endpoint [endpoints_of $inst] {
    if {[dict exists $classes $endpoint]} {
      lassign [dict get $classes $endpoint] slack endpoint_class
      if {$slack < $worst} {
        set worst $slack
        set class $endpoint_class
      }
    }
  }
  return $class
}

# -----------------------------------------------------------------------------
# scan_trace.tcl    Tracing and ordering procs of the scan chains
# -----------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Tracing through buffers, inverters and clock gates
# ------------------------------------------------------------------------------

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^ICG} $master]} {
    return [$inst findITerm CLK]
  }
  if {[llength $inputs] == 1 && [regexp {^(BUF|INV|CKINV|HB)} $master]} {
    return [lindex $inputs 0]
  }
  return NULL
}

# Port or instance that drives a pin, seen through single-input cells
proc trace_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return [list none {}]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return [list none {}]
    }
    set inst [$driver getInst]
    set iterm [single_input $inst]
    if {$iterm == "NULL"} {
      return [list inst $inst]
    }
  }
}

# ------------------------------------------------------------------------------
# Flops by clock and synchronizer first stages
# ------------------------------------------------------------------------------

# Scan flops of clk and ring_clk as a dict; each flop's clock goes into the
# global array clock_of
proc scan_flops {block} {
  global clock_of
  set flops [dict create clk {} ring_clk {}]
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [trace_source [$inst findITerm CLK]] kind root
    if {$kind != "port" || ![dict exists $flops $root]} {
      error "scan: clock of [$inst getName] does not trace to clk or ring_clk"
    }
    dict lappend flops $root $inst
    set clock_of([$inst getName]) $root
  }
  return $flops
}

# D comes from an asynchronous reset input or from a flop of the other clock
proc first_stage {inst} {
  global clock_of
  lassign [trace_source [$inst findITerm D]] kind source
  if {$kind == "port"} {
    return [expr {$source in {rst_n ring_rst_n}}]
  }
  if {$kind == "inst" && [info exists clock_of([$source getName])]} {
    return [expr {$clock_of([$source getName]) != $clock_of([$inst getName])}]
  }
  return 0
}

proc find_first_stages {flops} {
  set found {}
  foreach inst [concat [dict get $flops clk] [dict get $flops ring_clk]] {
    if {[first_stage $inst]} {
      dict set found $inst 1
    }
  }
  return $found
}

# No chain may end on the first stage of a synchronizer: the last flop that
# is none moves to the end
proc clear_end {chain first_stages} {
  set index [expr {[llength $chain] - 1}]
  while {$index >= 0 && [dict exists $first_stages [lindex $chain $index]]} {
    incr index -1
  }
  if {$index < 0} {
    error "scan: every flop of a chain is a synchronizer's first stage"
  }
  concat [lreplace $chain $index $index] [list [lindex $chain $index]]
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# Items given as {x y ...} in bands of rows, snaking in x; upward or downward
proc snake {items band upward} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set row [expr {$y / $band}]
    set step [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$upward ? $row : -$row}] $step $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

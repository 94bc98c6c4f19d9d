# -----------------------------------------------------------------------------
# scan_stitch.tcl    Eight scan chains stitched by location
# -----------------------------------------------------------------------------

# Chains 0 to 6 share the clk flops evenly, chain 7 takes the ring_clk flops.
# SDFH has QN only, so every link inverts the shifted data.

set block [ord::get_db_block]
set clk_chains 7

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

# Port or flop that drives a pin, seen through single-input cells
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
# Flops by clock
# ------------------------------------------------------------------------------

set flops [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [trace_source [$inst findITerm CLK]] kind root
  if {$kind != "port" || ![dict exists $flops $root]} {
    error "scan stitch: clock of [$inst getName] does not trace to clk or ring_clk"
  }
  dict lappend flops $root $inst
  set clock_of([$inst getName]) $root
}

# First stages of synchronizers: D comes from an asynchronous reset input or
# from a flop of the other clock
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

set first_stages {}
foreach inst [concat [dict get $flops clk] [dict get $flops ring_clk]] {
  if {[first_stage $inst]} {
    dict set first_stages $inst 1
    puts "scan stitch: synchronizer first stage [$inst getName]"
  }
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
set band [expr {round(2.16 * $dbu)}]

proc sort_by_x {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [$inst getLocation] 0] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

# Bands of rows, snaking in x; upward or downward
proc snake {insts upward} {
  global band
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set step [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$upward ? $row : -$row}] $step $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Up the west half and down the east half, so both ends lie on the south side
proc u_order {insts} {
  set sorted [sort_by_x $insts]
  set half [expr {[llength $sorted] / 2}]
  concat [snake [lrange $sorted 0 [expr {$half - 1}]] 1] [snake [lrange $sorted $half end] 0]
}

set clk_flops [sort_by_x [dict get $flops clk]]
set count [llength $clk_flops]
set chains {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $count / $clk_chains}]
  set last [expr {($chain + 1) * $count / $clk_chains - 1}]
  lappend chains [u_order [lrange $clk_flops $first $last]]
}
lappend chains [u_order [dict get $flops ring_clk]]

# No chain may end on the first stage of a synchronizer: the last flop that
# is none moves to the end
set ordered {}
foreach chain $chains {
  set index [expr {[llength $chain] - 1}]
  while {$index >= 0 && [dict exists $first_stages [lindex $chain $index]]} {
    incr index -1
  }
  if {$index < 0} {
    error "scan stitch: every flop of a chain is a synchronizer's first stage"
  }
  lappend ordered [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Drop a tie cell and its net once nothing reads them
proc drop_if_unread {net} {
  if {[$net getBTermCount] > 0 || [$net getITermCount] > 1} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^TIE} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# The tied scan output keeps its port buffer, which now reads the chain
proc drive_scan_out {name net} {
  global block
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  set driver [expr {$old == "NULL" ? "NULL" : [$old getFirstOutput]}]
  if {$driver != "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [single_input [$driver getInst]]
    set tied [$input getNet]
    $input disconnect
    $input connect $net
    drop_if_unread $tied
    return
  }
  if {$old != "NULL"} {
    $bterm disconnect
    drop_if_unread $old
  }
  $bterm connect $net
}

set chain_index 0
foreach chain $ordered {
  set previous [port_net "scan_in\[$chain_index\]"]
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] != "NULL"} {
      error "scan stitch: [$inst getName] is already stitched"
    }
    $si connect $previous
    set previous [output_net $inst]
  }
  drive_scan_out "scan_out\[$chain_index\]" $previous
  puts "scan stitch: chain $chain_index holds [llength $chain] flops"
  incr chain_index
}

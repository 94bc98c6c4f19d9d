# -----------------------------------------------------------------------------
# scan_stitch.tcl    Eight scan chains stitched by location
# -----------------------------------------------------------------------------

# Chains 0 to 6 share the clk flops evenly, chain 7 takes the ring_clk flops.
# SDFH has QN only, so every link inverts the shifted data.

set block [ord::get_db_block]
set clk_chains 7

source flow/scan_trace.tcl

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------

set flops [scan_flops $block]
set first_stages [find_first_stages $flops]
foreach inst [dict keys $first_stages] {
  puts "scan stitch: synchronizer first stage [$inst getName]"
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

# Up the west half and down the east half, so both ends lie on the south side
proc u_order {insts} {
  global band
  set items [lmap inst [sort_by_x $insts] {concat [$inst getLocation] [list $inst]}]
  set half [expr {[llength $items] / 2}]
  set ordered [concat [snake [lrange $items 0 [expr {$half - 1}]] $band 1] \
                 [snake [lrange $items $half end] $band 0]]
  lmap item $ordered {lindex $item 2}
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

set ordered [lmap chain $chains {clear_end $chain $first_stages}]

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

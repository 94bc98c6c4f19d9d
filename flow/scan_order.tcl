# -----------------------------------------------------------------------------
# scan_order.tcl    Scan chains re-ordered by clock tree leaf
# -----------------------------------------------------------------------------

# The chains of the placement stage follow the flops' locations alone, so
# about a third of their links join flops of different leaves, and each such
# link sees the skew between the two leaves in its hold check. Here every
# chain is laid again along the leaves of the built tree. Flops keep their
# places and only the SI pins move. Chains 0 to 6 share the clk flops evenly
# and chain 7 takes the ring_clk flops, as at placement.
#
# SCAN_LEAF_ORDER sets the order of the leaves themselves: "location" snakes
# them across the die, "tree" walks the tree depth first, so that leaves of
# one parent buffer follow each other.

set block [ord::get_db_block]
set clk_chains 7

set leaf_order [expr {[info exists ::env(SCAN_LEAF_ORDER)] ? $::env(SCAN_LEAF_ORDER) : "tree"}]
if {$leaf_order ni {location tree}} {
  error "scan order: SCAN_LEAF_ORDER is $leaf_order, not location or tree"
}

source flow/scan_trace.tcl

# ------------------------------------------------------------------------------
# Flops by clock, present chain ends
# ------------------------------------------------------------------------------

set flops [scan_flops $block]
set all_flops [concat [dict get $flops clk] [dict get $flops ring_clk]]
set first_stages [find_first_stages $flops]
puts "scan order: [dict size $first_stages] synchronizer first stages"

set heads [dict create]
foreach inst $all_flops {
  set si [$inst findITerm SI]
  lassign [trace_source $si] kind source
  if {$kind == "port" && [regexp {^scan_in\[(\d+)\]$} $source -> chain]} {
    dict set heads $chain [$si getNet]
  }
}

# The tied output buffer of each scan_out port reads the chain; where it is
# gone the port itself does
set tails [dict create]
for {set chain 0} {$chain <= $clk_chains} {incr chain} {
  if {![dict exists $heads $chain]} {
    error "scan order: scan_in\[$chain\] reaches no flop"
  }
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver != "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    dict set tails $chain [single_input [$driver getInst]]
  } else {
    dict set tails $chain $bterm
  }
}

# ------------------------------------------------------------------------------
# Link census
# ------------------------------------------------------------------------------

# Net at the input of the cell that drives a clock net, NULL at the root
proc parent_net {net} {
  set driver [$net getFirstOutput]
  if {$driver == "NULL"} {
    return NULL
  }
  set input [single_input [$driver getInst]]
  if {$input == "NULL"} {
    return NULL
  }
  return [$input getNet]
}

# Links between two flops: count, links across leaves, links across parent
# buffers, and length (um)
proc link_census {insts} {
  set links 0
  set across_leaves 0
  set across_parents 0
  set length 0
  foreach inst $insts {
    lassign [trace_source [$inst findITerm SI]] kind source
    if {$kind != "inst" || ![regexp {^SDFH} [[$source getMaster] getName]]} {
      continue
    }
    incr links
    set leaf [[$inst findITerm CLK] getNet]
    set source_leaf [[$source findITerm CLK] getNet]
    if {$source_leaf != $leaf} {
      incr across_leaves
      if {[parent_net $source_leaf] != [parent_net $leaf]} {
        incr across_parents
      }
    }
    lassign [$source getLocation] x0 y0
    lassign [$inst getLocation] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return [list $links $across_leaves $across_parents [format %.0f [ord::dbu_to_microns $length]]]
}

set census_before [link_census $all_flops]

# ------------------------------------------------------------------------------
# Order by leaf
# ------------------------------------------------------------------------------

# Leaf centroids are banded about one leaf apart
set band [expr {round(5.4 * [$block getDbUnitsPerMicron])}]

# Groups of flops on one clock net: a list of {x y flops}
proc leaf_groups {insts} {
  set members [dict create]
  foreach inst $insts {
    dict lappend members [[$inst findITerm CLK] getNet] $inst
  }
  set groups {}
  dict for {net group} $members {
    set sum_x 0
    set sum_y 0
    foreach inst $group {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group]
    lappend groups [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $group]
  }
  return $groups
}

# Index of the item nearest to x y; each item starts with its own x and y
proc nearest {items x y} {
  set best 0
  set best_distance -1
  set index 0
  foreach item $items {
    lassign $item item_x item_y
    set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Flops of each group by nearest neighbour, from the flop nearest to the end
# of the group before
proc flatten {groups} {
  set ordered {}
  foreach group $groups {
    lassign $group x y insts
    if {[llength $ordered]} {
      lassign [[lindex $ordered end] getLocation] x y
    }
    set items [lmap inst $insts {concat [$inst getLocation] [list $inst]}]
    while {[llength $items]} {
      set best [nearest $items $x $y]
      lassign [lindex $items $best] x y inst
      set items [lreplace $items $best $best]
      lappend ordered $inst
    }
  }
  return $ordered
}

# Up the west half and down the east half, so both ends lie on the south side
proc u_order {insts} {
  set groups [lsort -integer -index 0 [leaf_groups $insts]]
  set half [expr {[llength $groups] / 2}]
  global band
  flatten [concat [snake [lrange $groups 0 [expr {$half - 1}]] $band 1] \
             [snake [lrange $groups $half end] $band 0]]
}

# ------------------------------------------------------------------------------
# Order by tree
# ------------------------------------------------------------------------------

# Clock nets driven from a net through buffers, inverters and clock gates
proc clock_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [single_input $inst] != $iterm} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
        lappend children [$output getNet]
      }
    }
  }
  return $children
}

# Walked flops below a clock net as {x y inst}
proc subtree_items {net} {
  global walk_members walk_below
  if {[dict exists $walk_below $net]} {
    return [dict get $walk_below $net]
  }
  set items {}
  if {[dict exists $walk_members $net]} {
    set items [lmap inst [dict get $walk_members $net] {concat [$inst getLocation] [list $inst]}]
  }
  foreach child [clock_children $net] {
    lappend items {*}[subtree_items $child]
  }
  dict set walk_below $net $items
  return $items
}

# Depth first from a clock net: the net's own flops by nearest neighbour,
# then the subtrees below it, each time the one that holds the flop nearest
# to the flop taken last
proc walk_tree {net} {
  global walk_members walk_at walk_flops
  if {[dict exists $walk_members $net]} {
    set own [flatten [list [list {*}$walk_at [dict get $walk_members $net]]]]
    lappend walk_flops {*}$own
    set walk_at [[lindex $own end] getLocation]
  }
  set subtrees [lmap child [clock_children $net] {
    if {![llength [subtree_items $child]]} continue
    set child
  }]
  while {[llength $subtrees]} {
    set entries {}
    foreach child $subtrees {
      set items [subtree_items $child]
      lappend entries [concat [lrange [lindex $items [nearest $items {*}$walk_at]] 0 1] [list $child]]
    }
    set best [nearest $entries {*}$walk_at]
    walk_tree [lindex $entries $best 2]
    set subtrees [lreplace $subtrees $best $best]
  }
}

# Flops of one clock in walk order, starting at the clock port
proc tree_flops {port insts} {
  global block walk_members walk_below walk_at walk_flops
  set walk_members [dict create]
  foreach inst $insts {
    dict lappend walk_members [[$inst findITerm CLK] getNet] $inst
  }
  set walk_below [dict create]
  set walk_flops {}
  set bterm [$block findBTerm $port]
  set walk_at [list [[$bterm getBBox] xCenter] [[$bterm getBBox] yCenter]]
  walk_tree [$bterm getNet]
  set reached [llength [lsort -unique $walk_flops]]
  if {$reached != [llength $walk_flops] || $reached != [llength $insts]} {
    error "scan order: the walk of the $port tree takes [llength $walk_flops] flops,\
      $reached of them once, of [llength $insts]"
  }
  return $walk_flops
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# The clk flops are cut into strips of equal count, leaf by leaf from west to
# east or in walk order, so that only a leaf on a cut is shared by two chains
if {$leaf_order == "tree"} {
  set clk_flops [tree_flops clk [dict get $flops clk]]
  set ring_flops [tree_flops ring_clk [dict get $flops ring_clk]]
} else {
  set clk_flops {}
  foreach group [lsort -integer -index 0 [leaf_groups [dict get $flops clk]]] {
    set keyed [lmap inst [lindex $group 2] {list [lindex [$inst getLocation] 0] $inst}]
    foreach item [lsort -integer -index 0 $keyed] {
      lappend clk_flops [lindex $item 1]
    }
  }
  set ring_flops [dict get $flops ring_clk]
}

# The walk has already laid each leaf's flops by nearest neighbour
proc chain_order {insts} {
  global leaf_order
  if {$leaf_order == "tree"} {
    return $insts
  }
  return [u_order $insts]
}

set count [llength $clk_flops]
set chains {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $count / $clk_chains}]
  set last [expr {($chain + 1) * $count / $clk_chains - 1}]
  lappend chains [chain_order [lrange $clk_flops $first $last]]
}
lappend chains [chain_order $ring_flops]

set ordered [lmap chain $chains {clear_end $chain $first_stages}]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# Old links off; their nets are kept by name and cleared once the new links
# stand, since a chain's head net is among them
set loose {}
foreach inst $all_flops {
  set si [$inst findITerm SI]
  lappend loose [[$si getNet] getName]
  $si disconnect
}
dict for {chain tail} $tails {
  set net [$tail getNet]
  if {$net != "NULL"} {
    lappend loose [$net getName]
  }
  $tail disconnect
}

set chain_index 0
foreach chain $ordered {
  set previous [dict get $heads $chain_index]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }
  [dict get $tails $chain_index] connect $previous
  puts "scan order: chain $chain_index holds [llength $chain] flops"
  incr chain_index
}

# Repair buffers that served only old links go, back to the first cell that
# still has loads
set dropped 0
foreach name [lsort -unique $loose] {
  set net [$block findNet $name]
  while {$net != "NULL" && [$net getBTermCount] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads > 0 || $driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set input [[single_input $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr dropped
    set net $input
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set census_after [link_census $all_flops]
set stream [open $reports/4_cts_scan.rpt w]
puts $stream [format "%-26s %10s %10s" "" placement "$leaf_order order"]
foreach label {links "links across leaves" "links across parents" "link length (um)"} \
        before $census_before after $census_after {
  puts $stream [format "%-26s %10s %10s" $label $before $after]
}
puts $stream [format "%-26s %10s %10d" "repair buffers dropped" "" $dropped]
puts $stream ""
set chain_index 0
foreach chain $ordered {
  puts $stream [format "chain %d  %5d flops  %4d leaves" $chain_index [llength $chain] \
    [llength [leaf_groups $chain]]]
  incr chain_index
}
close $stream
puts "scan order: links across leaves [lindex $census_before 1] before,\
  [lindex $census_after 1] after, $dropped repair buffers dropped"
puts "scan order: $leaf_order order, [lindex $census_after 1] links across leaves,\
  [lindex $census_after 2] across parent buffers, [lindex $census_after 3] um of links"

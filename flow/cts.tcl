# -----------------------------------------------------------------------------
# cts.tcl    Clock trees, timing repair and legal placement
# -----------------------------------------------------------------------------

source flow/setup.tcl
load_design $::build/3_place.odb

set block [ord::get_db_block]
set reports $::build/reports
file mkdir $reports

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every switching input meets a buffer first, as the sign-off electrical rules
# ask. Most outputs leave from registers and repair buffers already.
buffer_ports -inputs

# The control outputs leave from the gate that closes them while the
# synchronized reset is high. Each output driven by other than a register,
# buffer or inverter gets a buffer that drives only its pin. The port keeps
# its net, so that the netlist's port name stays a single net, and the gate
# and its other loads move to a net of their own.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set gated_outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver_cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
    if {![get_property $driver_cell is_sequential] && ![get_property $driver_cell is_buffer]
        && ![get_property $driver_cell is_inverter]} {
      lappend gated_outputs [list $bterm $iterm]
    }
  }
}
foreach output $gated_outputs {
  lassign $output bterm driver
  set name [regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
  set port_net [$bterm getNet]
  set gate_net [odb::dbNet_create $block gated_$name]
  foreach iterm [$port_net getITerms] {
    $iterm connect $gate_net
  }
  set buffer [odb::dbInst_create $block $port_buffer output_buffer_$name]
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $port_net
}
puts "output buffers: [llength $gated_outputs]"

# ------------------------------------------------------------------------------
# SRAM clock pins off the root
# ------------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers that they talk to. Their clock pins leave the
# root here and join the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::tech(macros) [[$inst getMaster] getName]] < 0} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Clock wires are estimated with the clock values of the wire set-up, which
# stand for the upper layers that the tree is routed on, not for the kit's
# mean of the lower ones. The builder balances the branches behind the clock
# gates against the free ones by itself. Unbounded, it spent skew on timing
# and left the gated branches 18 ps late (36 ps at sign-off, run 012).
set max_skew 15
clock_tree_synthesis \
  -root_buf $::tech(clock_root_buffer) \
  -buf_list $::tech(clock_buffers) \
  -max_skew $max_skew

# ------------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------------------

# Walks up from a net through buffers to the root; returns the root net, or
# NULL where a clock gate or other logic lies on the way.
proc ungated_root {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return NULL
    }
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    if {$next == "NULL"} {
      return NULL
    }
    set net $next
  }
}

# Leaf buffers of each free (ungated) tree: they drive register clock pins
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  set driver NULL
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getInst] isCore] && [[$iterm getMTerm] getName] == "CLK"
              && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver == "NULL" || $registers == 0} {
    continue
  }
  set root [ungated_root $net]
  if {$root != "NULL"} {
    lappend leaves [list $net $root [$driver getInst]]
  }
}

# Each SRAM gets a buffer of its own beside the leaf buffer of its clock that
# is nearest to its clock pin, driven from the same net as that leaf buffer.
# The SRAM then sits at the leaves' depth, and its clock pin, which loads as
# much as 40 registers, slows no leaf net.
set sram_buffer [[ord::get_db] findMaster [lindex $::tech(clock_buffers) end]]
set report [open $reports/4_cts_srams.rpt w]
set count 0
foreach entry $sram_clocks {
  lassign $entry iterm root
  set pin_box [$iterm getBBox]
  set best NULL
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_root driver
    if {$leaf_root != $root} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]
    if {$best == "NULL" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best == "NULL"} {
    error "cts: no register leaf of [$root getName] for [[$iterm getInst] getName]"
  }
  set parent [[$best findITerm A] getNet]

  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$count]
  lassign [$best getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  incr count

  puts $report [format "%-44s %-28s %6.1f um" [[$iterm getInst] getName] [$parent getName] \
    [ord::dbu_to_microns $best_distance]]
}
close $report
global_connect

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------

# Propagated clocks, and port budgets taken from the mean arrival at the
# registers of the built tree, once its wires are estimated
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::sdc

# ------------------------------------------------------------------------------
# Clock pin slew
# ------------------------------------------------------------------------------

# The constraints hold every clock pin to 80 ps, but the tree is judged here
# on placement estimates. On a trial layout a clock gate's clock pin read
# 71.5 ps here and 82.2 ps once routed and extracted, so pins are mended from
# 68 ps on. The timer gives the worse of the two corners, the slow one.
set clock_slew_target 68

# Input pins of the clock network whose slew is over a limit
proc slow_clock_pins {limit} {
  set pins {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] && [get_property $pin slew_max] > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}

# A slow pin is mended at its driver. A clock buffer below the largest size
# of the tree is made one size larger. A larger buffer keeps its size, and
# the half of its loads that lie farthest from it move to a copy of it,
# placed among them and driven from the same net, so that both halves keep
# their depth in the tree. A clock gate's far loads get a buffer instead.
set over [slow_clock_pins $clock_slew_target]
set slow_pins [llength $over]
set first_slews [lmap pin $over {list $pin [get_property $pin slew_max]}]
set resized 0
set split 0
set clock_buffers $::tech(clock_buffers)
for {set round 0} {$round < 4 && [llength $over]} {incr round} {
  set drivers {}
  foreach pin $over {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [[$driver getInst] getName] $driver
    }
  }

  dict for {name driver} $drivers {
    set inst [$driver getInst]
    set size [lsearch -exact $clock_buffers [[$inst getMaster] getName]]
    if {$size >= 0 && $size < [llength $clock_buffers] - 1} {
      replace_cell [sta::db_inst_to_sta $inst] [lindex $clock_buffers [expr {$size + 1}]]
      incr resized
      continue
    }

    lassign [$inst getLocation] x y
    set loads {}
    foreach iterm [[$driver getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found load_x load_y
        lappend loads [list [expr {abs($load_x - $x) + abs($load_y - $y)}] $load_x $load_y \
          $iterm]
      }
    }
    set far [lrange [lsort -real -index 0 -decreasing $loads] 0 [expr {[llength $loads] / 2 - 1}]]
    if {![llength $far]} {
      continue
    }
    set center_x 0
    set center_y 0
    foreach load $far {
      set center_x [expr {$center_x + [lindex $load 1]}]
      set center_y [expr {$center_y + [lindex $load 2]}]
    }
    set center_x [expr {$center_x / [llength $far]}]
    set center_y [expr {$center_y / [llength $far]}]
    set master [$inst getMaster]
    set input [$inst findITerm A]
    if {[string match BUF* [$master getName]] && $input ne "NULL"} {
      set copy [odb::dbInst_create $block $master clkbuf_slew_$split]
      $copy setLocation $center_x $center_y
      $copy setPlacementStatus PLACED
      set net [odb::dbNet_create $block clknet_slew_$split]
      $net setSigType CLOCK
      [$copy findITerm A] connect [$input getNet]
      [$copy findITerm Y] connect $net
      foreach load $far {
        set iterm [lindex $load 3]
        $iterm disconnect
        $iterm connect $net
      }
    } else {
      insert_buffer -buffer_cell [lindex $clock_buffers end] \
        -load_pins [lmap load $far {sta::db_to_sta_pin [lindex $load 3]}] \
        -location [list [ord::dbu_to_microns $center_x] [ord::dbu_to_microns $center_y]] \
        -buffer_name clkbuf_slew -net_name clknet_slew
    }
    incr split
  }

  estimate_parasitics -placement
  set over [slow_clock_pins $clock_slew_target]
}

set late [slow_clock_pins 80]
set stream [open $reports/4_cts_clock_slew.rpt w]
puts $stream "clock pins over $clock_slew_target ps  $slow_pins"
puts $stream "drivers made larger       $resized"
puts $stream "loads split off           $split"
puts $stream "pins still over           [llength $over]"
puts $stream [format "\n%-60s %9s %9s" pin before after]
foreach entry $first_slews {
  lassign $entry pin slew
  puts $stream [format "%-60s %6.1f ps %6.1f ps" [get_full_name $pin] $slew [get_property $pin slew_max]]
}
close $stream
puts "clock pin slew: $slow_pins pins over $clock_slew_target ps, $resized drivers made larger,\
  $split loads split off, [llength $over] left"
if {[llength $late]} {
  error "cts: [llength $late] clock pins still over the 80 ps limit, see $reports/4_cts_clock_slew.rpt"
}

# The port budgets follow the mended tree
if {$resized + $split} {
  global_connect
  read_sdc $::sdc
}

set tree_report $reports/4_cts_tree.rpt
close [open $tree_report w]
report_to $tree_report \
  {report_clock_skew -setup -digits 1} \
  {report_clock_skew -hold -digits 1} \
  {report_clock_latency -corner slow -digits 1} \
  {report_clock_latency -corner fast -digits 1}

# ------------------------------------------------------------------------------
# Scan chains along the tree leaves
# ------------------------------------------------------------------------------

# Once the leaves, their slew copies included, are final, every chain is laid
# again so that consecutive flops share a leaf wherever they can
source flow/scan_order.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Setup is repaired to 20 ps over the limit, about 1.7% of the period. It
# covers the largest loss from this stage to global routing before its
# repair, 16.2 to 18.0 ps on the layouts of the stage margin document
# (section 4.2). With 25 ps the routed WNS ended 60.1 ps above the post-CTS
# WNS less its margin, beyond the 60 ps that the specification allows.
set setup_margin 20

# Hold is left to the routing stage, which times the clock wires on their
# layers. Repaired here as well, on placement estimates, it took 1,700
# buffers, most of them on scan chain links that met hold once routed.
repair_design
repair_timing -setup -setup_margin $setup_margin

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::build/4_cts.odb
write_def $::build/4_cts.def

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set slack_report $reports/4_cts_slack.rpt
set stream [open $slack_report w]
puts $stream "setup margin $setup_margin ps, for placement estimates against extracted routes"
puts $stream "hold margin  none, hold is repaired on global routes"
close $stream
report_to $slack_report \
  {report_worst_slack -max -digits 1} \
  {report_tns -max -digits 1} \
  {report_worst_slack -min -digits 1} \
  {report_tns -min -digits 1} \
  {report_checks -path_delay max -corner slow -format slack_only -digits 1} \
  {report_checks -path_delay max -corner fast -format slack_only -digits 1} \
  {report_checks -path_delay min -corner slow -format slack_only -digits 1} \
  {report_checks -path_delay min -corner fast -format slack_only -digits 1} \
  {report_design_area}
set stream [open $tree_report a]
puts $stream "\nAfter timing repair"
close $stream
report_to $tree_report \
  {report_clock_skew -setup -digits 1} \
  {report_clock_skew -hold -digits 1} \
  {report_clock_latency -corner slow -digits 1} \
  {report_clock_latency -corner fast -digits 1}
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 > $reports/4_cts_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 >> $reports/4_cts_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_limits.rpt

# -----------------------------------------------------------------------------
# picture.tcl    Layout, congestion, unit and clock pictures of a DEF
# -----------------------------------------------------------------------------

# Run from the repository root with QT_QPA_PLATFORM=offscreen:
#   PICTURE_DEF=build/lcu/3_place.def PICTURE_NAME=build/lcu/place \
#     openroad -no_splash -gui -exit scripts/picture.tcl
# PICTURES picks the kinds, by default "layout congestion units"; each writes
# NAME_KIND.png, and hierarchy also writes its colour key to NAME_hierarchy.txt.
# The kind overflow marks the edges of the congestion reports in
# OVERFLOW_REPORTS.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(PICTURE_DEF)

set name $::env(PICTURE_NAME)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 640}]
set kinds [expr {[info exists ::env(PICTURES)] ? $::env(PICTURES) : "layout congestion units"}]
set block [ord::get_db_block]

# The offscreen view has no size of its own, so every picture names its area
set die [$block getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set resolution [expr {[lindex $area 2] / $width}]

# Cells, macros and pins; no wires
proc show_cells {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
}

# Wire demand estimated from the placed nets, with its legend
proc show_demand {} {
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY ShowLegend 1
  gui::set_heatmap RUDY GridX 4
  gui::set_heatmap RUDY GridY 4
}

# Highlights every instance whose name starts with one of a group's prefixes
proc highlight_units {units} {
  foreach inst [$::block getInsts] {
    set inst_name [$inst getName]
    set group 0
    foreach prefixes $units {
      foreach prefix $prefixes {
        if {[string first $prefix $inst_name] == 0} {
          gui::highlight_inst $inst_name $group
        }
      }
      incr group
    }
  }
}

# -----------------------------------------------------------------------------
# Layout and congestion
# -----------------------------------------------------------------------------

if {"layout" in $kinds} {
  show_cells
  save_image -area $area -resolution $resolution ${name}_layout.png
}

# Wire demand estimated from the placed nets
if {"congestion" in $kinds} {
  show_cells
  show_demand
  save_image -area $area -resolution $resolution ${name}_congestion.png
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible false
}

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

# Units by highlight colour: banks green, request switch yellow, grant switch
# cyan, walkers magenta, free list and wait controllers red, ring node, bridge
# and registers dark green, ingress dark magenta
if {"units" in $kinds} {
  show_cells
  highlight_units {
    {g_bank}
    {u_switch}
    {u_grant_switch}
    {g_walker}
    {u_free_list g_wait u_job_switch}
    {u_ring_node u_ring_bridge u_regs}
    {g_port}
  }
  save_image -area $area -resolution $resolution ${name}_units.png
  gui::clear_highlights -1
}

# One colour a unit. The view has eight highlight groups, so the ring node and
# its bridge share one, and the register file, the job switch and the top
# level stay grey.
if {"hierarchy" in $kinds} {
  set units {
    {banks               green        g_bank}
    {request\ switch     yellow       u_switch}
    {grant\ switch       cyan         u_grant_switch}
    {walkers             magenta      g_walker}
    {wait\ controllers   red          g_wait}
    {ring\ node\ and\ bridge dark\ green {u_ring_node u_ring_bridge}}
    {ingress             dark\ magenta g_port}
    {free-list\ manager  blue         u_free_list}
  }
  show_cells
  highlight_units [lmap unit $units {lindex $unit 2}]
  save_image -area $area -resolution $resolution ${name}_hierarchy.png
  gui::clear_highlights -1

  set stream [open ${name}_hierarchy.txt w]
  puts $stream "Units of [file tail $::env(PICTURE_DEF)] by highlight colour\n"
  foreach unit $units {
    lassign $unit unit_name colour prefixes
    puts $stream [format "%-22s %-13s %s" $unit_name $colour [join [lmap prefix $prefixes {string cat $prefix *}] " "]]
  }
  puts $stream [format "%-22s %-13s %s" "other cells" grey "u_regs* u_job_switch* u_reset_* and the top level"]
  puts $stream "\nThe SRAM macros are drawn in a darker shade of their unit's colour. The top"
  puts $stream "level holds the repair, hold and clock tree buffers and the port buffers."
  close $stream
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The tree of clk from its port through buffers, inverters and clock gates
if {"clock" in $kinds} {
  set nets [list [$block findNet clk]]
  set tree {}
  set index 0
  while {$index < [llength $nets]} {
    set net [lindex $nets $index]
    incr index
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|CKINV|INV|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      if {[lsearch -exact $tree $inst] >= 0} {
        continue
      }
      lappend tree $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }

  # Cell and macro outlines stay, grey, for orientation; the wires go
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach net $nets {
    gui::highlight_net [$net getName] 0
  }
  foreach inst $tree {
    gui::highlight_inst [$inst getName] 1
  }
  save_image -area $area -resolution $resolution ${name}_clock.png
  gui::clear_highlights -1
  puts "clock tree of clk: [llength $nets] nets, [llength $tree] buffers and gates"
}

# -----------------------------------------------------------------------------
# Global route overflow
# -----------------------------------------------------------------------------

# The gcell edges of congestion reports, marked on the estimated demand.
# OVERFLOW_REPORTS lists the reports; each edge is labelled x1, x2 and so on
# by the place of its report in that list.
if {"overflow" in $kinds} {
  show_cells
  show_demand
  gui::set_display_controls "Misc/Labels" visible true
  set index 0
  foreach report $::env(OVERFLOW_REPORTS) {
    set stream [open $report]
    set edges [regexp -all -inline -line {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} [read $stream]]
    close $stream
    foreach {match x0 y0 x1 y1} $edges {
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      gui::add_label $x $y "x[expr {$index + 1}]"
    }
    puts "$report: [expr {[llength $edges] / 5}] gcell edges"
    incr index
  }
  save_image -area $area -resolution $resolution ${name}_overflow.png
  gui::clear_labels
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible false
}

# -----------------------------------------------------------------------------
# picture.tcl    Layout and congestion pictures of a DEF
# -----------------------------------------------------------------------------

# Run from the repository root with QT_QPA_PLATFORM=offscreen:
#   PICTURE_DEF=build/lcu/3_place.def PICTURE_NAME=build/lcu/place \
#     openroad -no_splash -gui -exit scripts/picture.tcl
# It writes NAME_layout.png, NAME_congestion.png and NAME_units.png.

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

# The offscreen view has no size of its own, so every picture names its area
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set resolution [expr {[lindex $area 2] / $width}]

# Cells, macros and pins; no wires
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true
save_image -area $area -resolution $resolution ${name}_layout.png

# Wire demand estimated from the placed nets
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY ShowLegend 1
gui::set_heatmap RUDY GridX 4
gui::set_heatmap RUDY GridY 4
save_image -area $area -resolution $resolution ${name}_congestion.png

# Units by highlight colour: banks green, request switch yellow, grant switch
# cyan, walkers magenta, free list and wait controllers red, ring node, bridge
# and registers dark green, ingress dark magenta
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible false
set units {
  {g_bank}
  {u_switch}
  {u_grant_switch}
  {g_walker}
  {u_free_list g_wait u_job_switch}
  {u_ring_node u_ring_bridge u_regs}
  {g_port}
}
foreach inst [[ord::get_db_block] getInsts] {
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
save_image -area $area -resolution $resolution ${name}_units.png

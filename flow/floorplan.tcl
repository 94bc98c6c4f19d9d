# -----------------------------------------------------------------------------
# floorplan.tcl    Outline, macros, pins, taps, grid and scan flops
# -----------------------------------------------------------------------------

source flow/setup.tcl

exec python3 flow/floorplan.py --netlist $::build/1_synth.v \
  --output $::build/floorplan_parameters.tcl >@ stdout
source $::build/floorplan_parameters.tcl

load_design $::build/1_synth.v
source flow/scan_swap.tcl

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

initialize_floorplan -die_area $die_area -core_area $core_area -site $::tech(site)
source $::tech(platform)/openRoad/make_tracks.tcl
set_routing_layers -signal $::tech(signal_layers) -clock $::tech(clock_layers)

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]

foreach place $macro_places {
  lassign $place name master x y orient
  set inst [$block findInst $name]
  if {$inst == "NULL" || [[$inst getMaster] getName] != $master} {
    error "floorplan: no $master named $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# The macro inputs need hold buffers close to their pins. Soft blockages keep
# global placement out of a strip in front of each pin edge, and repair may
# still put buffers there.
foreach strip $pin_strips {
  lassign $strip x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

# Every macro pin on an M4 track
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] origin count step
foreach place $macro_places {
  set inst [$block findInst [lindex $place 0]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] != "SIGNAL"} {
      continue
    }
    if {([[$iterm getBBox] yCenter] - $origin) % $step} {
      error "floorplan: [$inst getName] pin [[$iterm getMTerm] getName] is off the M4 tracks"
    }
  }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

foreach place $pin_places {
  lassign $place name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

# ------------------------------------------------------------------------------
# Taps and power
# ------------------------------------------------------------------------------

tapcell -distance $::tech(tap_distance) -tapcell_master $::tech(tap_cell) -endcap_master $::tech(tap_cell) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
source flow/pdn.tcl

write_db $::build/2_floorplan.odb
write_def $::build/2_floorplan.def

set block [ord::get_db_block]
set halo $::env(SENSOR_HALO)

set sensors {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "droop_thermal_sensor"} {
    lappend sensors $inst
  }
}
if {[llength $sensors] != 1 || ![string match "*u_sensor" [[lindex $sensors 0] getName]]} {
  utl::error FLW 120 "Expected one droop_thermal_sensor at u_sensor, found [llength $sensors]."
}
set sensor [lindex $sensors 0]
set master [$sensor getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

# CHANNEL 5
# The channel lies between the level 5 column of lanes 0 and 1 and that of lanes 2 and 3.
set west_wall [ord::dbu_to_microns [[[find_macro fakeram_256x128 "g_lane\[0\].u_lane.u_level5.u_macro"] getBBox] xMax]]
set east_wall [ord::dbu_to_microns [[[find_macro fakeram_256x128 "g_lane\[2\].u_lane.u_level5.u_macro"] getBBox] xMin]]
set core [$block getCoreArea]
set middle_y [expr {([ord::dbu_to_microns [$core yMin]] + [ord::dbu_to_microns [$core yMax]]) / 2.0}]

# PLACEMENT
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set x [snap [expr {($west_wall + $east_wall - $width) / 2.0}] $site_width]
set y [snap [expr {$middle_y - $height / 2.0}] 0.048]
place_macro -macro_name [$sensor getName] -location [list $x $y] -orientation R0
$sensor setPlacementStatus LOCKED

# HALO
# Rows left beside a 3 um halo inside a 20 um channel would be a few microns long, and rows that
# short get no taps. Where that happens the blockage runs on to the channel wall.
set box [$sensor getBBox]
set halo_lx [expr {[ord::dbu_to_microns [$box xMin]] - $halo}]
set halo_ux [expr {[ord::dbu_to_microns [$box xMax]] + $halo}]
set halo_ly [expr {[ord::dbu_to_microns [$box yMin]] - $halo}]
set halo_uy [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]
if {$halo_lx - $west_wall - $::env(MACRO_ROWS_HALO_X) < 14.0} {
  set halo_lx $west_wall
}
if {$east_wall - $halo_ux - $::env(MACRO_ROWS_HALO_X) < 14.0} {
  set halo_ux $east_wall
}
odb::dbBlockage_create $block \
  [ord::microns_to_dbu $halo_lx] [ord::microns_to_dbu $halo_ly] \
  [ord::microns_to_dbu $halo_ux] [ord::microns_to_dbu $halo_uy] $sensor

# The rows under the blockage go too, or their rails and end caps are left without a strap.
cut_rows_under $halo_lx $halo_ly $halo_ux $halo_uy

# ROUTING BLOCKAGE
# M4 stays open along the two pin edges, or the router cannot reach the sensor's pins.
set pin_depth 0.0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL" && [$mterm getSigType] ne "ANALOG"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set depth [ord::dbu_to_microns [expr {min([$shape xMax], [$master getWidth] - [$shape xMin])}]]
      set pin_depth [expr {max($pin_depth, $depth)}]
    }
  }
}
set pin_edge [expr {2 * $pin_depth}]
set tech [[ord::get_db] getTech]
foreach layer_name {M1 M2 M3 M4} {
  set inset [expr {$layer_name eq "M4" ? $pin_edge : 0.0}]
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [expr {[$box xMin] + [ord::microns_to_dbu $inset]}] [$box yMin] \
    [expr {[$box xMax] - [ord::microns_to_dbu $inset]}] [$box yMax]
}

utl::info FLW 121 [format "Sensor at (%.3f, %.3f), halo blockage %.3f to %.3f by %.3f to %.3f." \
  $x $y $halo_lx $halo_ux $halo_ly $halo_uy]

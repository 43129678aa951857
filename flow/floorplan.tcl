set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]

# Macro origins sit on the 0.048 um M4 track pitch, so every pin edge is on track.
set track 0.048

proc snap {value grid {direction down}} {
  set steps [expr {$value / $grid}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$steps * $grid}]
}

# Instance names in the flat netlist may join levels with '.' or '/' and escape brackets.
proc find_macro {master_name path} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set name .[string map {\\ "" / .} [$inst getName]]
    if {[string range $name end-[string length $path] end] eq ".$path"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 110 "Expected one $master_name at $path, found [llength $found]."
  }
  return [lindex $found 0]
}

# Rows under a box are cut away, and the pieces on either side are kept.
proc cut_rows_under {lx ly ux uy} {
  set block [ord::get_db_block]
  set lx [ord::microns_to_dbu $lx]
  set ly [ord::microns_to_dbu $ly]
  set ux [ord::microns_to_dbu $ux]
  set uy [ord::microns_to_dbu $uy]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $ly || [$box yMin] >= $uy || [$box xMax] <= $lx || [$box xMin] >= $ux} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orientation [$row getOrient]
    set row_lx [$box xMin]
    set row_ux [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set sites [expr {($lx - $row_lx) / $step}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_lx $y $orientation HORIZONTAL $sites $step
    }
    set start [expr {$row_lx + (($ux - $row_lx + $step - 1) / $step) * $step}]
    set sites [expr {($row_ux - $start) / $step}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_east $site $start $y $orientation HORIZONTAL $sites $step
    }
  }
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
}

# COLUMN SIZES
set wide_master [[ord::get_db] findMaster fakeram_256x128]
set narrow_master [[ord::get_db] findMaster fakeram7_256x32]
set wide_width [ord::dbu_to_microns [$wide_master getWidth]]
set wide_height [ord::dbu_to_microns [$wide_master getHeight]]
set narrow_width [ord::dbu_to_microns [$narrow_master getWidth]]
set narrow_height [ord::dbu_to_microns [$narrow_master getHeight]]

# Backs of neighboring columns face each other across twice the row halo, so no row starts between them.
set back_gap [expr {2 * $::env(MACRO_ROWS_HALO_X)}]
set core_width [expr {$core_ux - $core_lx}]
set macro_width [expr {9 * $wide_width + $narrow_width}]

# Five level channels and the output logic at the east end share what is left equally.
set channel [expr {($core_width - $::env(WEST_LOGIC_WIDTH) - $macro_width - 4 * $back_gap) / 6.0}]
set channel [snap $channel $site_width]
if {$channel < 14.0 + 2 * $::env(MACRO_ROWS_HALO_X)} {
  utl::error FLW 111 [format "Channels of %.2f um are too narrow for tapped rows." $channel]
}

set top_y [snap [expr {$core_uy - $wide_height}] $track]
set bottom_y [snap $core_ly $track up]

# VOXEL LIST
# Pins face west, toward the build unit.
set x [snap [expr {$core_lx + $::env(WEST_LOGIC_WIDTH)}] $site_width]
place_at [find_macro fakeram_256x128 u_voxel_list.u_bank0.u_macro] $x $top_y R0
place_at [find_macro fakeram_256x128 u_voxel_list.u_bank1.u_macro] $x $bottom_y R0
set x [expr {$x + $wide_width + $back_gap}]

# LEVEL 3
# Four 256x32 stacked, lanes 0 and 1 from the top and 2 and 3 from the bottom, mirrored so
# their pins face east into channel 3. Abutted, the M4 supply stripes at their edges broke
# spacing and blocked the edge pins, so a pair stands ten M4 tracks apart.
set stack_gap [expr {10 * $track}]
set narrow_top [snap [expr {$core_uy - $narrow_height}] $track]
place_at [find_macro fakeram7_256x32 "g_lane\[0\].u_lane.u_level3.u_macro"] $x $narrow_top MY
place_at [find_macro fakeram7_256x32 "g_lane\[1\].u_lane.u_level3.u_macro"] $x [expr {$narrow_top - $narrow_height - $stack_gap}] MY
place_at [find_macro fakeram7_256x32 "g_lane\[2\].u_lane.u_level3.u_macro"] $x [expr {$bottom_y + $narrow_height + $stack_gap}] MY
place_at [find_macro fakeram7_256x32 "g_lane\[3\].u_lane.u_level3.u_macro"] $x $bottom_y MY
set x [expr {$x + $narrow_width + $channel}]

# LEVELS 4 TO 7
# Lanes 0 and 1 are mirrored to face east and lanes 2 and 3 face west, so channel k holds
# the pins of all four copies of level k.
for {set level 4} {$level <= 7} {incr level} {
  place_at [find_macro fakeram_256x128 "g_lane\[0\].u_lane.u_level$level.u_macro"] $x $top_y MY
  place_at [find_macro fakeram_256x128 "g_lane\[1\].u_lane.u_level$level.u_macro"] $x $bottom_y MY
  set x [expr {$x + $wide_width + $channel}]
  place_at [find_macro fakeram_256x128 "g_lane\[2\].u_lane.u_level$level.u_macro"] $x $top_y R0
  place_at [find_macro fakeram_256x128 "g_lane\[3\].u_lane.u_level$level.u_macro"] $x $bottom_y R0
  set x [expr {$x + $wide_width + $back_gap}]
}

# ROWS UNDER THE M8 STRAPS
# M8 runs parallel to the rails, so a via stack from a rail under an M8 strap of the other net
# cannot reach M9. The rows under each M8 pair are removed, and the power grid puts its M8 pairs
# into these gaps. The 1.5 um margin covers the 1 um spacing that M8 wider than 1 um asks of the
# M8 landing of a stack, and the landing itself.
set middle [expr {($core_ly + $core_uy) / 2.0}]
set band [expr {$::env(POWER_STRAP_WIDTH) + $::env(POWER_STRAP_SPACING) / 2.0 + 1.5}]
for {set k 0} {$middle + ($k + 0.5) * $::env(POWER_M8_PITCH) + $band < $core_uy} {incr k} {
  foreach center [list [expr {$middle + ($k + 0.5) * $::env(POWER_M8_PITCH)}] \
                       [expr {$middle - ($k + 0.5) * $::env(POWER_M8_PITCH)}]] {
    cut_rows_under $core_lx [expr {$center - $band}] $core_ux [expr {$center + $band}]
  }
}

utl::info FLW 112 [format "Macro columns placed with %.3f um channels and %.3f um left for the output logic." \
  $channel [expr {$core_ux - $x + $back_gap}]]

source $::env(SENSOR_TCL)

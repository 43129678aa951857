set block [ord::get_db_block]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# CELL AND MACRO AREA
# Plain flops are counted as the scan flops that replace them after the floorplan, so the outline
# is sized from the netlist as it enters placement.
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
set column_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getName] eq "fakeram_256x128"} {
      set column_height [expr {2 * [ord::dbu_to_microns [$master getHeight]]}]
    }
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      utl::error FLW 101 "No scan twin for [$master getName]."
    }
    set master $twin
    incr scan_flops
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# CORE AND DIE
set core_area [expr {($cell_area + $macro_area) / $::env(START_UTILIZATION)}]
set core_height [expr {round(sqrt($core_area / 2.0) / $row_height) * $row_height}]
set core_width [expr {round(2.0 * $core_height / $site_width) * $site_width}]

# The columns stand flush with the core's top and bottom edges, so they need only their own height.
# RTL freeze fixes the outline, so a later netlist is laid out in the same core.
if {[info exists ::env(FROZEN_CORE_SIZE)]} {
  lassign $::env(FROZEN_CORE_SIZE) frozen_width frozen_height
  utl::info FLW 104 [format "Frozen core %.3f x %.3f um; this netlist would give %.3f x %.3f um." \
    $frozen_width $frozen_height $core_width $core_height]
  set core_width $frozen_width
  set core_height $frozen_height
}

if {$core_height < $column_height + 0.1} {
  utl::error FLW 102 [format "Core height %.2f um cannot hold the %.0f um macro columns." $core_height $column_height]
}

# The die keeps the 2:1 ratio only if the side margins are twice the top and bottom ones. The bottom
# margin is a whole number of rows on the 0.048 um M4 track pitch, so macros sit on track.
set margin_y 2.16
set margin_x [expr {2 * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
if {[info exists ::env(CORE_UTILIZATION)]} {
  unset ::env(CORE_UTILIZATION)
}

set report [open $::env(REPORTS_DIR)/2_outline.rpt w]
puts $report [format "cell area, scan flops included   %10.1f um2" $cell_area]
puts $report [format "flops counted as scan flops      %10d" $scan_flops]
puts $report [format "macro area                       %10.1f um2" $macro_area]
puts $report [format "starting utilization             %10.2f" $::env(START_UTILIZATION)]
puts $report [format "core                             %7.3f x %7.3f um" $core_width $core_height]
puts $report [format "die                              %7.3f x %7.3f um" $die_width $die_height]
close $report
utl::info FLW 103 [format "Core %.3f x %.3f um from %.1f um2 of cells and %.1f um2 of macros." \
  $core_width $core_height $cell_area $macro_area]

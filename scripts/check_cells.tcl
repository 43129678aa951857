# TARGETS
set slvt_limit 0.35
set planned_cells 50000
set cell_range {25000 100000}
set start_utilization 0.53
set utilization_margin 0.01

source [file join [file dirname [file normalize [info script]]] results.tcl]

# INPUTS
foreach name {CELLS_DEF OUTLINE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set" "check_cells   no input"
  }
}
set layout $::env(CELLS_DEF)
if {![file readable $layout]} {
  stop "$layout not found" "check_cells   no layout at $layout"
}
set project [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7

if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram7_256x32.lef
  read_lef $project/views/droop_thermal_sensor.lef
  read_def $layout
} message]} {
  stop "cannot read $layout: $message" "check_cells   layout not read"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  stop "$layout holds no design" "check_cells   layout empty"
}

# CELL COUNT
# Fill, decap and tap cells are left out, so the counts match the netlist's logic.
set cells 0
set placed 0
set slvt 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[$inst isPlaced]} {
    incr placed
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  stop "$layout holds no standard cell" "check_cells   no standard cells"
}

set slvt_share [expr {double($slvt) / $cells}]
result [expr {$slvt_share <= $slvt_limit}] \
  [format "SLVT %d of %d standard cells, %.1f%% against %.0f%%" $slvt $cells [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]] \
  [format "slvt_share   %.1f%% against %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]

lassign $cell_range fewest most
result [expr {$placed >= $fewest && $placed <= $most}] \
  [format "%d of %d standard cells placed, %.2f times the planned %d, besides %d macros" \
    $placed $cells [expr {double($placed) / $planned_cells}] $planned_cells $macros] \
  [format "placed_cells   %d, %.2f times the planned %d" $placed [expr {double($placed) / $planned_cells}] $planned_cells]

# STARTING UTILIZATION
# The outline report holds the cell area of the netlist as it entered placement, with plain flops
# counted as their scan twins. The core comes from the layout itself.
set report_path $::env(OUTLINE_REPORT)
if {[catch {open $report_path} stream]} {
  stop "$report_path not readable" "start_utilization   no outline report"
}
set text [read $stream]
close $stream
if {![regexp -line {^cell area[^0-9]*([0-9.]+) um2} $text -> cell_area]
    || ![regexp -line {^macro area\s+([0-9.]+) um2} $text -> macro_area]
    || ![regexp -line {^core\s+([0-9.]+) x ([0-9.]+) um} $text -> report_width report_height]} {
  stop "$report_path has no cell area, macro area or core line" "start_utilization   outline report not read"
}

set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set core_area [expr {$core_width * $core_height}]
set report_area [expr {$report_width * $report_height}]
if {abs($core_area - $report_area) > 0.005 * $core_area} {
  stop [format "the layout's core %.3f x %.3f um is not the outline report's %.3f x %.3f um" \
    $core_width $core_height $report_width $report_height] "start_utilization   outline report from another layout"
}

set utilization [expr {($cell_area + $macro_area) / $core_area}]
result [expr {abs($utilization - $start_utilization) <= $utilization_margin + 1e-9}] \
  [format "starting utilization %.2f%% ((%.1f + %.1f um2) / %.3f x %.3f um), against %.0f%% within %.0f point" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_width $core_height \
    [expr {100 * $start_utilization}] [expr {100 * $utilization_margin}]] \
  [format "start_utilization   %.2f%% against %.0f%%" [expr {100 * $utilization}] [expr {100 * $start_utilization}]]

finish

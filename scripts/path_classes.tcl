# FAILING PATHS BY ENDPOINT
# Times one routed layout at one corner with a mode's SDCs and writes every endpoint whose worst
# path misses (setup at SS, hold at FF, slack below PATHS_SLACK_MAX ps, default 0) to PATHS_OUT, a
# TSV that scripts/path_classes.py sorts into classes. One corner a session, so that no corner's
# delays leak into the other's.
#   PATHS_DEF, PATHS_SPEF, PATHS_SDC (list, read in order), PATHS_CORNER (SS or FF), PATHS_OUT
set project [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(PATHS_CORNER)
set side [dict get {SS max FF min} $corner]
set slack_max [expr {[info exists ::env(PATHS_SLACK_MAX)] ? $::env(PATHS_SLACK_MAX) : 0}]

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {L R SL} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}VT_${corner}_nldm_*.lib*] {
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $project/views/droop_thermal_sensor_[string tolower $corner].lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $project/views/droop_thermal_sensor.lef
read_def $::env(PATHS_DEF)

# The port budgets measure the routed tree, so the parasitics come first, and again after the SDC
# so that its set_load counts.
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(PATHS_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

proc point {pin} {
  # kind: port, macro (a cell with a Liberty view of a macro or the sensor), gate (an ICG) or cell
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return [list $name port -]
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $cell] || $cell eq "droop_thermal_sensor"} {
    return [list $name macro $cell]
  }
  if {[string match ICG* $cell]} {
    return [list $name gate $cell]
  }
  return [list $name cell $cell]
}

set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1000000 \
             -endpoint_path_count 1 -slack_max $slack_max]
set out [open $::env(PATHS_OUT) w]
puts $out [join {side slack_ps start start_kind start_cell end end_kind end_cell} \t]
foreach path $paths {
  set start [point [get_property $path startpoint]]
  set end [point [get_property $path endpoint]]
  puts $out [join [list $side [format %.1f [get_property $path slack]] {*}$start {*}$end] \t]
}
close $out
puts "path_classes: [llength $paths] endpoints below $slack_max ps at $corner ($side)"

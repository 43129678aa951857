# INPUTS
set project [file dirname [file dirname [file normalize [info script]]]]
set corners {SS FF}
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

proc cell_libraries {corner} {
  set files {}
  foreach vt {L R SL} {
    lappend files $::lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib \
      $::lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  }
  lappend files $::lib_dir/fakeram_256x128.lib $::lib_dir/fakeram7_256x32.lib \
    $::project/views/droop_thermal_sensor_[string tolower $corner].lib
  return $files
}

define_corners {*}$corners
foreach corner $corners {
  foreach lib [cell_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $project/views/droop_thermal_sensor.lef
read_def $::env(NEW_PATHS_DEF)

# The port budgets measure the clock tree with its wires, so the parasitics come before the SDC,
# and again after it, so that its set_load counts.
proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::env(NEW_PATHS_SPEF)
  }
}
read_parasitics
set clock_tree_built 1
foreach file $::env(NEW_PATHS_SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
read_parasitics

# ENDPOINTS
# The table's pins that end a path: the spare flops' D and SI, the next links' SI and the ports
# behind the rewired port buffers.
set mode $::env(NEW_PATHS_MODE)
set out [open $::env(NEW_PATHS_OUT) w]
puts $out "mode\tcorner\tcheck\tendpoint\tslack_ps\tstartpoint"
foreach endpoint $::env(NEW_PATHS_ENDPOINTS) {
  if {[string match */* $endpoint]} {
    set target [get_pins $endpoint]
  } else {
    set target [get_ports $endpoint]
  }
  foreach corner $corners {
    foreach {check side} {setup max hold min} {
      set paths [find_timing_paths -to $target -path_delay $side -corner $corner -group_path_count 1]
      if {![llength $paths]} {
        puts $out "$mode\t$corner\t$check\t$endpoint\tunconstrained\t-"
        continue
      }
      set path [lindex $paths 0]
      set slack [format %.1f [get_property $path slack]]
      set start [get_full_name [get_property $path startpoint]]
      puts $out "$mode\t$corner\t$check\t$endpoint\t$slack\t$start"
    }
  }
}
close $out

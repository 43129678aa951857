# INPUTS
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
if {$out_dir eq "" || ![llength $rtl_files]} {
  error "usage: gatesyn tools/synth.tcl OUT_DIR RTL_FILES.."
}
file mkdir $out_dir
set_thread_count 4

# LIBRARIES
# LVT comes first, so its flops are the ones mapped. The SS corner sets the units (ps, fF), and the
# typical-only SRAM views and the sensor come last.
set platform $env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend libraries [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_256x32.lib
lappend libraries views/droop_thermal_sensor_ss.lib
read_liberty {*}$libraries

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach tag {L R SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
lappend lef_files $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_256x32.lef views/droop_thermal_sensor.lef
read_lef {*}$lef_files

# The equivalence rule reads the same libraries.
set list_file [open $out_dir/liberty.txt w]
puts $list_file [join [lmap library $libraries {file normalize $library}] \n]
close $list_file

# CELLS
# Scan swaps each flop for SDFH after the floorplan, so only flops with a scan twin are mapped, and in LVT
# alone. DFFASRHQNx1 has no twin either but stays free, because the reset synchronizer needs its clear.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# The sensor's Liberty bars the cell, which the RTL places by hand.
unset_dont_use droop_thermal_sensor

# DESIGN
# LANES in the environment overrides the RTL's default of four, for trial builds.
set rtl_options {-top nmb}
if {[info exists env(LANES)]} {
  lappend rtl_options -parameter LANES=$env(LANES)
}
read_rtl {*}$rtl_options {*}$rtl_files

# Registers keep their RTL names and values, so the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SYNTH_SDC names the functional SDC of the grade being built, one file.
if {![info exists env(SYNTH_SDC)] || [llength $env(SYNTH_SDC)] != 1} {
  error "SYNTH_SDC must name one SDC file"
}
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# An ICG whose enable is tied high would otherwise dissolve into a plain clock.
set_dont_touch [get_cells *.u_icg]

# The reset synchronizer's scan bypass stays as written, so that case analysis on scan_mode cuts rst_n.
set_dont_touch [get_cells {u_reset_sync.u_mode u_reset_sync.u_*_select}]

# CLOCK GATING
# CLOCK_GATE_BITS holds the fewest and the most register bits behind one inferred gate. The gates'
# test enables are tied low here and joined to scan_en by the scan swap after the floorplan.
if {[info exists env(CLOCK_GATE_BITS)]} {
  lassign $env(CLOCK_GATE_BITS) least_bits most_bits
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $least_bits -max_bits $most_bits
}

# SYNTHESIS
synthesize -stages $out_dir/stages
if {[info exists env(CLOCK_GATE_BITS)]} {
  write_hints $out_dir/hints
}

write_netlist $out_dir/nmb.v
report_results > $out_dir/nmb_results.txt
report_cell_usage > $out_dir/nmb_cells.txt
report_estimate > $out_dir/nmb_estimate.txt

# SUMMARY
foreach register [all_registers -cells] {
  set is_register([get_full_name $register]) 1
}
set counts [dict create logic 0 registers 0 buffers 0 macros 0 slvt 0]
set areas $counts
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} {
    set kind macros
  } elseif {[info exists is_register([get_full_name $cell])]} {
    set kind registers
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set kind buffers
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + [get_property $cell area]}]
  if {[string match *_SL [get_property $cell ref_name]]} {
    dict incr counts slvt
    dict set areas slvt [expr {[dict get $areas slvt] + [get_property $cell area]}]
  }
}

set report [open $out_dir/nmb_summary.txt w]
puts $report [format "%-24s %8s %12s" kind cells area_um2]
foreach {kind label} {logic logic registers registers buffers "buffers and inverters" macros macros slvt "SLVT, of all the above"} {
  puts $report [format "%-24s %8d %12.2f" $label [dict get $counts $kind] [dict get $areas $kind]]
}
close $report

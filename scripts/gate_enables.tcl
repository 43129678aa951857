# ENABLE TIMING AT THE CLOCK GATES
# For every ICG: setup and hold slack at its enable, the clock arrival at the gate and the mean
# arrival at the flops behind it, at one corner of the routed layout with its SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set corner $::env(GATE_CORNER)


# The flops behind a gate, through the buffers of its subtree.
proc gated_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$inst getMaster] getName] ne ""
          && [string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [$output getNet]
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

set out [open $::env(GATE_OUT) w]
puts $out "gate\tflops\tenable_setup_ps\tenable_hold_ps\tgate_clock_ps\tflop_clock_ps\tlead_ps"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set enable [get_pins "$name/ENA"]
  set setup [get_property $enable slack_max]
  set hold [get_property $enable slack_min]
  set gate_clock [get_property [get_pins "$name/CLK"] arrival_max_rise]
  set arrivals {}
  foreach sink [gated_sinks [[$inst findITerm GCLK] getNet]] {
    set pin [get_pins -quiet $sink]
    if {$pin ne "" && [get_property $pin is_register_clock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set flops [llength $arrivals]
  set mean [expr {$flops ? [tcl::mathop::+ {*}$arrivals] / $flops : "nan"}]
  set lead [expr {$flops ? $mean - $gate_clock : "nan"}]
  puts $out [join [list $name $flops [format %.1f $setup] [format %.1f $hold] [format %.1f $gate_clock] \
    [expr {$flops ? [format %.1f $mean] : "-"}] [expr {$flops ? [format %.1f $lead] : "-"}]] \t]
  incr count
}
close $out
puts "gate enables: $count gates written to $::env(GATE_OUT)"

# HOLD SLACK BY ENDPOINT
# Writes the hold slack of every register and macro input at one stage, with its class, so that
# the loss from a stage to the final layout can be measured class by class.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_STAGE).odb $::env(HOLD_STAGE).sdc
set_propagated_clock [all_clocks]

switch $::env(HOLD_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(HOLD_PARASITICS)
    }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# The scan flop whose QN reaches an SI pin through buffers, or NULL.
proc shift_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [$driver findITerm SI] ne "NULL"} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return "NULL"
    }
    set net [$input getNet]
  }
  return "NULL"
}

set out [open $::env(HOLD_OUT) w]
puts $out "endpoint\tclass\tslack_ps"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
        lappend pins [list [[$iterm getMTerm] getName] sram]
      }
    }
  } elseif {[$inst findITerm SI] ne "NULL"} {
    set source [shift_source [[$inst findITerm SI] getNet]]
    set class si_port
    if {$source ne "NULL"} {
      set same [expr {[[$source findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]}]
      set class [expr {$same ? "si_same_leaf" : "si_cross_leaf"}]
    }
    set pins [list [list SI $class] [list D data]]
  } elseif {[$inst findITerm D] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
    set pins [list [list D data]]
  } else {
    continue
  }
  foreach entry $pins {
    lassign $entry pin_name class
    set pin [get_pins -quiet "[$inst getName]/$pin_name"]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    puts $out "[$inst getName]/$pin_name\t$class\t[format %.2f $slack]"
    incr count
  }
}
close $out
puts "hold slacks: $count endpoints written to $::env(HOLD_OUT)"

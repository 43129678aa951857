source [file join [file dirname [file dirname [file normalize [info script]]]] scripts port_slacks.tcl]

set corner $::env(HANDOFF_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(NETLIST_FILE)
link_design nmb
read_spef $::env(SPEF_FILE)

# CONSTRAINTS
# MODE_SDC lists the mode's SDCs in the order they are read. The budgets measure the routed tree,
# so the parasitics come first. The SDC's set_load is only counted once they are read again.
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# PORT SLACKS
set stream [open $::env(SLACKS_FILE) w]
foreach row [port_slacks] {
  puts $stream [join $row \t]
}
close $stream

# REFERENCE REGISTERS
# read_sdc runs the file at global level, so each budget variable still holds the words that
# at_mean_arrival gave it.
set lines {}
set sources {}
foreach sdc $::env(MODE_SDC) {
  set stream [open $sdc]
  foreach line [split [string trimright [read $stream] \n] \n] {
    lappend lines $line
    lappend sources [file tail $sdc]
  }
  close $stream
}

set references {}
foreach line $lines {
  if {![regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} [string trim $line] -> name clock]} {
    continue
  }
  set words [set ::$name]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "$name is '$words', without a reference register"
  }
  set pin [get_full_name [lindex $words 3]]
  with_output_to_variable text [list report_arrival -digits 4 [lindex $words 3]]
  if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at $pin in: $text"
  }
  dict set references $name [list $clock $pin $early $late]
}
if {![dict size $references]} {
  error "$::env(MODE_SDC) has no budget from at_mean_arrival"
}

# RESOLVED SDC
# Input budgets get the reference register's arrival added and output budgets have it taken off,
# the late arrival for -max and the early one for -min, as the timer counts a reference pin.
set labels {slow SS fast FF}
set output_budgets {}
set stream [open $::env(RESOLVED_SDC) w]
foreach line $lines mode_sdc $sources {
  set trimmed [string trim $line]
  if {$trimmed eq "source /opt/signoff/sdc.tcl"} {
    puts $stream "# The budgets are resolved at [dict get $labels $corner] and count from the clock ports. Each holds the budget of"
    puts $stream "# $mode_sdc with the routed tree's arrival at a reference register added on an input and"
    puts $stream "# taken off on an output, late for -max and early for -min (ps):"
    dict for {name reference} $references {
      lassign $reference clock pin early late
      puts $stream [format "#   %-5s %-50s early %8.2f  late %8.2f" $clock $pin $early $late]
    }
    puts $stream "# The figures hold the tree's delay, so the clocks must be propagated."
    puts $stream "set_propagated_clock \[all_clocks\]"
  } elseif {[regexp {^set (\w+) \[at_mean_arrival} $trimmed -> name] && [dict exists $references $name]} {
    continue
  } elseif {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) ([0-9.]+) (.+)$} $trimmed \
               -> command name side budget ports] && [dict exists $references $name]} {
    lassign [dict get $references $name] clock pin early late
    set arrival [expr {$side eq "max" ? $late : $early}]
    set figure [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
    puts $stream "$command -clock $clock -$side [format %.2f $figure] $ports"
    if {$command eq "set_output_delay" && $side eq "max"} {
      lappend output_budgets $ports $arrival
    }
  } elseif {[regexp {^source |at_mean_arrival|\{\*\}\$} $trimmed]} {
    error "not resolved: $line"
  } else {
    puts $stream $line
  }
}

# RESET AT THE PORTS
# Where the timer passes the reset synchronizer's clears, rst_n reaches the output ports. Its bound
# ignores clock latency, so it takes an output budget as written, without the reference register's
# arrival. The resolved budgets have that arrival taken off, so the bound is repeated for each
# output budget with the same arrival taken off, which leaves each path its time.
if {[info exists ::sta_preset_clear_arcs_enabled] && $::sta_preset_clear_arcs_enabled} {
  set bound ""
  foreach line $lines {
    if {[regexp {^set_max_delay (\S+) -ignore_clock_latency -from \[get_ports rst_n\]$} [string trim $line] -> word]} {
      set bound [uplevel #0 [list subst $word]]
    }
  }
  if {$bound eq ""} {
    error "the clears are passed, but no bound from rst_n was found"
  }
  puts $stream "\n# rst_n reaches these outputs through the reset synchronizer's clears. Its bound of $bound ps, which"
  puts $stream "# ignores clock latency, met each budget above before the reference arrival was taken off it, so"
  puts $stream "# it is given again for each with the same arrival taken off."
  foreach {ports arrival} $output_budgets {
    puts $stream "set_max_delay [format %.2f [expr {$bound - $arrival}]] -ignore_clock_latency -from \[get_ports rst_n\] -to $ports"
  }
}
close $stream

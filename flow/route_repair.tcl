# REPAIR ON THE ROUTED WIRES
# The repairs after the tree and at global route see estimated wires, which left hold a few ps from
# sign-off. Here setup and hold are repaired once more against the extracted layout, before fill,
# and only the cells that this repair adds or resizes are placed and routed again.

proc route_repair_extract { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  # The rules hold one model, so every corner reads the same file.
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc route_repair_report { title file } {
  set out [open $file w]
  puts $out "$title\n"
  puts $out [format "%-8s %12s %12s %12s %12s" corner setup_ws setup_tns hold_ws hold_tns]
  foreach corner $::env(CORNERS) {
    set line [format "%-8s %12.1f %12.1f %12.1f %12.1f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    puts $out $line
    puts "route repair, $title: $line"
  }
  puts $out ""
  close $out
  foreach corner $::env(CORNERS) {
    report_checks -path_delay max -corner $corner -format full_clock_expanded -digits 1 >> $file
    report_checks -path_delay min -corner $corner -format full_clock_expanded -digits 1 >> $file
  }
}

proc route_repair_net_pins { block } {
  set pins {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    dict set pins [$net getName] [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
  }
  return $pins
}

proc route_repair_destroy_wires { nets } {
  foreach net $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}

set block [ord::get_db_block]
set spef $::env(OBJECTS_DIR)/5_3_route_repair.spef

set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# BEFORE
route_repair_extract $spef
route_repair_report "before route repair" $::env(REPORTS_DIR)/5_3_route_repair_before.rpt

# REPAIR
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [route_repair_net_pins $block]

# ROUTE_REPAIR_KEEP names a file of cells that the repair must leave as they are (an ECO's start).
set kept {}
if { [env_var_exists_and_non_empty ROUTE_REPAIR_KEEP] } {
  set stream [open $::env(ROUTE_REPAIR_KEEP)]
  set kept [get_cells [split [string trim [read $stream]] \n]]
  close $stream
  set_dont_touch $kept
}

# The repair skips nets that case analysis holds, where sign-off still checks slew and load.
# ROUTE_REPAIR_CASE_PORTS lists PORT=VALUE cases that are lifted for this repair and set again.
proc route_repair_design {} {
  set case_ports [env_var_or_empty ROUTE_REPAIR_CASE_PORTS]
  foreach entry $case_ports {
    unset_case_analysis [get_ports [lindex [split $entry =] 0]]
  }
  repair_design {*}[env_var_or_empty ROUTE_REPAIR_DESIGN_ARGS]
  foreach entry $case_ports {
    lassign [split $entry =] port value
    set_case_analysis $value [get_ports $port]
  }
}

global_route -start_incremental
if { [env_var_equals ROUTE_REPAIR_DESIGN 1] } {
  route_repair_design
}
repair_timing -setup -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN) {*}[env_var_or_empty ROUTE_REPAIR_SETUP_ARGS]

# ROUTE_REPAIR_HOLD_CELLS names delay cells that the hold repair may use. A delay cell drives
# weakly, so slew and load are repaired once more behind it.
set hold_cells [env_var_or_empty ROUTE_REPAIR_HOLD_CELLS]
if { [llength $hold_cells] } {
  unset_dont_use [get_lib_cells $hold_cells]
}
repair_timing -hold -hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN) {*}[env_var_or_empty ROUTE_REPAIR_HOLD_ARGS]
if { [llength $hold_cells] } {
  if { [env_var_equals ROUTE_REPAIR_DESIGN 1] } {
    route_repair_design
  }
  set_dont_use [get_lib_cells $hold_cells]
}
if { [llength $kept] } {
  unset_dont_touch $kept
}

set changed {}
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } {
    lappend changed $inst
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    lappend unchanged $inst
  }
}
puts "route repair: [llength $changed] cells added or resized"

# Only the added and resized cells may move, so that the rest of the routing stays valid.
foreach inst $unchanged {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
set pins_after [route_repair_net_pins $block]
dict for {name count} $pins_after {
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] != $count } {
    dict set touched $name [$block findNet $name]
  }
}
puts "route repair: [dict size $touched] nets to route again"
route_repair_destroy_wires [dict values $touched]

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt

set drc_report $::env(REPORTS_DIR)/5_3_route_repair_drc.rpt
# An incremental route can stop on a pin without access point (DRT-1231), on nets that were not
# touched. Every signal wire is then taken out and the whole design routed again from its guides.
if { [catch { detailed_route -output_drc $drc_report -verbose 1 } message] } {
  if { ![string match "*DRT-1231*" $message] } {
    error $message
  }
  puts "route repair: $message; routing every signal net again"
  set signal_nets {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      lappend signal_nets $net
    }
  }
  route_repair_destroy_wires $signal_nets
  detailed_route -output_drc $drc_report -verbose 1
}

if { [file size $drc_report] > 0 } {
  error "route repair left routing violations, see $drc_report"
}

check_antennas -report_file $::env(REPORTS_DIR)/5_3_route_repair_antennas.log
if { ![design_is_routed] } {
  error "route repair left unrouted nets"
}

# AFTER
route_repair_extract $spef
route_repair_report "after route repair" $::env(REPORTS_DIR)/5_3_route_repair_after.rpt

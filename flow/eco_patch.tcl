source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(ECO_PLAN)

set db [ord::get_db]
set block [ord::get_db_block]
set tag $::env(ECO_TAG)
set report [open $::env(ECO_REPORT) w]

proc say { text } {
  puts "eco: $text"
  puts $::report $text
}

# START STATE
# Every cell keeps its status, so that the cells of the start can be locked and given back.
set start_status {}
set start_master {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_master [$inst getName] [[$inst getMaster] getName]
}
set pins_before {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set pins_before [$net getName] [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
  }
}

set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
remove_fillers
global_route -start_incremental

# NETS OF THE PLAN
set net_count 0
set new_nets {}
set new_insts {}

proc new_net { prefix } {
  incr ::net_count
  return [odb::dbNet_create $::block "${::tag}_${prefix}_$::net_count"]
}

proc iterm_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "eco: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [new_net net]
    $iterm connect $net
  }
  return $net
}

proc is_buffer { inst } {
  return [regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# A reference of the plan as a net of the database: a net of the patch, an old gate's output,
# a register or macro pin, an input port (after its input buffer) or a constant.
proc resolve { reference } {
  set kind [lindex $reference 0]
  switch $kind {
    net {
      set name [lindex $reference 1]
      if { ![dict exists $::new_nets $name] } {
        dict set ::new_nets $name [new_net net]
      }
      return [dict get $::new_nets $name]
    }
    old {
      set net [$::block findNet [lindex $reference 1]]
      if { $net eq "NULL" } {
        error "eco: old net [lindex $reference 1] is not in the database"
      }
      return $net
    }
    out - register {
      set inst [$::block findInst [lindex $reference 1]]
      if { $inst eq "NULL" } {
        error "eco: instance [lindex $reference 1] is not in the database"
      }
      return [iterm_net $inst [lindex $reference 2]]
    }
    port {
      set bterm [$::block findBTerm [lindex $reference 1]]
      if { $bterm eq "NULL" } {
        error "eco: port [lindex $reference 1] is not in the database"
      }
      set net [$bterm getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          lappend loads $iterm
        }
      }
      if { [llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]] } {
        return [iterm_net [[lindex $loads 0] getInst] Y]
      }
      return $net
    }
    const {
      lassign [expr { [lindex $reference 1] eq "1" ? $::env(TIEHI_CELL_AND_PORT) : $::env(TIELO_CELL_AND_PORT) }] cell pin
      incr ::net_count
      set tie [odb::dbInst_create $::block [$::db findMaster $cell] "${::tag}_tie_$::net_count"]
      lappend ::new_insts $tie
      set net [new_net tie]
      [$tie findITerm $pin] connect $net
      return $net
    }
  }
  error "eco: unknown reference $reference"
}

# REGISTERS
# Synthesis maps plain flops, and their scan twins take their place as the floorplan's swap does.
set scan_enable [[$block findBTerm scan_en] getNet]
set new_registers {}
foreach register [dict get $eco_plan registers] {
  set name [dict get $register name]
  set cell [regsub {^DFFHQN} [dict get $register cell] SDFH]
  set master [$db findMaster $cell]
  if { $master eq "NULL" } {
    error "eco: no scan twin $cell for $name"
  }
  # The database keeps the netlist's escaped brackets in names, and a new name must match them.
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  lappend new_insts $inst
  dict set new_registers $name [list $inst [lindex [dict get $register clock] 1]]
}

# GATES
set gate_index 0
foreach gate [dict get $eco_plan gates] {
  set master [$db findMaster [dict get $gate cell]]
  if { $master eq "NULL" } {
    error "eco: no cell [dict get $gate cell]"
  }
  incr gate_index
  set inst [odb::dbInst_create $block $master "${tag}_cell_$gate_index"]
  lappend new_insts $inst
  dict for {pin reference} [dict get $gate pins] {
    [$inst findITerm $pin] connect [resolve $reference]
  }
}

# ENDPOINTS
# A changed register input or output port is moved to its new cone. The nets it leaves are kept
# for the sweep below.
set left_nets {}
set rewired 0
foreach endpoint [dict get $eco_plan endpoints] {
  set point [dict get $endpoint point]
  set source [resolve [dict get $endpoint source]]
  if { [lindex $point 0] eq "in" } {
    set inst [$block findInst [lindex $point 1]]
    set iterm [$inst findITerm [lindex $point 2]]
  } else {
    # The port keeps its buffers and inverters from repair. The cone enters at the first of them,
    # through an inverter of its own where the chain inverts.
    set net [[$block findBTerm [lindex $point 1]] getNet]
    set iterm "NULL"
    set inverted 0
    while { 1 } {
      set driver [driver_of $net]
      if { $driver eq "NULL" } {
        break
      }
      set master [[[$driver getInst] getMaster] getName]
      if { ![regexp {^(BUF|HB[0-9]|INV)} $master] } {
        break
      }
      set iterm [[$driver getInst] findITerm A]
      if { [string match INV* $master] } {
        set inverted [expr { !$inverted }]
      }
      set net [$iterm getNet]
      set loads 0
      foreach other [$net getITerms] {
        if { [$other isInputSignal] } {
          incr loads
        }
      }
      if { $loads != 1 || [llength [$net getBTerms]] } {
        break
      }
    }
    if { $iterm eq "NULL" } {
      error "eco: output [lindex $point 1] has no port buffer"
    }
    if { $inverted } {
      incr gate_index
      set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] "${tag}_cell_$gate_index"]
      lappend new_insts $inverter
      [$inverter findITerm A] connect $source
      set source [new_net net]
      [$inverter findITerm Y] connect $source
    }
  }
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    lappend left_nets $old
    $iterm disconnect
  }
  $iterm connect $source
  incr rewired
}
say "endpoints rewired: $rewired"

# SWEEP
# Logic that drives nothing any more is removed, back to the registers and ports.
set removed {}
set queue $left_nets
while { [llength $queue] } {
  set queue [lassign $queue net]
  if { [$net getName] eq "" } {
    continue
  }
  if { [llength [$net getBTerms]] } {
    continue
  }
  set driver "NULL"
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if { $loads } {
    continue
  }
  if { $driver ne "NULL" } {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master isSequential] || [$master isBlock] || [$inst findITerm CLK] ne "NULL" } {
      continue
    }
    set others 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net } {
        incr others
      }
    }
    if { $others } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend queue [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
say "cells removed by the sweep: [llength $removed]"
foreach name [lsort $removed] {
  puts $report "  removed $name"
}

# FIRST PLACES
# Each new cell starts at the mean of the placed cells and ports it connects to, repeated so that
# cells between new cells settle between their neighbours.
proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set core [$block getCoreArea]
set placed_new {}
foreach inst $new_insts {
  dict set placed_new [$inst getName] [list [expr { ([$core xMin] + [$core xMax]) / 2 }] [expr { ([$core yMin] + [$core yMax]) / 2 }]]
}
for { set round 0 } { $round < 20 } { incr round } {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour eq $inst } {
          continue
        }
        if { [dict exists $placed_new [$neighbour getName]] } {
          lassign [dict get $placed_new [$neighbour getName]] x y
        } else {
          lassign [centre $neighbour] x y
        }
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
        lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
    }
    if { [llength $xs] } {
      dict set placed_new [$inst getName] [list [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
        [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]]
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $placed_new [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# CLOCKS AND SCAN ENABLE
# A new register joins the nearest leaf of its clock's tree that drives registers, and takes its
# scan enable from the nearest register on that leaf.
set leaves {clk {} hclk {}}
foreach net [$block getNets] {
  if { [regexp {^clknet_leaf_[0-9]+_(clk|hclk)$} [$net getName] -> clock] } {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
        dict lappend leaves $clock [$iterm getInst]
      }
    }
  }
}
dict for {name entry} $new_registers {
  lassign $entry inst clock
  lassign [dict get $placed_new [$inst getName]] x y
  set best ""
  set best_distance inf
  foreach flop [dict get $leaves $clock] {
    lassign [centre $flop] fx fy
    set distance [expr { abs($fx - $x) + abs($fy - $y) }]
    if { $distance < $best_distance } {
      set best $flop
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "eco: no leaf of $clock for $name"
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  dict set new_registers $name [list $inst $clock $best]
}

# SCAN CHAINS
# The new registers of each clock go into a chain after the nearest chained register of that
# clock, in nearest-neighbour order, and the register that followed it now follows the last one.
foreach clock {clk hclk} {
  set members {}
  dict for {name entry} $new_registers {
    if { [lindex $entry 1] eq $clock } {
      lappend members [lindex $entry 0]
    }
  }
  if { ![llength $members] } {
    continue
  }
  set xs [lmap inst $members { lindex [dict get $placed_new [$inst getName]] 0 }]
  set ys [lmap inst $members { lindex [dict get $placed_new [$inst getName]] 1 }]
  set cx [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
  set cy [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
  set anchor ""
  set next_si ""
  set best_distance inf
  foreach flop [dict get $leaves $clock] {
    if { [lsearch -exact $members $flop] >= 0 } {
      continue
    }
    set follower ""
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
      if { [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $flop } {
        set follower $iterm
      }
    }
    if { $follower eq "" } {
      continue
    }
    lassign [centre $flop] fx fy
    set distance [expr { abs($fx - $cx) + abs($fy - $cy) }]
    if { $distance < $best_distance } {
      set anchor $flop
      set next_si $follower
      set best_distance $distance
    }
  }
  if { $anchor eq "" } {
    error "eco: no chained register of $clock to join"
  }
  set previous [[$anchor findITerm QN] getNet]
  set here [centre $anchor]
  set left $members
  set order {}
  while { [llength $left] } {
    set best_index 0
    set best_distance inf
    for { set i 0 } { $i < [llength $left] } { incr i } {
      lassign [dict get $placed_new [[lindex $left $i] getName]] x y
      set distance [expr { abs($x - [lindex $here 0]) + abs($y - [lindex $here 1]) }]
      if { $distance < $best_distance } {
        set best_index $i
        set best_distance $distance
      }
    }
    set inst [lindex $left $best_index]
    set left [lreplace $left $best_index $best_index]
    lappend order $inst
    set here [dict get $placed_new [$inst getName]]
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [iterm_net $inst QN]
  }
  $next_si disconnect
  $next_si connect $previous
  say "scan: [llength $order] $clock registers after [$anchor getName], before [[$next_si getInst] getName]"
}

# CONSTRAINTS
# The start's SDC lists the crossing registers by name, so the project's SDC is read again to take
# in the new ones, with the tree built so that port budgets count from its mean arrival.
set ::clock_tree_built 1
read_sdc $::env(NMB_SDC)
set_propagated_clock [all_clocks]

# LEGALIZATION
# Only the new cells may move. Slew, load and timing are repaired after routing, on extracted
# wires, because estimates of the start's routed nets would call for changes that they do not need.
foreach inst [$block getInsts] {
  if { [dict exists $start_status [$inst getName]] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_status $name] } {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement -verbose

# COUNTS
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_master $name] } {
    incr added
    puts $report "  added $name [[$inst getMaster] getName]"
  } elseif { [dict get $start_master $name] ne [[$inst getMaster] getName] } {
    incr resized
    puts $report "  resized $name [dict get $start_master $name] [[$inst getMaster] getName]"
  }
}
say "cells added: $added (plan: [llength [dict get $eco_plan registers]] registers, [llength [dict get $eco_plan gates]] gates)"
say "cells resized: $resized"

# ROUTING
set touched {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  set count [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] != $count } {
    dict set touched $name $net
    continue
  }
  foreach iterm [$net getITerms] {
    if { ![dict exists $start_master [[$iterm getInst] getName]] } {
      dict set touched $name $net
      break
    }
  }
}
say "nets to route: [dict size $touched]"
foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if { [file size $drc_report] > 0 } {
  error "eco: routing violations, see $drc_report"
}
if { ![design_is_routed] } {
  error "eco: unrouted nets"
}

close $report
set stream [open $::env(ECO_KEEP) w]
foreach inst [$block getInsts] {
  if { [dict exists $start_master [$inst getName]] && ![[$inst getMaster] isFiller] } {
    puts $stream [$inst getName]
  }
}
close $stream
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

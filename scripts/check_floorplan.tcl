set failures 0
set checks 0

proc report {ok what} {
  incr ::checks
  if {$ok} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

proc covers {outer lx ly ux uy} {
  return [expr {[$outer xMin] <= $lx && [$outer yMin] <= $ly && [$outer xMax] >= $ux && [$outer yMax] >= $uy}]
}

# TARGETS
set die_aspect 2.0
set start_utilization 0.53
set sensor_halo 3.0
set top_signal_layer M7
set edges {
  top    {hclk ahb_*}
  left   {clk rst_n in_*}
  right  {out_*}
  bottom {scan_* sns_*}
}

# INPUTS
if {![info exists ::env(PLACED_DEF)] || ![file readable $::env(PLACED_DEF)]} {
  puts "FAIL  placed DEF not readable: [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : {PLACED_DEF unset}}]"
  exit 1
}
if {![info exists ::env(FLOW_CONFIG)] || ![file readable $::env(FLOW_CONFIG)]} {
  puts "FAIL  flow settings not readable"
  exit 1
}
set project [file dirname [file dirname [file normalize [info script]]]]

# A layout that was not placed from a netlist of its own (an ECO) gives the placed DEF of its start
# as START_DEF. Only the starting utilization is read from it, since the layout's own DEF holds
# the cells added later and the fill.
set start_def [expr {[info exists ::env(START_DEF)] && $::env(START_DEF) ne "" ? $::env(START_DEF) : $::env(PLACED_DEF)}]
if {![file readable $start_def]} {
  puts "FAIL  start DEF not readable: $start_def"
  exit 1
}
set layout_name [string map [list $project/ ""] $::env(PLACED_DEF)]
set start_name [string map [list $project/ ""] $start_def]
puts "layout                $layout_name"
puts "starting utilization  $start_name"

set platform $::env(FLOW_HOME)/platforms/asap7
set sensor_lef [expr {[info exists ::env(SENSOR_LEF)] ? $::env(SENSOR_LEF) : "$project/views/droop_thermal_sensor.lef"}]

set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*(?:export\s+|override\s+)?([A-Z_0-9]+)\s*\??=\s*([^#]*?)\s*(?:#.*)?$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

set lefs [concat $platform/lef/asap7_tech_1x_201209.lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
  $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_256x32.lef $sensor_lef]
if {[catch {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $::env(PLACED_DEF)
} message]} {
  puts "FAIL  cannot read the layout: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  puts "FAIL  the layout holds no design"
  exit 1
}

# The start goes into a database of its own.
set start_block $block
if {$start_def ne $::env(PLACED_DEF)} {
  if {[catch {
    set start_db [odb::dbDatabase_create]
    foreach lef $lefs {
      odb::read_lef $start_db $lef
    }
    set start_block [[odb::read_def [$start_db getTech] $start_def] getBlock]
  } message]} {
    puts "FAIL  cannot read the start layout: $message"
    exit 1
  }
  if {$start_block eq "NULL" || [llength [$start_block getInsts]] == 0} {
    puts "FAIL  the start layout holds no design"
    exit 1
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]

# FLOW SETTINGS
foreach {name expected} [list START_UTILIZATION $start_utilization MAX_ROUTING_LAYER $top_signal_layer \
                              SENSOR_HALO [expr {int($sensor_halo)}] SCAN_CHAINS 16] {
  set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
  report [expr {$value eq $expected || ([string is double -strict $value] && $value == $expected)}] \
    "setting $name = $value, target $expected"
}
set halo_y [expr {[dict exists $settings MACRO_ROWS_HALO_Y] ? [dict get $settings MACRO_ROWS_HALO_Y] : 99}]
report [expr {[string is double -strict $halo_y] && $halo_y <= 2.5}] "setting MACRO_ROWS_HALO_Y = $halo_y, at most 2.5 um"

# OUTLINE
set aspect [expr {double([$die dx]) / [$die dy]}]
report [expr {abs($aspect / $die_aspect - 1.0) <= 0.01}] [format "die %.3f x %.3f um, aspect %.4f, target 2:1 within 1%%" \
  [microns [$die dx]] [microns [$die dy]] $aspect]

set macro_area 0.0
set cell_area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]] && ![$master isFiller] && [$master getType] ne "ENDCAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set start_core [$start_block getCoreArea]
set core_area [expr {[microns [$start_core dx]] * [microns [$start_core dy]]}]
set utilization [expr {($macro_area + $cell_area) / $core_area}]
report [expr {abs($utilization - $start_utilization) <= 0.01}] [format \
  "utilization %.1f%% of %s (macros %.0f um2, cells %.0f um2, core %.0f um2), target %.0f%% within 1 point" \
  [expr {100 * $utilization}] $start_name $macro_area $cell_area $core_area [expr {100 * $start_utilization}]]

set macros {}
set sensor "NULL"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    if {[[$inst getMaster] getName] eq "droop_thermal_sensor"} {
      set sensor $inst
    }
  }
}

# MACROS
# The signal pins of both SRAMs lie on their west edge, so R0 faces them west and MY east.
proc pin_side {inst} {
  set orientation [$inst getOrient]
  return [expr {$orientation in {R0 MX} ? "west" : ($orientation in {MY R180} ? "east" : "other")}]
}

proc path_of {inst} {
  return [string map {\\ "" / .} [$inst getName]]
}

set planned {}
foreach inst $macros {
  set path [path_of $inst]
  if {[regexp {u_voxel_list\.u_bank[01]\.u_macro$} $path]} {
    dict set planned $inst [list west voxel]
  } elseif {[regexp {g_lane\[([0-3])\]\.u_lane\.u_level([3-7])\.u_macro$} $path -> lane level]} {
    set side [expr {$level == 3 || $lane < 2 ? "east" : "west"}]
    dict set planned $inst [list $side $level]
  }
}
report [expr {[dict size $planned] == 22}] "[dict size $planned] of 22 SRAMs found by their instance paths"
report [expr {$sensor ne "NULL"}] "sensor droop_thermal_sensor found"

set misplaced {}
foreach inst $macros {
  set box [$inst getBBox]
  if {![covers $core [$box xMin] [$box yMin] [$box xMax] [$box yMax]] || [$inst getPlacementStatus] eq "UNPLACED"} {
    lappend misplaced "[path_of $inst] outside the core"
  }
  if {[dict exists $planned $inst]} {
    set want [lindex [dict get $planned $inst] 0]
    if {[pin_side $inst] ne $want} {
      lappend misplaced "[path_of $inst] pins face [pin_side $inst], planned $want"
    }
  }
}
report [expr {[llength $misplaced] == 0}] "macros inside the core with planned orientation [join [lrange $misplaced 0 3] {; }]"

set overlapping {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    if {[overlaps [[lindex $macros $i] getBBox] [[lindex $macros $j] getBBox]]} {
      lappend overlapping "[path_of [lindex $macros $i]] and [path_of [lindex $macros $j]]"
    }
  }
}
report [expr {[llength $overlapping] == 0}] "no macros overlap [join [lrange $overlapping 0 2] {; }]"

# Pins face a channel: nothing but rows within 14 um of the pin edge.
set blind {}
foreach inst [dict keys $planned] {
  set box [$inst getBBox]
  set reach [ord::microns_to_dbu 14.0]
  if {[pin_side $inst] eq "east"} {
    set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
  } else {
    set front [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $inst && $other ne $sensor && [lindex $front 0] < [$obox xMax] && [$obox xMin] < [lindex $front 2] \
        && [lindex $front 1] < [$obox yMax] && [$obox yMin] < [lindex $front 3]} {
      lappend blind "[path_of $inst] faces [path_of $other]"
    }
  }
}
report [expr {[llength $blind] == 0}] "every SRAM faces an open channel [join [lrange $blind 0 2] {; }]"

# Level k of lanes 0 and 1 and of lanes 2 and 3 face each other across one channel.
set split {}
for {set level 4} {$level <= 7} {incr level} {
  set east_facing {}
  set west_facing {}
  dict for {inst plan} $planned {
    if {[lindex $plan 1] == $level} {
      if {[lindex $plan 0] eq "east"} {
        lappend east_facing [microns [[$inst getBBox] xMax]]
      } else {
        lappend west_facing [microns [[$inst getBBox] xMin]]
      }
    }
  }
  set channel_lx [tcl::mathfunc::max {*}$east_facing]
  set channel_ux [tcl::mathfunc::min {*}$west_facing]
  if {[llength $east_facing] != 2 || [llength $west_facing] != 2 || $channel_ux <= $channel_lx} {
    lappend split "level $level"
    continue
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {$inst ne $sensor && [microns [$box xMax]] > $channel_lx && [microns [$box xMin]] < $channel_ux} {
      lappend split "level $level channel holds [path_of $inst]"
    }
  }
}
report [expr {[llength $split] == 0}] "each level 4 to 7 channel holds the pins of its four copies [join $split {; }]"

# SENSOR
if {$sensor ne "NULL"} {
  set box [$sensor getBBox]
  set third_x [expr {[$die dx] / 3.0}]
  set third_y [expr {[$die dy] / 3.0}]
  report [expr {[$box xMin] >= [$die xMin] + $third_x && [$box xMax] <= [$die xMax] - $third_x && \
                [$box yMin] >= [$die yMin] + $third_y && [$box yMax] <= [$die yMax] - $third_y}] \
    [format "sensor at (%.3f, %.3f) inside the middle third of the outline" [microns [$box xMin]] [microns [$box yMin]]]

  set margin [ord::microns_to_dbu $sensor_halo]
  set halo_lx [expr {[$box xMin] - $margin}]
  set halo_ly [expr {[$box yMin] - $margin}]
  set halo_ux [expr {[$box xMax] + $margin}]
  set halo_uy [expr {[$box yMax] + $margin}]
  set intruders {}
  foreach inst [$block getInsts] {
    set ibox [$inst getBBox]
    if {$inst ne $sensor && [$ibox xMin] < $halo_ux && $halo_lx < [$ibox xMax] && [$ibox yMin] < $halo_uy && $halo_ly < [$ibox yMax]} {
      lappend intruders [$inst getName]
    }
  }
  report [expr {[llength $intruders] == 0}] "no cell inside the 3 um sensor halo [lrange $intruders 0 3]"

  set held 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [$blockage getBBox] $halo_lx $halo_ly $halo_ux $halo_uy]} {
      set held 1
    }
  }
  report $held "hard placement blockage over the sensor halo"

  # M4 may stay open along the sensor's two pin edges, up to 0.5 um deep.
  set edge [ord::microns_to_dbu 0.5]
  foreach layer_name {M1 M2 M3 M4} {
    set blocked 0
    foreach obstruction [$block getObstructions] {
      set obox [$obstruction getBBox]
      if {[[$obox getTechLayer] getName] eq $layer_name && \
          [covers $obox [expr {[$box xMin] + $edge}] [$box yMin] [expr {[$box xMax] - $edge}] [$box yMax]]} {
        set blocked 1
      }
    }
    report $blocked "routing blockage on $layer_name over the sensor"
  }
}

# SUPPLIES
set sensor_supply [$block findNet VDD_SNS]
if {$sensor_supply eq "NULL"} {
  report 0 "VDD_SNS net present"
} else {
  set loads {}
  foreach iterm [$sensor_supply getITerms] {
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  report [expr {[llength $loads] == 1 && $sensor ne "NULL" && [lindex $loads 0] eq "[$sensor getName]/VDD_SNS"}] \
    "VDD_SNS reaches only the sensor: $loads"
  report [expr {[llength [$sensor_supply getBTerms]] == 1}] "VDD_SNS has its own block pin"
}
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report [expr {[llength $unconnected] == 0}] "every supply pin on a supply net [llength $unconnected] [lrange $unconnected 0 2]"

set crossing {}
set vdd [$block findNet VDD]
if {$vdd ne "NULL" && $sensor ne "NULL"} {
  foreach swire [$vdd getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] in {M8 M9} && [overlaps $wire [$sensor getBBox]]} {
        lappend crossing [[$wire getTechLayer] getName]
      }
    }
  }
  foreach iterm [$vdd getITerms] {
    if {[$iterm getInst] eq $sensor} {
      lappend crossing "sensor pin [[$iterm getMTerm] getName]"
    }
  }
}
report [expr {$vdd ne "NULL" && [llength $crossing] == 0}] "VDD mesh cut around the sensor and never joined to it $crossing"

set strays {}
foreach net_name {VDD VSS VDD_SNS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      set length [microns [expr {max([$wire getDX], [$wire getDY])}]]
      if {$layer ni {M1 M2 M8 M9} && $length > 2.0} {
        lappend strays "$net_name $layer [format %.1f $length] um"
      }
    }
  }
}
report [expr {[llength $strays] == 0}] "supply straps only on M8 and M9, rails on M1 and M2 [lrange $strays 0 2]"

# PINS
set top_level [[[ord::get_db] getTech] findLayer $top_signal_layer]
set column_spans {}
foreach inst $macros {
  if {$inst ne $sensor} {
    lappend column_spans [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set astray {}
set high {}
set over_macros {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [string map {\\ ""} [$bterm getName]]
  set want ""
  dict for {side patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $side
      }
    }
  }
  set bpins [$bterm getBPins]
  if {$want eq "" || [llength $bpins] == 0} {
    lappend astray "$name unplaced or on no edge"
    continue
  }
  foreach bpin $bpins {
    foreach pin_box [$bpin getBoxes] {
      set side [expr {[$pin_box yMax] >= [$die yMax] ? "top" : ([$pin_box yMin] <= [$die yMin] ? "bottom" : \
                     ([$pin_box xMin] <= [$die xMin] ? "left" : ([$pin_box xMax] >= [$die xMax] ? "right" : "inside")))}]
      if {$side ne $want} {
        lappend astray "$name on $side"
      }
      if {[[$pin_box getTechLayer] getRoutingLevel] > [$top_level getRoutingLevel]} {
        lappend high "$name on [[$pin_box getTechLayer] getName]"
      }
      if {$side in {top bottom}} {
        set center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        foreach {lx ux} $column_spans {
          if {$center > $lx && $center < $ux} {
            lappend over_macros $name
          }
        }
      }
    }
  }
}
report [expr {[llength $astray] == 0}] "every port on its edge [lrange $astray 0 3]"
report [expr {[llength $over_macros] == 0}] "north and south pins over channels and the west logic [lrange $over_macros 0 3]"
report [expr {[llength $high] == 0}] "signal pins on $top_signal_layer or below [lrange $high 0 3]"

# Routed wiring (layers, the sensor's M1 to M4) is checked on the routed DEF by check_wires.py.

# SCAN CHAINS
# Each chain runs from scan_out back through SI pins to scan_in on one clock. Port and repair
# buffers on the way are passed through.
proc source_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [$driver findITerm CLK] ne "NULL" || [$driver findITerm A] eq "NULL"} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return "NULL"
}

proc clock_root {net} {
  set source [source_of $net]
  while {$source ne "NULL" && [string match *dbInst $source] && [$source findITerm CLK] ne "NULL"} {
    set source [source_of [[$source findITerm CLK] getNet]]
  }
  return [expr {$source ne "NULL" && [string match *dbBTerm $source] ? [$source getName] : ""}]
}

set broken {}
set stitched 0
set used_spares {}
set instance_count [llength [$block getInsts]]
for {set chain 0} {$chain < 16} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_out getNet] eq "NULL"} {
    lappend broken "chain $chain has no ports"
    continue
  }
  set source [source_of [$scan_out getNet]]
  if {$source ne "NULL" && [string match *dbInst $source] && [$source findITerm D] ne "NULL"} {
    set feeder [source_of [[$source findITerm D] getNet]]
    if {$feeder ne "NULL" && [string match *dbInst $feeder] && [$feeder findITerm CLK] ne "NULL" && \
        [clock_root [[$feeder findITerm CLK] getNet]] ne [clock_root [[$source findITerm CLK] getNet]]} {
      lappend broken "chain $chain ends on a synchronizer's first stage"
    }
  }
  set clocks {}
  set length 0
  while {$source ne "NULL" && [string match *dbInst $source] && [$source findITerm SI] ne "NULL" \
         && $length <= $instance_count} {
    dict set clocks [clock_root [[$source findITerm CLK] getNet]] 1
    if {[string match spare_c*_flop* [$source getName]]} {
      lappend used_spares [$source getName]
    }
    set source [source_of [[$source findITerm SI] getNet]]
    incr length
  }
  if {$source ne $scan_in || $length == 0} {
    lappend broken "chain $chain broken after $length flops"
  } elseif {[dict size $clocks] != 1} {
    lappend broken "chain $chain mixes clocks [dict keys $clocks]"
  }
  incr stitched $length
}
# A spare flop that a chain reaches was stitched in by a metal-only ECO and counts as a scan flop.
# The free ones stay off the chains.
set used_spares [lsort -unique $used_spares]
set scan_flops [llength $used_spares]
set spare_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  if {[string match spare_c*_flop* [$inst getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
set free_spares [expr {$spare_flops - [llength $used_spares]}]
set spares [expr {[llength $used_spares] ? ", [llength $used_spares] spare flops on the chains ([join $used_spares])" : ""}]
append spares [expr {$free_spares ? ", $free_spares spare flops off the chains" : ""}]
report [expr {[llength $broken] == 0 && $stitched == $scan_flops}] \
  "16 chains from scan_in to scan_out, one clock each, none ending on a synchronizer, $stitched of $scan_flops scan flops$spares of $layout_name [lrange $broken 0 3]"

puts "$checks checks, $failures failed"
exit [expr {$failures > 0 ? 1 : 0}]

# CLOCK TREE MEASUREMENT
# Reads a layout at the slow corner with the constraints of one mode and reports, for each clock, its
# sinks, its tree cells and levels, the insertion delay at register and SRAM clock pins and the skew,
# and for each SRAM the clock arrival at the macro against that at the registers that talk to it.
#
#   DEF=layout.def [SDC="a.sdc b.sdc"] [SPEF=file.spef] [CLOCKS="clk hclk"] [FLOW_CONFIG=flow/config.mk] \
#     openroad -exit -no_init scripts/clock_tree.tcl
#
# SDC defaults to both modes; with more than one file the script runs itself once for each. Without
# SPEF the wires are estimated from the placement with the platform's RC values. Arrivals are the
# late arrival of the active edge at the pin with the SDC's derates taken off (nominal slow corner),
# so that they compare with the tree builder's latencies; the sign-off run judges the derated paths.
# The exit status is 1 when the layout or a constraint file can't be read, a clock is missing or
# reaches no sink, or a report can't be parsed.

set project [file dirname [file dirname [file normalize [info script]]]]

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set def [env_or DEF ""]
set sdcs [env_or SDC "$project/constraints/nmb_func.sdc $project/constraints/nmb_shift.sdc"]
set spef [env_or SPEF ""]
set clocks [env_or CLOCKS "clk hclk"]
set config_file [env_or FLOW_CONFIG "$project/flow/config.mk"]

if {$def eq "" || ![file readable $def]} { fail "DEF not readable: [expr {$def eq {} ? {DEF unset} : $def}]" }
foreach sdc $sdcs {
  if {![file readable $sdc]} { fail "SDC not readable: $sdc" }
}
if {$spef ne "" && ![file readable $spef]} { fail "SPEF not readable: $spef" }

# One session a mode: OpenSTA can't take back the port delays of one SDC before reading another.
if {[llength $sdcs] > 1} {
  set status 0
  foreach sdc $sdcs {
    set ::env(SDC) $sdc
    if {[catch {exec [info nameofexecutable] -exit -no_init [info script] >@ stdout 2>@ stderr}]} {
      set status 1
    }
  }
  exit $status
}
set sdc [lindex $sdcs 0]
set mode [regsub {^nmb_} [file rootname [file tail $sdc]] {}]

# LIBRARIES
# The flow's lists: the platform's templates at SS for each Vt of ASAP7_USE_VT, then the SRAMs and
# the sensor, as flow/config.mk gives SLOW_LIB_FILES.
set vts {LVT RVT SLVT}
if {[file readable $config_file]} {
  set config [open $config_file]
  foreach line [split [read $config] \n] {
    if {[regexp {^\s*(?:export\s+)?ASAP7_USE_VT\s*\??=\s*([^#]*?)\s*(?:#.*)?$} $line -> value]} {
      set vts $value
    }
  }
  close $config
}
set platform $::env(FLOW_HOME)/platforms/asap7
set sensor_lef [env_or SENSOR_LEF "$project/views/droop_thermal_sensor.lef"]
set sensor_lib [env_or SENSOR_SLOW_LIB "$project/views/droop_thermal_sensor_ss.lib"]
set libs {}
set lefs {}
foreach vt $vts {
  set tag [string range $vt 0 end-2]
  foreach template {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                    SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $template]
  }
  lappend lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
lappend libs $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_256x32.lib $sensor_lib

if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef $lefs { read_lef $lef }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram7_256x32.lef
  read_lef $sensor_lef
  foreach lib $libs { read_liberty $lib }
  read_def $def
} message]} {
  fail "cannot read the layout: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} { fail "the layout holds no design" }

# The SDC counts port budgets from the tree's mean arrival once the tree is built.
set ::clock_tree_built 1
if {[catch {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  if {$spef ne ""} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
  unset_timing_derate
} message]} {
  fail "cannot time the layout with $sdc: $message"
}

# CLOCK NETWORK
# Walks the clock nets down from the clock's port through buffers, inverters and clock gates. A sink
# is a register clock pin or a macro pin; levels count buffers and inverters from the port.
proc lib_kind {master} {
  set name [$master getName]
  if {[info exists ::kind($name)]} { return $::kind($name) }
  set kind other
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master findMTerm GCLK] ne "NULL" && [string match ICG* $name]} {
    set kind gate
  } else {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell ne ""} {
      if {[get_property $cell is_buffer]} {
        set kind buffer
      } elseif {[get_property $cell is_inverter]} {
        set kind inverter
      }
    }
  }
  set ::kind($name) $kind
  return $kind
}

proc plain {name} { return [string map {\\ {}} $name] }

# {registers {pin {level gates}} macros {pin {level gates}} gates {inst level} cells {inst master} other n}
proc walk {clock} {
  set registers {}
  set macros {}
  set gates {}
  set cells {}
  set other 0
  set queue {}
  foreach source [get_property $clock sources] {
    set bterm [$::block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    lappend queue [list [$bterm getNet] 0 0]
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level ngates
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      switch [lib_kind $master] {
        macro {
          dict set macros $pin_name [list $level $ngates]
        }
        gate {
          if {[[$iterm getMTerm] getName] ne "CLK"} { incr other; continue }
          dict set gates [$inst getName] $level
          dict set cells [$inst getName] [$master getName]
          set out [[$inst findITerm GCLK] getNet]
          if {$out ne "NULL"} { lappend queue [list $out $level [expr {$ngates + 1}]] }
        }
        buffer - inverter {
          dict set cells [$inst getName] [$master getName]
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend queue [list [$out getNet] [expr {$level + 1}] $ngates]
            }
          }
        }
        default {
          set pin [get_pins -quiet $pin_name]
          if {$pin ne "" && [get_property $pin is_register_clock]} {
            dict set registers $pin_name [list $level $ngates]
          } else {
            incr other
          }
        }
      }
    }
  }
  return [dict create registers $registers macros $macros gates $gates cells $cells other $other]
}

# ARRIVALS
# The late arrival of the clock's edge at a pin, less the edge's time, from report_arrival. Behind a
# clock gate held open by case analysis OpenSTA passes only the falling edge (signoff help closing,
# asap7); the pin then reads the fall, and the result is flagged.
proc arrival {clock_name pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} { error "no pin $pin_name" }
  with_output_to_variable text [list report_arrival $pin]
  set clock [get_clocks $clock_name]
  set rise_at [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set fall_at [sta::time_sta_ui [lindex [$clock waveform] 1]]
  set parsed 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clk mark rmin rmax fmin fmax]} {
      error "cannot parse report_arrival at $pin_name: '$line'"
    }
    set parsed 1
    if {$clk ne $clock_name} continue
    if {$mark eq "^" && $rmax ne "---"} { return [list [expr {$rmax - $rise_at}] rise] }
    if {$mark eq "v" && $fmax ne "---"} { set fall [expr {$fmax - $fall_at}] }
  }
  if {!$parsed} { error "cannot parse report_arrival at $pin_name: no arrival line" }
  if {[info exists fall]} { return [list $fall fall] }
  return {}
}

proc stats {values} {
  if {![llength $values]} { return {} }
  set min [tcl::mathfunc::min {*}$values]
  set max [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $min $max $mean]
}

proc fmt {value} { return [expr {$value eq "" ? "-" : [format %.1f $value]}] }

set failures 0
set source_kind [expr {$spef ne "" ? "SPEF [file tail $spef]" : "placement estimate"}]
puts "clock_tree  mode $mode  layout [file tail $def]  wires $source_kind"
puts "            late arrival of the active edge, SDC derates off, SS corner, ps"
puts ""
puts [format "%-5s %-6s %6s %6s %5s %5s %5s  %7s %7s  %-23s %6s  %-23s" \
  clock sinks regs macros gates other bufs "lv reg" "lv mac" "reg min/max/mean" skew "macro min/max/mean"]

set summaries {}
set register_arrival {}
set macro_arrival {}
foreach clock_name $clocks {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    puts "FAIL  $mode: no clock named $clock_name"
    incr failures
    continue
  }
  set net [walk $clock]
  set registers [dict get $net registers]
  set macros [dict get $net macros]
  set nsinks [expr {[dict size $registers] + [dict size $macros]}]
  if {$nsinks == 0} {
    puts "FAIL  $mode: clock $clock_name reaches no sink"
    incr failures
    continue
  }
  set buffers 0
  set masters {}
  dict for {inst master} [dict get $net cells] {
    if {[string match ICG* $master]} continue
    incr buffers
    dict incr masters $master
  }
  set reg_levels [lmap {pin info} $registers { lindex $info 0 }]
  set mac_levels [lmap {pin info} $macros { lindex $info 0 }]
  set reg_times {}
  set mac_times {}
  set falls 0
  if {[catch {
    dict for {pin info} $registers {
      set at [arrival $clock_name $pin]
      if {$at eq ""} continue
      lappend reg_times [lindex $at 0]
      dict set register_arrival $clock_name [plain [file dirname $pin]] [lindex $at 0]
    }
    dict for {pin info} $macros {
      set at [arrival $clock_name $pin]
      if {$at eq ""} continue
      if {[lindex $at 1] eq "fall"} { incr falls }
      lappend mac_times [lindex $at 0]
      dict set macro_arrival $clock_name [plain [file dirname $pin]] [lindex $at 0]
    }
  } message]} {
    puts "FAIL  $mode: $message"
    incr failures
    continue
  }
  if {![llength $reg_times] && ![llength $mac_times]} {
    puts "FAIL  $mode: clock $clock_name has no arrival at any of its $nsinks sinks"
    incr failures
    continue
  }
  set reg [stats $reg_times]
  set mac [stats $mac_times]
  set skew [expr {[llength $reg] ? [lindex $reg 1] - [lindex $reg 0] : ""}]
  set lv_reg [expr {[llength $reg_levels] ? "[tcl::mathfunc::min {*}$reg_levels]-[tcl::mathfunc::max {*}$reg_levels]" : "-"}]
  set lv_mac [expr {[llength $mac_levels] ? "[tcl::mathfunc::min {*}$mac_levels]-[tcl::mathfunc::max {*}$mac_levels]" : "-"}]
  set reg_text [expr {[llength $reg] ? "[fmt [lindex $reg 0]]/[fmt [lindex $reg 1]]/[fmt [lindex $reg 2]]" : "-"}]
  set mac_text [expr {[llength $mac] ? "[fmt [lindex $mac 0]]/[fmt [lindex $mac 1]]/[fmt [lindex $mac 2]]" : "-"}]
  if {$falls} { append mac_text " (fall)" }
  puts [format "%-5s %-6d %6d %6d %5d %5d %5d  %7s %7s  %-23s %6s  %-23s" \
    $clock_name $nsinks [dict size $registers] [dict size $macros] [dict size [dict get $net gates]] \
    [dict get $net other] $buffers $lv_reg $lv_mac $reg_text [fmt $skew] $mac_text]
  set cells_text [join [lmap {master count} [lsort -stride 2 -index 0 $masters] { format "%s %d" [regsub {_ASAP7_75t_} $master _] $count }] ", "]
  lappend summaries "      $clock_name tree cells: [expr {$cells_text eq {} ? {none} : $cells_text}]"
  if {[dict size $macros] && ![llength $mac_times]} {
    lappend summaries "      $clock_name: no arrival at its [dict size $macros] macro pins"
  }
  if {$falls} {
    lappend summaries "      $clock_name: $falls macro pins see only the falling edge (gates held open by case analysis; latency of the fall)"
  }
  lappend summaries [format "SUMMARY %s %s sinks %d registers %d macros %d buffers %d levels %s reg_min %s reg_max %s reg_mean %s skew %s macro_min %s macro_max %s" \
    $mode $clock_name $nsinks [dict size $registers] [dict size $macros] $buffers $lv_reg \
    [fmt [lindex $reg 0]] [fmt [lindex $reg 1]] [fmt [lindex $reg 2]] [fmt $skew] [fmt [lindex $mac 0]] [fmt [lindex $mac 1]]]
}
puts [join $summaries \n]

# MACROS AGAINST THEIR REGISTERS
# For each SRAM, the registers whose outputs reach its data, address and control pins (fan-in) and
# those that its outputs reach (fan-out). In a lane only the lane's own registers count; the voxel
# list's banks count all. offset = macro arrival - mean register arrival: above zero the macro is
# clocked later, which helps setup into it and costs setup out of it.
puts ""
puts [format "%-10s %-6s %7s  %4s %7s %7s  %4s %7s %7s  %7s %7s" \
  macro level arrival "in" "in mean" "offset" "out" "out mean" "offset" "in slk" "out slk"]
set rows 0
set srams {}
foreach i [$block getInsts] {
  if {[[$i getMaster] isBlock] && [string match fakeram* [[$i getMaster] getName]]} { lappend srams [$i getName] }
}
foreach inst [lsort -dictionary $srams] {
  set name [plain $inst]
  if {[regexp {^g_lane\[(\d+)\]\.u_lane\.u_level(\d+)\.u_macro$} $name -> lane level]} {
    set group "g_lane\[$lane\]"
    set prefix "g_lane\[$lane\]."
    set level_text $level
  } elseif {[regexp {^u_voxel_list\.u_bank(\d+)\.u_macro$} $name -> bank]} {
    set group "voxel_list"
    set prefix ""
    set level_text "bank$bank"
  } else {
    continue
  }
  set clock_name ""
  foreach c $clocks {
    if {[dict exists $macro_arrival $c $name]} { set clock_name $c; break }
  }
  if {$clock_name eq ""} {
    puts [format "%-10s %-6s %7s  (no clock arrival)" $group $level_text -]
    continue
  }
  set at [dict get $macro_arrival $clock_name $name]
  set cell [get_cells $inst]
  set ins [get_pins -of_objects $cell -filter "direction == input"]
  set ins [lmap p $ins { expr {[get_property $p is_clock] || [get_name $p] eq "clk" ? [continue] : $p} }]
  set outs [get_pins -of_objects $cell -filter "direction == output"]
  set result {}
  foreach side {in out} pins [list $ins $outs] {
    if {$side eq "in"} {
      set found [get_fanin -to $pins -startpoints_only -only_cells -flat]
    } else {
      set found [get_fanout -from $pins -endpoints_only -only_cells -flat]
    }
    set times {}
    set arrivals [expr {[dict exists $register_arrival $clock_name] ? [dict get $register_arrival $clock_name] : {}}]
    foreach other $found {
      set other_name [get_full_name $other]
      if {$prefix ne "" && [string first $prefix $other_name] != 0} continue
      if {[dict exists $arrivals $other_name]} { lappend times [dict get $arrivals $other_name] }
    }
    set mean [expr {[llength $times] ? [lindex [stats $times] 2] : ""}]
    lappend result [llength $times] $mean [expr {$mean eq "" ? "" : $at - $mean}]
  }
  set slack_in ""
  set slack_out ""
  foreach side {in out} pins [list $ins $outs] {
    set slacks {}
    foreach p $pins {
      set s [get_property $p slack_max]
      if {[string is double -strict $s] && abs($s) < 1e20} { lappend slacks $s }
    }
    if {[llength $slacks]} { set slack_$side [tcl::mathfunc::min {*}$slacks] }
  }
  lassign $result nin min_ off_in nout mout off_out
  puts [format "%-10s %-6s %7s  %4d %7s %7s  %4d %7s %7s  %7s %7s" $group $level_text [fmt $at] \
    $nin [fmt $min_] [fmt $off_in] $nout [fmt $mout] [fmt $off_out] [fmt $slack_in] [fmt $slack_out]]
  incr rows
}
if {$rows == 0} {
  puts "FAIL  $mode: no SRAM macro with a clock arrival"
  incr failures
}
puts "      in/out: registers on paths into / out of the macro and their mean arrival; slk: worst setup slack"
puts "      at the macro's inputs and outputs with the SDC's derates off."

if {$failures} {
  puts "FAIL  $mode: $failures problem(s)"
  exit 1
}
puts "PASS  $mode: [llength $clocks] clocks measured"
exit 0

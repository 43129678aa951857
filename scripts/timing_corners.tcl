# INPUTS
set project [file dirname [file dirname [file normalize [info script]]]]
set corners {SS FF}
set sensor_groups {
  threshold  {threshold[*]}
  enable     {enable}
  droop_code {droop_code[*]}
  alarm      {alarm}
  temp_code  {temp_code[*]}
}

set failures 0

proc fail {what} {
  puts "FAIL  $what"
  incr ::failures
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Each mode's SDCs, read in order.
set modes [list func [setting TIMING_SDC_FUNC $project/constraints/nmb_func.sdc] \
                shift [setting TIMING_SDC_SHIFT $project/constraints/nmb_shift.sdc]]

set platform [setting FLOW_HOME]/platforms/asap7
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

set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_256x32.lef \
  $project/views/droop_thermal_sensor.lef

# MODE SESSION
# Each mode is timed in a session of its own, started by the one below, because a second SDC
# would add to the first instead of replacing it. Both corners share the session, and each SPEF
# is read for its own corner.
proc time_mode {mode sdc facts} {
  set out [open $facts w]

  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib [cell_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
  foreach lef $::lefs {
    read_lef $lef
  }
  read_def $::env(TIMING_DEF)
  set netlist [setting TIMING_NETLIST]
  if {$netlist ne ""} {
    puts $out [join [list netlist $mode [compare_netlist $netlist]] \t]
  }

  # The port budgets measure the clock tree with its wires, so the parasitics come before the SDC.
  # The SDC's set_load is then only counted once the files are read again.
  read_parasitics
  set ::clock_tree_built 1
  foreach file $sdc {
    read_sdc $file
  }
  set_propagated_clock [all_clocks]
  read_parasitics
  check_annotation

  foreach corner $::corners {
    foreach side {max min} {
      puts $out [join [list timing $mode $corner $side {*}[worst $side $corner {}]] \t]
    }
    dict for {group pins} $::sensor_groups {
      set found [get_pins -quiet [lmap pin $pins { string cat u_sensor/ $pin }]]
      foreach side {max min} {
        if {![llength $found]} {
          set result {none {}}
        } elseif {[get_property [lindex $found 0] direction] eq "input"} {
          set result [worst $side $corner [list -to $found]]
        } else {
          set result [worst $side $corner [list -through $found]]
        }
        puts $out [join [list sensor $mode $corner $side $group {*}$result] \t]
      }
    }
  }
  close $out
}

proc read_parasitics {} {
  read_spef -corner SS $::env(TIMING_SPEF_SLOW)
  read_spef -corner FF $::env(TIMING_SPEF_FAST)
}

# Outputs left open, such as unread SRAM data bits, have no wire and so no parasitics. Every
# other driver must be annotated in full.
proc check_annotation {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "annotation report not understood: $text"
  }
  if {$partial > 0} {
    error "$partial drivers are only partly annotated"
  }
  set block [ord::get_db_block]
  set unconnected 0
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      error "unannotated driver $name not found in the DEF"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "driver $name has loads and no parasitics"
    }
    incr unconnected
  }
  if {$unconnected != $listed} {
    error "$listed unannotated drivers reported, $unconnected listed"
  }
}

proc worst {side corner filter} {
  set ends [find_timing_paths -path_delay $side -corner $corner -sort_by_slack \
              -group_path_count 100000 -endpoint_path_count 1 {*}$filter]
  if {![llength $ends]} {
    return {none {}}
  }
  set end [lindex $ends 0]
  list [format %.1f [get_property $end slack]] [get_full_name [get_property $end endpoint]]
}

# A netlist, where given, must hold exactly the DEF's logic: every instance with its master, and
# no cell of those masters more or less in the DEF.
proc compare_netlist {netlist} {
  set masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      dict set masters [$master getName] 1
    }
  }
  set cells {}
  set in [open $netlist]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(\S+)\s+(\S+)\s*\(} $line -> master name] && [dict exists $masters $master]} {
      dict set cells [string trimleft $name \\] $master
    }
  }
  close $in
  if {![dict size $cells]} {
    error "$netlist holds no cell of the libraries"
  }
  set used [lsort -unique [dict values $cells]]
  set counted 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $used} {
      continue
    }
    incr counted
    set name [string map {\\ ""} [$inst getName]]
    if {![dict exists $cells $name] || [dict get $cells $name] ne $master} {
      error "$name ($master) of the DEF differs from $netlist"
    }
  }
  if {$counted != [dict size $cells]} {
    error "$netlist has [dict size $cells] cells and the DEF $counted of the same masters"
  }
  return $counted
}

if {[info exists ::env(TIMING_CORNERS_MODE)]} {
  set mode $::env(TIMING_CORNERS_MODE)
  if {[catch { time_mode $mode [dict get $modes $mode] $::env(TIMING_CORNERS_FACTS) } message]} {
    puts "ERROR $message"
    exit 1
  }
  exit 0
}

# CHECKS
set output [setting TIMING_OUT]
if {$output eq ""} {
  fail "TIMING_OUT is not set"
  exit 1
}
file mkdir $output
foreach name {FLOW_HOME TIMING_DEF TIMING_SPEF_SLOW TIMING_SPEF_FAST} {
  if {[setting $name] eq ""} {
    fail "$name is not set"
  }
}
set inputs [concat $lefs [cell_libraries SS] [cell_libraries FF] {*}[dict values $modes]]
foreach name {TIMING_DEF TIMING_SPEF_SLOW TIMING_SPEF_FAST TIMING_NETLIST} {
  if {[setting $name] ne ""} {
    lappend inputs [setting $name]
  }
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "$file not found"
  }
}
if {$failures} {
  exit 1
}

# MODES
set tool [info nameofexecutable]
set threads [setting TIMING_THREADS 4]
set rows {}
foreach {mode sdc} $modes {
  set facts $output/$mode.tsv
  set log $output/$mode.log
  file delete $facts
  set ::env(TIMING_CORNERS_MODE) $mode
  set ::env(TIMING_CORNERS_FACTS) $facts
  if {[catch { exec $tool -exit -no_init -threads $threads [info script] >& $log }]} {
    fail "$mode: the timing session failed, see $log"
    set in [open $log]
    foreach line [lrange [split [read $in] \n] end-5 end] {
      puts "      $line"
    }
    close $in
    continue
  }
  set in [open $facts]
  while {[gets $in line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "timing" && [llength $fields] == 6} {
      lassign $fields kind row_mode corner side slack endpoint
      dict set rows timing $row_mode $corner $side [list $slack $endpoint]
    } elseif {[lindex $fields 0] eq "netlist" && [llength $fields] == 3} {
      dict set rows netlist [lindex $fields 1] [lindex $fields 2]
    } elseif {[lindex $fields 0] eq "sensor" && [llength $fields] == 7} {
      lassign $fields kind row_mode corner side group slack endpoint
      dict set rows sensor $row_mode $corner $group $side [list $slack $endpoint]
    } else {
      fail "$facts: line not understood: $line"
    }
  }
  close $in
}

# TABLES
set report [open $output/timing_corners.txt w]
proc show {line} {
  puts $line
  puts $::report $line
}

proc result {path} {
  if {![dict exists $::rows {*}$path]} {
    fail "no result for [join $path /]"
    return {missing {}}
  }
  lassign [dict get $::rows {*}$path] slack endpoint
  if {$slack eq "none"} {
    fail "no path for [join $path /]"
  } elseif {![string is double -strict $slack]} {
    fail "[join $path /]: slack $slack is no number"
  } elseif {$slack < 0} {
    fail "[join $path /]: slack $slack ps"
  }
  list $slack $endpoint
}

set netlist [setting TIMING_NETLIST]
if {$netlist ne ""} {
  foreach {mode sdc} $modes {
    if {![dict exists $rows netlist $mode]} {
      fail "$mode: no comparison of $netlist with the DEF"
    }
  }
  if {[dict exists $rows netlist]} {
    show "NETLIST\n[file tail $netlist]: [lindex [dict values [dict get $rows netlist]] 0] cells as in the DEF\n"
  }
}

show "WORST SLACK (ps)"
show [format "%-6s %-7s %9s %9s  %s" mode corner setup hold "hold endpoint"]
foreach {mode sdc} $modes {
  foreach corner $corners {
    set setup [lindex [result [list timing $mode $corner max]] 0]
    lassign [result [list timing $mode $corner min]] hold endpoint
    show [format "%-6s %-7s %9s %9s  %s" $mode $corner $setup $hold $endpoint]
  }
}
show ""
show "SENSOR INTERFACE (ps)"
show [format "%-6s %-7s %-11s %9s %9s" mode corner pins setup hold]
foreach {mode sdc} $modes {
  foreach corner $corners {
    dict for {group pins} $sensor_groups {
      set setup [lindex [result [list sensor $mode $corner $group max]] 0]
      set hold [lindex [result [list sensor $mode $corner $group min]] 0]
      show [format "%-6s %-7s %-11s %9s %9s" $mode $corner $group $setup $hold]
    }
  }
}
close $report

if {$failures} {
  puts "timing_corners: $failures failures"
  exit 1
}
puts "timing_corners: all sections present, no slack under 0"
exit 0

source [file join [file dirname [file normalize [info script]]] results.tcl]

# INPUTS
foreach name {HANDOFF_DIR READBACK_DIR READBACK_MODE READBACK_CORE_PERIOD TECH_LEF SC_LEF PLACE_SITE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set" "readback   no input"
  }
}
set views $::env(HANDOFF_DIR)
set mode $::env(READBACK_MODE)
set here [file dirname [file normalize [info script]]]
set corners {ss ff}
set inputs [list $::env(TECH_LEF) $::env(SC_LEF) $views/nmb.lef $here/readback_top.v $here/readback_top_$mode.sdc]
foreach corner $corners {
  lappend inputs $views/nmb_${mode}_$corner.lib
}
foreach path $inputs {
  if {![file readable $path]} {
    stop "$path not found" "readback   missing [file tail $path]"
  }
}

# ABSTRACT
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $views/nmb.lef
set master [[ord::get_db] findMaster nmb]
if {$master eq "NULL"} {
  stop "$views/nmb.lef holds no macro nmb" "readback   no abstract"
}
set supply_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    incr supply_pins
  }
}
set pin_count [llength [$master getMTerms]]
result [expr {[$master getType] eq "BLOCK" && $pin_count > $supply_pins && $supply_pins == 3}] \
  "abstract nmb, class [$master getType], [format %.2f [ord::dbu_to_microns [$master getWidth]]] x\
   [format %.2f [ord::dbu_to_microns [$master getHeight]]] um, $pin_count pins of which $supply_pins supply" \
  "readback_abstract   $pin_count pins, $supply_pins supply"

# MODELS
define_corners {*}$corners
foreach corner $corners {
  set library nmb_${mode}_$corner
  if {[catch {read_liberty -corner $corner $views/$library.lib} message]} {
    stop "$library.lib does not load: $message" "readback   model $library does not load"
  }
  set cells [get_lib_cells -quiet $library/nmb]
  if {[llength $cells] != 1} {
    stop "$library.lib has no cell nmb in a library $library" "readback   model $library has no cell"
  }
  set arcs [llength [[lindex $cells 0] timing_arc_sets]]
  result [expr {$arcs > 0}] "model $library loads with $arcs arc sets" "readback_model_${mode}_$corner   $arcs arc sets"

  # SCAN PINS
  # In shift every chain must be timed through the model: setup and hold from its clock at each
  # scan_in of the abstract, and clock to output at each scan_out. Chain 15 holds the register
  # file's flops and shifts on hclk. The clock tree arcs have no from pin. The model gives each
  # output a late and an early arc, so a pin with fewer arcs of a kind than another pin has lost one.
  if {$mode eq "shift"} {
    set found {}
    foreach arc_set [[lindex $cells 0] timing_arc_sets] {
      if {[$arc_set from] ne "NULL"} {
        dict incr found [list [get_name [$arc_set from]] [get_name [$arc_set to]] [$arc_set role]]
      }
    }
    set counts {}
    set pins {in 0 out 0}
    foreach mterm [$master getMTerms] {
      if {![regexp {^scan_(in|out)\[([0-9]+)\]$} [$mterm getName] -> side chain]} {
        continue
      }
      dict incr pins $side
      set clock [expr {$chain == 15 ? "hclk" : "clk"}]
      foreach role [expr {$side eq "in" ? {setup hold} : {{Reg Clk to Q}}}] {
        set key [list $clock [$mterm getName] $role]
        dict set counts $key [expr {[dict exists $found $key] ? [dict get $found $key] : 0}]
      }
    }
    set most {}
    dict for {key count} $counts {
      set role [lindex $key 2]
      if {![dict exists $most $role] || $count > [dict get $most $role]} {
        dict set most $role $count
      }
    }
    set missing {}
    dict for {key count} $counts {
      lassign $key clock pin role
      if {$count == 0 || $count < [dict get $most $role]} {
        lappend missing "$pin $role from $clock, $count of [dict get $most $role] arcs"
      }
    }
    set scan_in [dict get $pins in]
    set scan_out [dict get $pins out]
    result [expr {$scan_in > 0 && $scan_out > 0 && [llength $missing] == 0}] \
      "model $library times $scan_in scan_in and $scan_out scan_out pins of the abstract against their clocks[expr {[llength $missing] ? ", [llength $missing] short: [join [lrange $missing 0 3] {; }]" : ""}]" \
      "readback_scan_${mode}_$corner   $scan_in scan_in, $scan_out scan_out, [llength $missing] short of arcs"
  }
}

# PARENT
read_verilog $here/readback_top.v
link_design nmb_pair

# Two blocks side by side in an otherwise empty floorplan, 20 um apart and from the die's edges.
set gap 20.0
set block_width [ord::dbu_to_microns [$master getWidth]]
set block_height [ord::dbu_to_microns [$master getHeight]]
set die_width [expr {2 * $block_width + 3 * $gap}]
set die_height [expr {$block_height + 2 * $gap}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $gap $gap [expr {$die_width - $gap}] [expr {$die_height - $gap}]] -site $::env(PLACE_SITE)

set block [ord::get_db_block]
set placed {}
foreach {name x} [list u_nmb0 $gap u_nmb1 [expr {2 * $gap + $block_width}]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    stop "the parent netlist has no instance $name" "readback   no $name"
  }
  $inst setOrigin [ord::microns_to_dbu $x] [ord::microns_to_dbu $gap]
  $inst setPlacementStatus FIRM
  lappend placed [$inst getBBox]
}
lassign $placed first second
set apart [expr {[$first xMax] <= [$second xMin] && [$second xMax] <= [[$block getDieArea] xMax]}]
result $apart "u_nmb0 and u_nmb1 placed apart in a [format %.2f $die_width] x [format %.2f $die_height] um die" \
  "readback_floorplan   [format %.2f $die_width] x [format %.2f $die_height] um"
write_def $::env(READBACK_DIR)/nmb_pair_$mode.def

# TIMING
# Slack here is not judged. The parent's clock is ideal up to the blocks' pins, while the blocks' budgets
# count from their trees' mean arrival, so every port figure is off by about one insertion delay.
# The parent's constraints take the release's core period from here.
set ::core_period $::env(READBACK_CORE_PERIOD)
read_sdc $here/readback_top_$mode.sdc

set groups [list \
  "inputs to the blocks" [list -from [all_inputs] -to [get_pins {u_nmb0/* u_nmb1/*}]] \
  "blocks to outputs" [list -from [get_pins {u_nmb0/* u_nmb1/*}] -to [all_outputs]] \
  "u_nmb0 to u_nmb1" [list -from [get_pins u_nmb0/scan_out*] -to [get_pins u_nmb1/scan_in*]]]

set report [open $::env(READBACK_DIR)/readback_$mode.rpt w]
foreach corner $corners {
  foreach {title selection} $groups {
    foreach delay {max min} {
      with_output_to_variable text \
        [list report_checks {*}$selection -corner $corner -path_delay $delay -group_path_count 1 -format end]
      set slacks [regexp -all -inline -line {^\S.*\s(-?\d+\.\d+) \((?:MET|VIOLATED)\)$} $text]
      set worst ""
      foreach {line slack} $slacks {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set worst_line [string trim $line]
        }
      }
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      puts $report "$corner $check, $title\n$text"
      if {$worst eq ""} {
        result 0 "$mode $corner $check, $title: the report holds no path" "readback_${mode}_$corner   $check $title: no path"
      } else {
        result 1 "$mode $corner $check, $title: $worst_line" "readback_${mode}_$corner   $check $title: $worst ps"
      }
    }
  }
  with_output_to_variable text \
    [list report_checks -corner $corner -path_delay max -to [get_pins u_nmb0/in_valid] -format full_clock]
  puts $report "$corner setup, in0_valid in full\n$text"
}
close $report

finish

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set row_halo $::env(MACRO_ROWS_HALO_X)

set ::strap_width $::env(POWER_STRAP_WIDTH)
set ::strap_spacing $::env(POWER_STRAP_SPACING)
set pair_span [expr {2 * $::strap_width + $::strap_spacing}]
set region_pitch $::env(POWER_M9_PITCH)
set column_pitch $::env(POWER_M9_COLUMN_PITCH)
if {min($region_pitch, $column_pitch) < $pair_span + $::strap_spacing} {
  utl::error FLW 145 "M9 pairs closer than [expr {$pair_span + $::strap_spacing}] um would lose straps."
}

# One strap of a net across the core, centered on position. Each is recorded, so that the
# straps in the database can be counted against the ones asked for.
set ::requested_straps {}
proc add_strap {layer net center} {
  lappend ::requested_straps [list $layer $net $center]
  set core [[ord::get_db_block] getCoreArea]
  if {$layer eq "M9"} {
    set origin [ord::dbu_to_microns [$core xMin]]
    set length [ord::dbu_to_microns [$core dx]]
  } else {
    set origin [ord::dbu_to_microns [$core yMin]]
    set length [ord::dbu_to_microns [$core dy]]
  }
  add_pdn_stripe -grid core -layer $layer -width $::strap_width -pitch $length \
    -offset [expr {$center - $origin}] -number_of_straps 1 -nets $net
}

# Two straps side by side, centered on position.
proc add_pair {layer center {first VDD} {second VSS}} {
  set step [expr {($::strap_width + $::strap_spacing) / 2.0}]
  add_strap $layer $first [expr {$center - $step}]
  add_strap $layer $second [expr {$center + $step}]
}

# GLOBAL CONNECTIONS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "droop_thermal_sensor"} {
    set sensor [$inst getName]
    set sensor_box [$inst getBBox]
  }
}
set sensor_pattern "^[string map {\\ \\\\ . \\. [ \\[ ] \\]} $sensor]\$"
set sensor_lx [ord::dbu_to_microns [$sensor_box xMin]]
set sensor_ux [ord::dbu_to_microns [$sensor_box xMax]]
set sensor_ly [ord::dbu_to_microns [$sensor_box yMin]]
set sensor_uy [ord::dbu_to_microns [$sensor_box yMax]]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SNS -inst_pattern $sensor_pattern -pin_pattern {^VDD_SNS$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SNS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M9 OVER THE MACRO COLUMNS
# Each column gets its own pairs, because a uniform pitch fine enough to cross every 8.36 um
# level 3 macro would plant a via stack on the rails every 3 um.
set columns {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match fakeram* [$master getName]]} {
    dict set columns [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]
  }
}
set columns [lsort -real -stride 2 -index 0 $columns]
foreach {lx ux} $columns {
  set count [expr {max(1, int(($ux - $lx) / $column_pitch))}]
  for {set i 0} {$i < $count} {incr i} {
    add_pair M9 [expr {$lx + ($i + 0.5) * ($ux - $lx) / $count}]
  }
}

# M9 OVER THE ROWS
# Straps stay over the rows, inside the macro halos, so each one lands on rails. A region gets as
# many pairs as fit at the pitch, never closer.
set regions {}
set previous_ux [expr {$core_lx - $row_halo}]
foreach {lx ux} $columns {
  if {$lx - $previous_ux - 2 * $row_halo > $pair_span} {
    lappend regions [expr {$previous_ux + $row_halo}] [expr {$lx - $row_halo}]
  }
  set previous_ux [expr {max($previous_ux, $ux)}]
}
lappend regions [expr {$previous_ux + $row_halo}] $core_ux

foreach {lx ux} $regions {
  if {$sensor_lx > $lx && $sensor_ux < $ux} {
    continue
  }
  set count [expr {max(1, int(($ux - $lx) / $region_pitch))}]
  for {set i 0} {$i < $count} {incr i} {
    add_pair M9 [expr {$lx + ($i + 0.5) * ($ux - $lx) / $count}]
  }
}

# CHANNEL 5
# The sensor leaves too little room beside it for a pair. VDD runs at both edges of the channel,
# VDD_SNS over the sensor's centre, and VSS halfway between, over the sensor, where it also
# serves the sensor's VSS pins. No VDD strap crosses the sensor. With a single VSS strap over the
# sensor, the far row ends drew VSS over 11 um of rail and dropped 2.93%.
set sensor_center [expr {($sensor_lx + $sensor_ux) / 2.0}]
foreach {lx ux} $regions {
  if {$sensor_lx > $lx && $sensor_ux < $ux} {
    set step [expr {min($sensor_center - $lx, $ux - $sensor_center) / 2.0 - $::strap_width / 4.0}]
    if {$step - $::strap_width <= 2.0 || $sensor_center - 2 * $step + $::strap_width / 2.0 > $sensor_lx} {
      utl::error FLW 140 "No room for straps beside the sensor."
    }
    add_strap M9 VDD [expr {$sensor_center - 2 * $step}]
    add_strap M9 VSS [expr {$sensor_center - $step}]
    add_strap M9 VSS [expr {$sensor_center + $step}]
    add_strap M9 VDD [expr {$sensor_center + 2 * $step}]
  }
}

# M8
# The floorplan left bands without rows for the M8 pairs, and none across the sensor. A pair goes
# into every such band.
set spans {}
foreach row [$block getRows] {
  lappend spans [list [ord::dbu_to_microns [[$row getBBox] yMin]] [ord::dbu_to_microns [[$row getBBox] yMax]]]
}
set covered $core_ly
set m8_pairs 0
foreach span [lsort -real -index 0 $spans] {
  lassign $span ly uy
  if {$ly - $covered >= $pair_span} {
    set center [expr {($ly + $covered) / 2.0}]
    if {$center + $pair_span / 2.0 > $sensor_ly && $center - $pair_span / 2.0 < $sensor_uy} {
      utl::error FLW 141 "An M8 strap pair would cross the sensor."
    }
    add_pair M8 $center
    incr m8_pairs
  }
  set covered [expr {max($covered, $uy)}]
}
if {$m8_pairs == 0} {
  utl::error FLW 142 "The floorplan left no row gaps for M8 straps."
}

# Cuts on V6 and V8 need 0.078 and 0.114 um of pitch, more than the via generator leaves. Rail
# stacks keep to four cuts a layer, so each blocks only a few M3 to M7 tracks under its strap.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

pdngen

# STRAP COUNT
# The generator drops the second of two straps that stand too close, with no error, so every
# strap that was asked for must be in the database.
set built_straps {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M9"} {
        lappend built_straps [list M9 $net_name [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
      } elseif {$layer eq "M8"} {
        lappend built_straps [list M8 $net_name [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      }
    }
  }
}
set missing {}
foreach strap $::requested_straps {
  lassign $strap layer net_name center
  set found 0
  foreach built $built_straps {
    if {[lindex $built 0] eq $layer && [lindex $built 1] eq $net_name && abs([lindex $built 2] - $center) < 0.01} {
      set found 1
      break
    }
  }
  if {!$found} {
    lappend missing "$net_name $layer at [format %.3f $center]"
  }
}
foreach layer {M8 M9} {
  foreach net_name {VDD VSS} {
    set asked [llength [lsearch -all -index 0 [lsearch -all -inline -index 1 $::requested_straps $net_name] $layer]]
    set centers {}
    foreach built [lsearch -all -inline -index 1 $built_straps $net_name] {
      if {[lindex $built 0] eq $layer} {
        lappend centers [format %.3f [lindex $built 2]]
      }
    }
    utl::info FLW 143 "$net_name $layer straps: [llength [lsort -unique $centers]] in the database, $asked asked for."
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 144 "[llength $missing] straps are missing from the grid: [join $missing {, }]."
}

# MACRO CONNECTIONS
# A macro grid keeps every layer of its via stacks to itself, which would cut each M8 strap at
# every SRAM column and both straps over the sensor. The macros are therefore joined to the
# finished mesh in a second pass, over the existing wires, and the first pass warns that they
# are still cut off.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SNS
define_pdn_grid -name mesh -existing
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_256x32} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114 -max_columns 4

# VDD_SNS has its own M8 and M9 straps over the sensor and joins VDD nowhere.
define_pdn_grid -name sensor -macro -instances [list $sensor_pattern] -voltage_domains CORE
add_pdn_stripe -grid sensor -layer M9 -width $::strap_width -pitch [expr {$sensor_ux - $sensor_lx}] \
  -offset [expr {0.5 * ($sensor_ux - $sensor_lx)}] -number_of_straps 1 -nets VDD_SNS
add_pdn_stripe -grid sensor -layer M8 -width $::strap_width -pitch [expr {$sensor_uy - $sensor_ly}] \
  -offset [expr {0.5 * ($sensor_uy - $sensor_ly)}] -number_of_straps 1 -nets VDD_SNS
add_pdn_connect -grid sensor -layers {M4 M9} -cut_pitch 0.114 -max_columns 4
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114

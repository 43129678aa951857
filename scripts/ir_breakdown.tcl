# Static drop on one supply net with one group of layers made almost ideal, to show which part
# of the path from a cell to its feed points holds the resistance. Run once for each group.
foreach name {IR_DEF IR_LEFS IR_POWER IR_SOURCES IR_NET IR_GROUP IR_OUT IR_OHMS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
}
foreach path [list $::env(IR_DEF) $::env(IR_POWER) $::env(IR_SOURCES) $::env(IR_OHMS) {*}$::env(IR_LEFS)] {
  if {![file readable $path]} {
    puts "Error: $path is not readable"
    exit 1
  }
}

# LAYOUT
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $::env(IR_NET)]
if {$net eq "NULL"} {
  puts "Error: no net $::env(IR_NET)"
  exit 1
}

# LAYER GROUPS
# The technology LEF has no resistances, so they come from the platform's values. A group's
# layers keep a thousandth of theirs.
source $::env(IR_OHMS)
set groups {
  rail  {M1 V1 M2}
  stack {V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7}
  m8    {M8 V8}
  m9    {M9}
}
if {$::env(IR_GROUP) ne "none" && ![dict exists $groups $::env(IR_GROUP)]} {
  puts "Error: unknown group $::env(IR_GROUP)"
  exit 1
}
if {$::env(IR_GROUP) ne "none"} {
  foreach name [dict get $groups $::env(IR_GROUP)] {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {[$layer getResistance] * 1e-3}]
  }
}

# SUPPLIES AND POWER
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER  { set_pdnsim_net_voltage -net [$other getName] -voltage 0.7 }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}
# The DEF escapes brackets in names, and the power list does not.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set power [open $::env(IR_POWER)]
gets $power
set annotated 0
while {[gets $power line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  if {![dict exists $instances $name]} {
    puts "Error: power listed for unknown instance $name"
    exit 1
  }
  psm::set_inst_power [dict get $instances $name] [sta::cmd_scene] $total
  incr annotated
}
close $power
puts "annotated $annotated instances"

# FEED POINTS
# The net's own block pins lie on every strap; they become plain wires, and the feed points
# become the only pins.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
set feed [odb::dbBPin_create $port]
set half [expr {[ord::microns_to_dbu 1.6] / 2}]
set sources [open $::env(IR_SOURCES)]
set points 0
while {[gets $sources line] >= 0} {
  lassign $line layer x y
  set cx [ord::microns_to_dbu $x]
  set cy [ord::microns_to_dbu $y]
  odb::dbBox_create $feed [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
  incr points
}
close $sources
if {$points == 0} {
  puts "Error: no feed points in $::env(IR_SOURCES)"
  exit 1
}
$feed setPlacementStatus FIRM

analyze_power_grid -net $::env(IR_NET) -voltage_file $::env(IR_OUT)
puts "IR BREAKDOWN DONE"

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set block [ord::get_db_block]

# TABLE
# Every row names a cell and the nets of its pins. Nothing else decides the patch.
set table [open $::env(ECO2_TABLE)]
set moves {}
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line "\t"] name master function pins
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco2: no cell $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "eco2: $name is [[$inst getMaster] getName], the table says $master"
  }
  foreach pin $pins {
    lassign [split $pin =] term net_name
    lappend moves $inst $term $net_name
  }
}
close $table

# CONNECTIONS
# Spares and their tie nets are dont_touch, which keeps them off every repair. The ECO lifts that
# for the cells and nets of the table only, and sets it again afterwards.
set changed [dict create]
set lifted {}
foreach {inst term net_name} $moves {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend lifted $inst
  }
}
foreach {inst term net_name} $moves {
  set iterm [$inst findITerm $term]
  if {$iterm eq "NULL"} {
    error "eco2: [$inst getName] has no pin $term"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq $net_name} {
    continue
  }
  foreach touched [list $old $net] {
    if {$touched ne "NULL" && [$touched isDoNotTouch]} {
      $touched setDoNotTouch 0
      lappend lifted $touched
    }
  }
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed $net_name 1
}
foreach object $lifted {
  $object setDoNotTouch 1
}

foreach net_name [dict keys $changed] {
  set net [$block findNet $net_name]
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    error "eco2: $net_name is a [$net getSigType] net, and only signal nets may change"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set stream [open $::env(ECO2_NETS) w]
puts $stream [join [lsort [dict keys $changed]] "\n"]
close $stream
puts "eco2: [llength $moves] pins on [dict size $changed] nets"

if {$::env(ECO2_STEP) eq "patch"} {
  write_def $::env(ECO2_DEF)
  exit
}

# HELD WIRES
# The router moves any regular wire that is in its way, clock trunks too, so every net outside the
# table becomes special with its own shapes, and only the table's nets are routed.
set shape [odb::dbShape]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
    incr held
  }
  $net setSpecial
}
puts "eco2: $held nets held as special wires in $boxes shapes"

# ROUTING OF THE TABLE'S NETS
# The table's nets stay on M2 to M4, below the clock trunks, whose extra spacing a held wire no
# longer carries.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO2_TOP_LAYER)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco2.rpt -verbose
set drc_report $::env(REPORTS_DIR)/eco2_route_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(ECO2_TOP_LAYER) -verbose 1

if {[file size $drc_report] > 0} {
  error "eco2: the route left violations in $drc_report"
}

foreach net_name [dict keys $changed] {
  set net [$block findNet $net_name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "eco2: $net_name is not routed"
  }
}
write_def $::env(ECO2_DEF)

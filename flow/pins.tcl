set block [ord::get_db_block]

# EDGES BY PORT PREFIX
set edges {
  top    {hclk ahb_*}
  left   {clk rst_n in_*}
  right  {out_*}
  bottom {scan_* sns_*}
}

set names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set port [string map {\\ ""} $name]
  set found ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set found $edge
      }
    }
  }
  if {$found eq ""} {
    utl::error FLW 170 "Port $port belongs to no edge."
  }
  dict lappend names $found $name
}

# The register file and the sequencer sit in the west logic, so the AHB pins go over it and not
# over the channels further east, where they would pull both away from the build unit.
set west_end Inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match fakeram* [[$inst getMaster] getName]]} {
    set west_end [expr {min($west_end, [ord::dbu_to_microns [[$inst getBBox] xMin]])}]
  }
}

dict for {edge pins} $names {
  if {$edge eq "top"} {
    set_io_pin_constraint -pin_names $pins -region [format "top:0-%.3f" $west_end]
  } else {
    set_io_pin_constraint -pin_names $pins -region $edge:*
  }
}

# NORTH AND SOUTH OVER THE CHANNELS
# The top and bottom edges are closed over the macro columns, so the AHB and test pins sit over
# the channels and the west logic, where their wires can drop straight down to the rows.
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match fakeram* [[$inst getMaster] getName]]} {
    dict set spans [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}

# Columns that stand back to back count as one span. Every channel is wider than 14 um, the
# shortest row that gets taps, and every back gap is narrower.
set back_gap [ord::microns_to_dbu 14.0]
set merged {}
foreach {lx ux} [lsort -integer -stride 2 -index 0 $spans] {
  if {[llength $merged] > 0 && $lx - [lindex $merged end] <= $back_gap} {
    lset merged end [expr {max($ux, [lindex $merged end])}]
  } else {
    lappend merged $lx $ux
  }
}
set excludes {}
foreach {lx ux} $merged {
  set range [format "%.3f-%.3f" [ord::dbu_to_microns $lx] [ord::dbu_to_microns $ux]]
  lappend excludes -exclude top:$range -exclude bottom:$range
}
set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] $excludes]
utl::info FLW 171 "Pins kept off [expr {[llength $excludes] / 4}] macro column spans on the top and bottom edges."

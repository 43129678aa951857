set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set hclk_chains $::env(SCAN_HCLK_CHAINS)

# The port that clocks a net, found back through buffers, inverters and clock gates.
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set next "NULL"
    foreach input {CLK A} {
      set iterm [$driver findITerm $input]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# The flop that drives a net, through buffers, or NULL.
proc driving_flop {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return "NULL"
    }
    set net [$input getNet]
  }
  return "NULL"
}

# SCAN FLOPS BY CLOCK
set flops {clk {} hclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk hclk}} {
    utl::error FLW 160 "Scan flop [$inst getName] is clocked from '$port', not clk or hclk."
  }
  dict lappend flops $port $inst
}

# A flop whose data comes straight from a flop of the other clock is a synchronizer's first stage.
set first_stages {}
dict for {port members} $flops {
  foreach inst $members {
    set source [driving_flop [[$inst findITerm D] getNet]]
    if {$source ne "NULL"} {
      set source_port [clock_port [[$source findITerm CLK] getNet]]
      if {$source_port ne "" && $source_port ne $port} {
        dict set first_stages $inst 1
      }
    }
  }
}

utl::info FLW 164 "[dict size $first_stages] synchronizer first stages are kept off the chain ends."

# ORDER BY LOCATION
# Each clock's flops are cut into vertical stripes, one a chain. A chain climbs the west half of
# its stripe and comes down the east half, so it starts and ends near the scan ports on the south edge.
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc order_chain {members} {
  set placed {}
  foreach inst $members {
    lappend placed [concat $inst [location $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set west [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
  set order {}
  foreach entry [concat $west $east] {
    lappend order [lindex $entry 0]
  }
  return $order
}

set chains {}
set chain_index 0
foreach {port count} [list clk [expr {$chain_count - $hclk_chains}] hclk $hclk_chains] {
  set members [dict get $flops $port]
  set placed {}
  foreach inst $members {
    lappend placed [concat $inst [location $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set total [llength $placed]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    set stripe {}
    foreach entry [lrange $placed $first $last] {
      lappend stripe [lindex $entry 0]
    }
    set order [order_chain $stripe]

    # No chain ends on a synchronizer's first stage, so such a flop trades places with the
    # nearest flop before it that is not one.
    if {[dict exists $first_stages [lindex $order end]]} {
      for {set k [expr {[llength $order] - 2}]} {$k >= 0 && [dict exists $first_stages [lindex $order $k]]} {incr k -1} {}
      if {$k < 0} {
        utl::error FLW 161 "Chain $chain_index holds only synchronizer first stages."
      }
      set end_flop [lindex $order end]
      set order [lreplace $order end end [lindex $order $k]]
      set order [lreplace $order $k $k $end_flop]
    }
    dict set chains $chain_index [list $port $order]
    incr chain_index
  }
}

# STITCH
# SDFH has only QN, so every stage inverts the shifted data.
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set next "NULL"
    if {$driver ne "NULL"} {
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

set tie_net [$block findNet scan_tie_low]
dict for {index chain} $chains {
  lassign $chain port order
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 162 "Scan ports of chain $index are missing."
  }

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [net_of [$inst findITerm QN] "[$inst getName]_scan_out"]
  }

  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  remove_dead_drivers $old
  utl::info FLW 163 "Chain $index on $port: [llength $order] flops."
}

if {$tie_net ne "NULL"} {
  remove_dead_drivers $tie_net
}

# SCAN CHAINS BY CLOCK LEAF
# The chains were stitched after global placement, before any leaf existed. Each chain keeps its
# flops and ports, and is ordered again so that flops on one leaf net follow each other: their
# clocks then arrive together, and the shift path between them needs no hold buffer. Leaf groups
# follow the chain's old course, by the mean place of their flops in it.
set block [ord::get_db_block]

proc chain_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Follows a net back through buffers to the scan flop that drives it, or to a port: {flop|NULL net}.
proc chain_source {net} {
  while {1} {
    set driver [chain_driver $net]
    if {$driver eq "NULL" || [$driver findITerm SI] ne "NULL"} {
      return [list $driver $net]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      utl::error FLW 180 "Scan path through [$driver getName], which is no buffer."
    }
    set net [$input getNet]
  }
}

# The load that takes the chain's last value to scan_out: the port itself, or the input of the
# port's own buffer. Cells further in can be shared with functional loads, which repair may have
# put on the same buffer tree, so they are never rewired.
proc chain_sink {scan_out} {
  set net [$scan_out getNet]
  set driver [chain_driver $net]
  if {$driver ne "NULL" && [$driver findITerm A] ne "NULL" && [$driver findITerm SI] eq "NULL"
      && [llength [$net getITerms]] == 1} {
    return [$driver findITerm A]
  }
  return ""
}

proc remove_unloaded_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [chain_driver $net]
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
      return
    }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set restitched 0
set hops_before 0
set hops_after 0
for {set index 0} {[$block findBTerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  # OLD ORDER
  # Walk back from scan_out, through repair buffers, from QN to SI.
  lassign [chain_source [$scan_out getNet]] flop net
  if {$flop eq "NULL"} {
    utl::error FLW 182 "Chain $index has no flop."
  }
  set out_sink [chain_sink $scan_out]
  set order {}
  while {$flop ne "NULL"} {
    set order [linsert $order 0 $flop]
    set in_net [[$flop findITerm SI] getNet]
    lassign [chain_source $in_net] flop net
  }

  # LEAF GROUPS
  set groups {}
  set position 0
  set previous_leaf ""
  foreach flop $order {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict lappend groups $leaf [list $position $flop]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr hops_before
    }
    set previous_leaf $leaf
    incr position
  }
  set ranked {}
  dict for {leaf members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend ranked [list [expr {double($sum) / [llength $members]}] $leaf]
  }
  set new_order {}
  foreach entry [lsort -real -index 0 $ranked] {
    foreach member [dict get $groups [lindex $entry 1]] {
      lappend new_order [lindex $member 1]
    }
  }
  incr hops_after [expr {[dict size $groups] - 1}]

  # No chain ends on a synchronizer's first stage.
  if {[string match *.meta* [[lindex $new_order end] getName]]} {
    for {set k [expr {[llength $new_order] - 2}]} {$k >= 0 && [string match *.meta* [[lindex $new_order $k] getName]]} {incr k -1} {}
    set end_flop [lindex $new_order end]
    set new_order [lreplace $new_order end end [lindex $new_order $k]]
    set new_order [lreplace $new_order $k $k $end_flop]
  }

  # STITCH
  # Every flop keeps its QN net, and only the SI pins and the load toward scan_out move. Buffers
  # that drove an old neighbour alone are taken out.
  set previous $in_net
  set freed {}
  foreach flop $new_order {
    set si [$flop findITerm SI]
    lappend freed [[$si getNet] getName]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  if {$out_sink eq ""} {
    lappend freed [[$scan_out getNet] getName]
    $scan_out disconnect
    $scan_out connect $previous
  } else {
    lappend freed [[$out_sink getNet] getName]
    $out_sink disconnect
    $out_sink connect $previous
  }
  # Nets go by name, because taking out one buffer can remove a net that is later in the list.
  foreach name $freed {
    remove_unloaded_buffers [$block findNet $name]
  }
  incr restitched
}
utl::info FLW 181 "Restitched $restitched chains by clock leaf: $hops_before leaf changes along the chains before, $hops_after after."

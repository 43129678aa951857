source [file join [file dirname [info script]] cts_pre.tcl]

# TREE BUFFERS BESIDE THE STACKS
# Rails take their current from the M9 stacks, which stand in VDD and VSS pairs 4 um apart, so a
# row end can lie 6.3 um of rail from the nearest stack of one supply. A tree buffer draws as much
# as thirty logic cells, so once the tree is built every tree buffer whose centre lies more than
# NMB_TREE_STACK_REACH um from the nearest stack of either supply moves along its row to the
# nearest place within that reach, skipping places within 1 um of a buffer moved before in its
# row or the two either side. The SRAM clock buffers are fixed beside their macro pins and stay.
# The repair and legalization of the tree stage follow.
namespace eval nmb_cts {
  rename after_tree after_tree_base

  proc after_tree {} {
    after_tree_base
    keep_tree_near_stacks [dbu $::env(NMB_TREE_STACK_REACH)]
  }

  proc strap_centres {net_name} {
    set centres {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        if {[[$box getTechLayer] getName] eq "M9" && [$box getDY] > [$box getDX]} {
          lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
    return [lsort -integer -unique $centres]
  }

  proc farthest_stack {centre straps} {
    set worst 0
    foreach net {VDD VSS} {
      set nearest ""
      foreach x [dict get $straps $net] {
        set distance [expr {abs($x - $centre)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
      }
      set worst [expr {max($worst, $nearest)}]
    }
    return $worst
  }

  proc keep_tree_near_stacks {reach} {
    set block [ord::get_db_block]
    set straps [dict create VDD [strap_centres VDD] VSS [strap_centres VSS]]
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing]]
    }

    set moved 0
    set taken {}
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]] || ![is_tree_cell $inst]} continue
      if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
      lassign [$inst getLocation] x y
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      if {![dict exists $rows $y]} continue
      foreach span [dict get $rows $y] {
        lassign $span low high site
        if {$x < $low || $x + $width > $high} continue
        if {[farthest_stack [expr {$x + $width / 2}] $straps] <= $reach} continue
        # Nearest site within reach and clear, searched outward in both directions.
        set target ""
        for {set step 1} {$step * $site < [dbu 12.0] && $target eq ""} {incr step} {
          foreach candidate [list [expr {$x - $step * $site}] [expr {$x + $step * $site}]] {
            if {$candidate < $low || $candidate + $width > $high} continue
            if {[farthest_stack [expr {$candidate + $width / 2}] $straps] > $reach} continue
            if {[crowded $taken $candidate $y $width $height]} continue
            set target $candidate
            break
          }
        }
        if {$target eq ""} continue
        $inst setLocation $target $y
        lappend taken [list $target $y $width]
        incr moved
      }
    }
    puts "nmb_cts: $moved tree buffers moved to within [um $reach] um of a stack of each supply"
  }

  # A place closer than 1 um, end to end, to a buffer moved before in this row or the two either
  # side of it.
  proc crowded {taken x y width height} {
    set gap [dbu 1.0]
    foreach spot $taken {
      lassign $spot other_x other_y other_width
      if {abs($other_y - $y) <= 2 * $height && $x < $other_x + $other_width + $gap && $other_x < $x + $width + $gap} {
        return 1
      }
    }
    return 0
  }
}

source [file join [file dirname [info script]] cts_pre.tcl]

# TREE BUFFERS OFF THE ROW ENDS
# A row end lies up to 6.3 um of rail from the nearest stack of one supply, and a tree buffer
# draws as much as thirty logic cells, so once the tree is built every tree buffer within
# NMB_TREE_ROW_END_KEEPOUT um of a row end moves inward along its row to that distance, or further
# where a buffer moved before stands within two rows of the spot. The SRAM clock buffers are
# fixed beside their macro pins and stay. The repair and legalization of the tree stage follow.
namespace eval nmb_cts {
  rename after_tree after_tree_base

  proc after_tree {} {
    after_tree_base
    keep_tree_off_row_ends [dbu $::env(NMB_TREE_ROW_END_KEEPOUT)]
  }

  proc keep_tree_off_row_ends {keepout} {
    set block [ord::get_db_block]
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
      if {![dict exists $rows $y]} continue
      foreach span [dict get $rows $y] {
        lassign $span low high site
        if {$x < $low || $x + $width > $high} continue
        set target $x
        set step 0
        if {$x - $low < $keepout} {
          set target [expr {$low + int(ceil(double($keepout) / $site)) * $site}]
          set step $site
        } elseif {$high - $x - $width < $keepout} {
          set target [expr {$low + int(floor(double($high - $keepout - $width - $low) / $site)) * $site}]
          set step [expr {-$site}]
        }
        if {$target == $x} continue
        set row_height [[$inst getMaster] getHeight]
        while {[crowded $taken $target $y $width $row_height] && $target > $low && $target + $width < $high} {
          incr target $step
        }
        $inst setLocation $target $y
        lappend taken [list $target $y $width]
        incr moved
      }
    }
    puts "nmb_cts: $moved tree buffers moved [um $keepout] um or more off the row ends"
  }

  # A moved buffer closer than 1 um, end to end, to one moved before in this row or the two
  # either side of it.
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

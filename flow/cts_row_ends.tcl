source [file join [file dirname [info script]] cts_pre.tcl]

# TREE BUFFERS OFF THE ROW ENDS
# A row end lies up to 6.3 um of rail from the nearest stack of one supply, and a tree buffer
# draws as much as thirty logic cells, so once the tree is built every tree buffer within
# NMB_TREE_ROW_END_KEEPOUT um of a row end moves inward along its row to that distance. The
# repair and legalization of the tree stage follow.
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
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]] || ![is_tree_cell $inst]} continue
      lassign [$inst getLocation] x y
      set width [[$inst getMaster] getWidth]
      if {![dict exists $rows $y]} continue
      foreach span [dict get $rows $y] {
        lassign $span low high site
        if {$x < $low || $x + $width > $high} continue
        set target $x
        if {$x - $low < $keepout} {
          set target [expr {$low + int(ceil(double($keepout) / $site)) * $site}]
        } elseif {$high - $x - $width < $keepout} {
          set target [expr {$low + int(floor(double($high - $keepout - $width - $low) / $site)) * $site}]
        }
        if {$target != $x} {
          $inst setLocation $target $y
          incr moved
        }
      }
    }
    puts "nmb_cts: $moved tree buffers moved [um $keepout] um off the row ends"
  }
}

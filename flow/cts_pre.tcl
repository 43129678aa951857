# CLOCK TREE FROM THE DATA FLOW
# The second half, nmb_cts::after_tree, runs from flow/cts_post.tcl. The flow sources this file
# inside a procedure, so shared state lives in the namespace.

namespace eval nmb_cts {
  variable trunk_rule NMB_CLK_TRUNK
  variable trunk_layers {M5 M7}

  proc um {dbu} { return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
  proc dbu {um} { return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}] }

  # The clock gates whose output reaches a macro's clock pin: {gate {macro pin_x pin_y side clock_net}}.
  proc find_sram_gates {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master findMTerm GCLK] eq "NULL" || [$master findMTerm CLK] eq "NULL"} continue
      set out [[$inst findITerm GCLK] getNet]
      set in [[$inst findITerm CLK] getNet]
      if {$out eq "NULL" || $in eq "NULL"} continue
      foreach load [$out getITerms] {
        set macro [$load getInst]
        if {$macro eq $inst || ![[$macro getMaster] isBlock]} continue
        set box [$load getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set mbox [$macro getBBox]
        set side [expr {abs($px - [$mbox xMax]) < abs($px - [$mbox xMin]) ? "east" : "west"}]
        dict set found [$inst getName] [list [$macro getName] $px $py $side [$in getName]]
        break
      }
    }
    return $found
  }

  # Macro columns (x spans of the gated macros, merged where they overlap) and the channels between
  # two columns that hold clock pins: {columns {{x0 x1} ...} channels {{x0 x1} ...}} in microns.
  proc channels {gates} {
    set block [ord::get_db_block]
    set spans {}
    set pins {}
    dict for {gate info} $gates {
      lassign $info macro px py side
      set box [[$block findInst $macro] getBBox]
      lappend spans [list [um [$box xMin]] [um [$box xMax]]]
      lappend pins [um $px]
    }
    set columns {}
    foreach span [lsort -real -index 0 $spans] {
      lassign $span x0 x1
      if {[llength $columns] && $x0 <= [lindex $columns end 1] + 0.01} {
        lset columns end 1 [expr {max([lindex $columns end 1], $x1)}]
      } else {
        lappend columns [list $x0 $x1]
      }
    }
    set found {}
    for {set i 0} {$i + 1 < [llength $columns]} {incr i} {
      set x0 [lindex $columns $i 1]
      set x1 [lindex $columns [expr {$i + 1}] 0]
      foreach px $pins {
        if {abs($px - $x0) < 0.5 || abs($px - $x1) < 0.5} { lappend found [list $x0 $x1]; break }
      }
    }
    return [dict create columns $columns channels $found]
  }

  # Each gate goes beside its macro's clock pin, outside the macro's halo, with a clock buffer
  # between it and the pin (an ICGx1 alone takes about 200 ps into the macro's 25 fF at SS), and the
  # legalizer finds both a site; they are then locked, and the buffer kept from repair, so that later
  # legalization and repair leave them as they are.
  proc place_gates {gates} {
    set block [ord::get_db_block]
    set halo $::env(NMB_MACRO_HALO)
    set buffer_cell [lindex $::env(CTS_BUF_LIST) 0]
    set index 0
    dict for {gate info} $gates {
      lassign $info macro px py side
      set inst [$block findInst $gate]
      set master [$inst getMaster]
      set mbox [[$block findInst $macro] getBBox]
      set gap [dbu [expr {$halo + 0.2}]]
      if {$side eq "east"} {
        set x [expr {[$mbox xMax] + $gap}]
      } else {
        set x [expr {[$mbox xMin] - $gap - [$master getWidth]}]
      }
      set y [expr {$py - [$master getHeight]}]
      $inst setPlacementStatus PLACED
      $inst setLocation $x $y
      set out [[$inst findITerm GCLK] getNet]
      set bx [expr {$side eq "east" ? $x : $x - [$master getWidth]}]
      set by [expr {$py - 2 * [$master getHeight]}]
      insert_buffer -net [$out getName] -buffer_cell $buffer_cell -location [list [um $bx] [um $by]] \
        -buffer_name nmb_sram_clkbuf_$index -net_name nmb_sram_clk_$index
      incr index
    }
    detailed_placement
    dict for {gate info} $gates {
      lassign $info macro px py side
      set inst [$block findInst $gate]
      set pin [[$block findInst $macro] findITerm clk]
      set buffer ""
      foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
      }
      if {$buffer eq "" || $buffer eq $inst} { error "nmb_cts: no buffer between $gate and $macro" }
      lassign [center [$inst findITerm GCLK]] gx gy
      lassign [center [$buffer findITerm A]] ax ay
      lassign [center [$buffer findITerm Y]] yx yy
      $inst setPlacementStatus LOCKED
      $buffer setPlacementStatus LOCKED
      set_dont_touch [$buffer getName]
      puts [format "nmb_cts: gate %s and buffer %s beside %s (%s pin): %.1f um to the buffer, %.1f um on to the pin" \
        [string map {\\ {}} $gate] [$buffer getName] [string map {\\ {}} $macro] $side \
        [um [expr {abs($gx - $ax) + abs($gy - $ay)}]] [um [expr {abs($yx - $px) + abs($yy - $py)}]]]
    }
  }

  proc prepare {} {
    set gates [find_sram_gates]
    if {![dict size $gates]} {
      puts "nmb_cts: no SRAM clock gate found; the tree is built as it stands"
    }
    set geometry [channels $gates]
    foreach column [dict get $geometry columns] {
      puts [format "nmb_cts: macro column x %.2f to %.2f" {*}$column]
    }
    set widths {}
    foreach channel [dict get $geometry channels] {
      lassign $channel x0 x1
      lappend widths [expr {$x1 - $x0}]
      puts [format "nmb_cts: pin channel x %.2f to %.2f, %.2f um wide" $x0 $x1 [expr {$x1 - $x0}]]
    }

    # BUILDER SETTINGS
    # Leaf clusters no wider than the narrowest pin channel, so that none reaches across a column.
    set config {}
    if {[llength $widths]} {
      set diameter [expr {floor([tcl::mathfunc::min {*}$widths])}]
      lappend config -sink_clustering_max_diameter $diameter
    }
    lappend config -buf_list $::env(CTS_BUF_LIST)
    # The builder's own rule (double spacing on half the levels) gives way to the trunk rule below.
    lappend config -apply_ndr none
    puts "nmb_cts: set_cts_config $config"
    set_cts_config {*}$config

    # WIRES
    # Trunks on M5 to M7 (the router's top signal layer is M7), estimated as M5 wire, with a rule of
    # double width and spacing there that after_tree gives to the trunk nets once they exist.
    lassign $::nmb_cts::trunk_layers low high
    set_routing_layers -signal $::env(NMB_ROUTING_LAYERS) -clock $low-$high
    set_wire_rc -clock -layer $low
    if {[[ord::get_db_block] findNonDefaultRule $::nmb_cts::trunk_rule] eq "NULL"} {
      create_ndr -name $::nmb_cts::trunk_rule -width "$low:$high *2" -spacing "$low:$high *2"
    }

    if {[dict size $gates]} {
      place_gates $gates
    }
  }

  proc center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc is_tree_cell {inst} {
    variable kinds
    set name [[$inst getMaster] getName]
    if {![info exists kinds($name)]} {
      set cell [lindex [get_lib_cells -quiet */$name] 0]
      set kinds($name) [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    return $kinds($name)
  }

  # Every net of the tree below a clock net, walked through buffers and inverters.
  proc tree_nets {root} {
    set nets {}
    set queue [list $root]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $nets [$net getName]]} continue
      dict set nets [$net getName] $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![is_tree_cell $inst]} continue
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
    return $nets
  }

  # AFTER THE BUILDER
  proc after_tree {} {
    if {[env_var_exists_and_non_empty NMB_SRAM_CLOCK_ADVANCE]} {
      advance_sram_gates $::env(NMB_SRAM_CLOCK_ADVANCE)
    }
    assign_trunk_rule
  }

  # Each SRAM's clock gate is moved up the tree by so many buffers, so that the macro is clocked
  # that much ahead of the registers that drive it. Its inputs then need fewer hold buffers, at
  # the cost of setup slack on the paths into it, which have the most to spare.
  proc advance_sram_gates {levels} {
    set block [ord::get_db_block]
    set moved 0
    # The SRAM buffers are listed first, because a tree buffer left with no other load is removed
    # on the way, and the block's list would still hold it.
    set buffers {}
    foreach inst [$block getInsts] {
      if {[string match nmb_sram_clkbuf_* [$inst getName]]} { lappend buffers $inst }
    }
    foreach buffer $buffers {
      set gate [driver [[$buffer findITerm A] getNet]]
      set clock_pin [$gate findITerm CLK]
      for {set level 0} {$level < $levels} {incr level} {
        set tree_buffer [driver [$clock_pin getNet]]
        if {$tree_buffer eq "NULL" || ![is_tree_cell $tree_buffer]} break
        set upper [[$tree_buffer findITerm A] getNet]
        set lower [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $upper
        if {[llength [$lower getITerms]] == 1} {
          odb::dbInst_destroy $tree_buffer
          odb::dbNet_destroy $lower
        }
      }
      puts [format "nmb_cts: gate %s clocked %d buffers up the tree, from %s" \
        [string map {\\ {}} [$gate getName]] $level [[$clock_pin getNet] getName]]
      incr moved
    }
    puts "nmb_cts: $moved SRAM clock gates moved up the tree"
  }

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    return "NULL"
  }

  # Trunk nets: tree nets that drive no register or macro. They get the double rule on M5 to M7.
  proc assign_trunk_rule {} {
    set block [ord::get_db_block]
    if {[$block findNonDefaultRule $::nmb_cts::trunk_rule] eq "NULL"} return
    set nets {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
        set nets [dict merge $nets [tree_nets [$bterm getNet]]]
      }
    }
    set count 0
    dict for {name net} $nets {
      set trunk 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set trunk 1
          break
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || ![is_tree_cell $inst] && [[$inst getMaster] findMTerm GCLK] eq "NULL"} { set trunk 0; break }
      }
      if {$trunk} {
        assign_ndr -ndr $::nmb_cts::trunk_rule -net $name
        incr count
      }
    }
    puts "nmb_cts: $count trunk nets get $::nmb_cts::trunk_rule"
  }
}

nmb_cts::prepare

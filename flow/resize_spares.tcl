source [file join [file dirname [info script]] resize_pre.tcl]

# SPARE-CELL POOL
# The clusters of NMB_SPARE_POOL go in after global placement, fixed at their planned places, so
# that legalization moves the logic around them. Gates, ties and tie nets are dont_touch, so no
# repair or timing step sizes, moves, buffers or uses them. The flops keep no dont_touch, since
# the tree builder stops on one, and their clock joins the pool's clock port here so that the tree
# takes them.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set orients {N R0 FS MX FN MY S R180}

set handle [open $::env(NMB_SPARE_POOL)]
set pool [split [read $handle] "\n"]
close $handle

set clusters {}
set clocks {}
foreach line $pool {
  if {$line eq "" || [string match "#*" $line]} continue
  lassign [split $line "\t"] cluster name master_name x y orient clock
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 150 "Spare $name: no master $master_name."
  }
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 151 "Spare $name is in the netlist already."
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [dict get $orients $orient]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus FIRM
  dict lappend clusters $cluster $inst
  if {$clock ne "-"} {
    dict set clocks $name [[$block findBTerm $clock] getNet]
  }
}

# The tie's net must not take the tie's own name: the SPEF and the Verilog netlist would then give
# one name to a net and an instance, and the parasitics and netlist readers take the instance.
set tied 0
dict for {cluster insts} $clusters {
  set tie_net [odb::dbNet_create $block spare_${cluster}_low]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {[string match *TIELO* [[$inst getMaster] getName]]} { $iterm connect $tie_net }
      } elseif {$pin eq "CLK"} {
        $iterm connect [dict get $clocks [$inst getName]]
      } else {
        $iterm connect $tie_net
        incr tied
      }
    }
  }
}
global_connect

foreach inst [dict values $clusters] {
  foreach cell $inst {
    if {[[$cell getMaster] findMTerm CLK] eq "NULL"} {
      set_dont_touch [get_cells [$cell getName]]
    }
  }
}
foreach cluster [dict keys $clusters] {
  set_dont_touch [get_nets spare_${cluster}_low]
}
puts "nmb_spares: [dict size $clusters] clusters, [llength [concat {*}[dict values $clusters]]] cells, $tied inputs tied"

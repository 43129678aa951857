read_db $::env(ODB_FILE)

set abstract $::env(LEF_FILE)
write_abstract_lef -bloat_occupied_layers $abstract.full

# OBSTRUCTIONS
# Every routing layer that the block uses is closed over the whole die, except M9. The M9 shapes are
# the supply straps alone, and the parent joins them there, so a cover on M9 would hide its own pins.
# Covers on the implant layers are dropped, since no router reads them.
set supply_layer M9
set tech [ord::get_db_tech]
set source [open $abstract.full]
set target [open $abstract w]
set in_obstructions 0
set keep 1
set dropped {}
foreach line [split [string trimright [read $source] \n] \n] {
  set words [string map {";" ""} [string trim $line]]
  if {$words eq "OBS"} {
    set in_obstructions 1
  } elseif {$in_obstructions && $words eq "END"} {
    set in_obstructions 0
    set keep 1
  } elseif {$in_obstructions && [lindex $words 0] eq "LAYER"} {
    set layer [$tech findLayer [lindex $words 1]]
    set keep [expr {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ne $supply_layer}]
    if {!$keep} {
      lappend dropped [lindex $words 1]
    }
  }
  if {$keep} {
    puts $target $line
  }
}
close $source
close $target
file delete $abstract.full
puts "Obstructions left off: $dropped"

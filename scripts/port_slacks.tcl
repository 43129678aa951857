# Worst setup and hold slack of the paths from each input port and to each other port, in ps, as
# lines of port, setup and hold. A port with no such path gets a dash.
proc port_slacks {} {
  set rows {}
  foreach port [get_ports *] {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set row [list [get_full_name $port]]
    foreach delay {max min} {
      set slacks [lmap path [find_timing_paths $side $port -path_delay $delay] {get_property $path slack}]
      if {[llength $slacks]} {
        lappend row [format %.3f [tcl::mathfunc::min {*}$slacks]]
      } else {
        lappend row -
      }
    }
    lappend rows $row
  }
  return [lsort -dictionary -index 0 $rows]
}

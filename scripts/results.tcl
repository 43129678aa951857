set failures 0
set figures {}

proc result {passed what figure} {
  if {$passed} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
  lappend ::figures $figure
}

proc finish {} {
  foreach figure $::figures {
    puts $figure
  }
  exit [expr {$::failures > 0 || [llength $::figures] == 0 ? 1 : 0}]
}

proc stop {what figure} {
  result 0 $what $figure
  finish
}

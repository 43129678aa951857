set here [file dirname [file normalize [info script]]]
source $here/results.tcl
source $here/port_slacks.tcl

# INPUTS
foreach name {CHECK_SDC CHECK_REFERENCE CHECK_CORNER NETLIST_FILE SPEF_FILE TECH_LEF SC_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set" "check_sdc   no input"
  }
}
set sdc $::env(CHECK_SDC)
set case [file rootname [file tail $sdc]]
foreach path [list $sdc $::env(CHECK_REFERENCE) $::env(NETLIST_FILE) $::env(SPEF_FILE)] {
  if {![file readable $path]} {
    stop "$path not found" "check_sdc_$case   missing [file tail $path]"
  }
}

# STANDING ALONE
set stream [open $sdc]
set text [read $stream]
close $stream
set outside [regexp -all -inline -line {^\s*source\s.*$|^[^#]*at_mean_arrival.*$} $text]
result [expr {[llength $outside] == 0}] \
  "$case sources no file and calls no at_mean_arrival[expr {[llength $outside] ? ": [join $outside {; }]" : ""}]" \
  "check_sdc_$case   [llength $outside] lines outside the SDC"

# REFERENCE
# Slacks of the original SDC at the same corner, written when the budgets were resolved.
set stream [open $::env(CHECK_REFERENCE)]
set reference {}
foreach line [split [string trimright [read $stream] \n] \n] {
  if {![regexp {^(\S+)\t(-?[0-9.]+|-)\t(-?[0-9.]+|-)$} $line -> port setup hold]} {
    stop "reference line not read: $line" "check_sdc_$case   reference not read"
  }
  dict set reference $port [list $setup $hold]
}
close $stream

# TIMING
# The SDC sets the propagated clocks itself, and its set_load counts once the parasitics follow it.
foreach lib $::env([string toupper $::env(CHECK_CORNER)]_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(NETLIST_FILE)
link_design nmb
if {[catch {read_sdc $sdc} message]} {
  stop "$case does not read: $message" "check_sdc_$case   SDC does not read"
}
read_spef $::env(SPEF_FILE)

set ideal {}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    lappend ideal [get_name $clock]
  }
}
result [expr {[llength $ideal] == 0}] "$case propagates every clock[expr {[llength $ideal] ? ", not $ideal" : ""}]" \
  "check_sdc_$case   [llength $ideal] ideal clocks"

# PORT SLACKS
set compared 0
set largest 0.0
set differ {}
foreach row [port_slacks] {
  lassign $row port setup hold
  if {![dict exists $reference $port]} {
    lappend differ "$port not in the reference"
    continue
  }
  foreach check {setup hold} mine [list $setup $hold] theirs [dict get $reference $port] {
    if {$mine eq "-" || $theirs eq "-"} {
      if {$mine ne $theirs} {
        lappend differ "$port $check $mine against $theirs"
      }
      continue
    }
    incr compared
    set gap [expr {abs($mine - $theirs)}]
    set largest [expr {max($largest, $gap)}]
    if {$gap > 1.0} {
      lappend differ "$port $check $mine against $theirs"
    }
  }
  dict unset reference $port
}
foreach port [dict keys $reference] {
  lappend differ "$port missing"
}
result [expr {$compared > 0 && [llength $differ] == 0}] \
  "$case: $compared port slacks against the original SDC's, largest difference [format %.3f $largest] ps,\
   [llength $differ] over 1 ps apart or missing[expr {[llength $differ] ? ": [join [lrange $differ 0 5] {, }]" : ""}]" \
  "check_sdc_$case   $compared slacks, largest difference [format %.3f $largest] ps, [llength $differ] differ"

finish

# PINS FROM AN EARLIER RELEASE
# Every signal pin goes where NMB_PIN_FILE puts it, so the pin placer that follows finds none left
# to place and the parent sees the same pins as before.
source $::env(NMB_PIN_FILE)

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 172 "[llength $unplaced] pins have no place in $::env(NMB_PIN_FILE): [lrange $unplaced 0 9]"
}
utl::info FLW 173 "Placed every signal pin from $::env(NMB_PIN_FILE)."

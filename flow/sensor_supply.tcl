set block [ord::get_db_block]
set net [$block findNet VDD_SNS]
if {$net eq "NULL"} {
  utl::error FLW 150 "The design has no VDD_SNS net."
}

# VDD_SNS REACHES ONLY THE SENSOR
foreach iterm [$net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ne "droop_thermal_sensor"} {
    utl::error FLW 151 "VDD_SNS reaches [[$iterm getInst] getName]."
  }
}

# BLOCK PIN
# Macro grids make no pins, so the VDD_SNS M9 strap over the sensor becomes the pin by hand.
set strap {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
      set strap $box
    }
  }
}
if {$strap eq ""} {
  utl::error FLW 152 "VDD_SNS has no M9 strap."
}
if {[$block findBTerm VDD_SNS] eq "NULL"} {
  set bterm [odb::dbBTerm_create $net VDD_SNS]
  $bterm setIoType INOUT
  $bterm setSigType POWER
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$strap getTechLayer] [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]
  $bpin setPlacementStatus FIRM
}
$net setSpecial
utl::info FLW 153 [format "VDD_SNS pin on M9 at (%.3f, %.3f) to (%.3f, %.3f)." \
  [ord::dbu_to_microns [$strap xMin]] [ord::dbu_to_microns [$strap yMin]] \
  [ord::dbu_to_microns [$strap xMax]] [ord::dbu_to_microns [$strap yMax]]]

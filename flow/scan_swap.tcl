set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 130 "Port scan_en has no net."
}

# TIE FOR SCAN INPUTS
# Every scan input shares one tie cell until the chains are stitched after global placement.
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_pin
set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm $tie_pin] connect $tie_net

# SWAP
# Flops with an asynchronous reset have no scan twin in the kit and stay as they are.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 131 "No scan twin for [$master getName]."
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $tie_net
  incr swapped
}

# CLOCK GATE TEST ENABLES
# Gates that synthesis inferred have their test enable tied low. Each is joined to scan_en, so
# that every gate is open in shift. With NMB_GATE_ENABLE_BRANCH set, every gate's test enable,
# the SRAM gates' included, hangs on a branch of its own: a buffer on scan_en whose net reaches
# only gates. The shift constraints hold the gates' test enables at 0 for the timer, and on a
# branch of their own that value reaches no flop's scan enable.
set gate_enable $scan_enable
if {[env_var_exists_and_non_empty NMB_GATE_ENABLE_BRANCH]} {
  set branch [odb::dbInst_create $block [$db findMaster $::env(NMB_GATE_ENABLE_BRANCH)] scan_en_gates_buffer]
  set gate_enable [odb::dbNet_create $block scan_en_gates]
  [$branch findITerm A] connect $scan_enable
  [$branch findITerm Y] connect $gate_enable
  # Timing-driven placement removes buffers, and repair would then rebuild one tree for both kinds.
  $branch setDoNotTouch 1
}
set joined 0
foreach inst [$block getInsts] {
  set test_enable [$inst findITerm SE]
  if {![string match ICG* [[$inst getMaster] getName]] || [$test_enable getNet] eq $gate_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $gate_enable
  incr joined
}
if {$joined} {
  utl::info FLW 133 "Joined the test enables of $joined clock gates to [$gate_enable getName]."
}

# Exceptions through pins of a destroyed flop are dropped with it, so the constraints are read again
# now that the scan flops carry the same names.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

utl::info FLW 132 "Swapped $swapped flops for scan flops."

# CLOCK GATES IN SHIFT
# Read after nmb_shift.sdc in the shift mode of a netlist with clock gates. scan_en holds every
# gate's test enable at 1, and the timer then passes no rising edge through an ICG, which would
# leave every flop behind a gate untimed in shift. The library's rising arc from CLK to GCLK has
# no condition, so SE is held at 0 here instead and the flops get their clock with the same
# rising delays. The enable checks that this adds are met by far at the 10 ns shift period.
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == SE"]

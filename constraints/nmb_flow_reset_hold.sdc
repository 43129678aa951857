# FLOW ONLY: HOLD OF rst_n AS IN SHIFT
# Read by the 1.25 GHz grade's flow after its functional SDC, never by sign-off. In shift,
# scan_mode hands the core reset to rst_n, which the tester drives as a synchronous input, so the
# reset synchronizer's removal and hold checks from rst_n count there with a minimum input delay of
# 0 (nmb_shift.sdc). The flow repairs with the functional constraints alone, where rst_n is
# asynchronous and has no hold check, and the first 1.25 GHz layout missed removal at those flops
# by 25.7 ps in shift at FF. Here rst_n gets the same minimum delay and its hold checks back, so
# that the flow's hold repair sees those paths; in func they only add margin.
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

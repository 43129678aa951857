# RESET ASSERTION AT THE PORTS
# Read after nmb_1g25_func.sdc. rst_n gates in_ready, out_valid and the credit through the release
# flops of the reset synchronizer, and the timer stops at an asynchronous clear unless told to pass it,
# which would leave that gating untimed. Synthesis does not read this file, because its exception into
# every register leaves the clock gating no enable to take.
set ::sta_preset_clear_arcs_enabled 1

# Every register that the clears reach takes the core reset at the next edge, and rst_n holds it for at
# least nine cycles, so only the ports count: the assertion through the clears has no bound into a
# register, and the release is timed from clk.
set_false_path -from [get_ports rst_n] -through [get_pins u_reset_sync.*/QN] -to [all_registers -data_pins]

# ALARM_SEEN SNAPSHOT BIT
# The bit is held in a spare flop, which the functional and shift files' match on *_snapshot* misses.
# It gets the snapshot registers' bound for their reason: held data that the synchronized acknowledge
# qualifies for hclk, one core period with clock latency aside, and no hold check, because the two
# clocks have no phase relation.
set alarm_snapshot [get_cells spare_c28_flop0]
set_max_delay 889 -ignore_clock_latency -from $alarm_snapshot -to [get_clocks hclk]
set_false_path -hold -from $alarm_snapshot -to [get_clocks hclk]

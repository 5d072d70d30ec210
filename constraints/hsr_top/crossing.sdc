# REGISTER PORT CROSSING
# The request and acknowledge levels cross through hsr_sync, and the command and read data are held by the
# handshake until the synchronized level has been seen. Bound every path between reg_clk and clk to one
# core period, so the held data settles before the level leaves its two-stage synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]

# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Clock-domain crossings of both modes

# Register crossing, toggles
# Each toggle enters a two-flop synchronizer in the other domain. Its wire is bounded to one clk period,
# so a toggle reaches the first stage within a cycle, and hold is not checked between the free-running clocks.
set_max_delay 1122 -ignore_clock_latency -from [get_clocks hclk] -to [get_cells u_config_receive.u_*_sync.first_stage_reg]
# The toggles from hclk are sampled asynchronously, so they have no hold requirement.
set_false_path -hold -from [get_clocks hclk] -to [get_cells u_config_receive.u_*_sync.first_stage_reg]
# Acknowledge, word needed and the status request go the other way under the same bound.
set_max_delay 1122 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_config_send.u_*_sync.first_stage_reg]
# The toggles from clk are sampled asynchronously, so they have no hold requirement.
set_false_path -hold -from [get_clocks clk] -to [get_cells u_config_send.u_*_sync.first_stage_reg]

# Register crossing, words
# A word is launched with its toggle and held until the toggle is answered. The capture register takes it
# two or more cycles after the toggle reaches the synchronizer, so one clk period on the word's wires leaves
# it settled before the capture.
set_max_delay 1122 -ignore_clock_latency -from [get_clocks hclk] -to [get_cells held_word*_reg]
# The configuration word is captured only while it is held, so it has no hold requirement.
set_false_path -hold -from [get_clocks hclk] -to [get_cells held_word*_reg]
# The status word crosses to hclk the same way.
set_max_delay 1122 -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_config_send.status_capture*_reg]
# The status word is captured only while it is held, so it has no hold requirement.
set_false_path -hold -from [get_clocks clk] -to [get_cells u_config_send.status_capture*_reg]

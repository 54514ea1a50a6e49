# Functional mode, in ps and fF

# Clocks
create_clock -name clk -period 1122 [get_ports clk]
set_clock_uncertainty -setup 34 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test inputs
# Scan shift is off in this mode, so the scan multiplexers take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use in this mode, not bypassed.
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk hclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {tu_* rd_* cl_* scan_* rst_n hresetn} -filter "direction == input"]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports ahb_* -filter "direction == input"]
set_load 3.0 [get_ports {tu_* rd_* cl_* scan_*} -filter "direction == output"]
set_load 8.0 [get_ports ahb_* -filter "direction == output"]

source [file join [file dirname [info script]] cerise_rdoq_derates.sdc]
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set hclk_arrival [at_mean_arrival hclk]

# Transform input, 45% of clk
set_input_delay {*}$clk_arrival -max 505 [get_ports tu_* -filter "direction == input"]
set_input_delay {*}$clk_arrival -min 0 [get_ports tu_* -filter "direction == input"]
set_output_delay {*}$clk_arrival -max 505 [get_ports tu_ready]
set_output_delay {*}$clk_arrival -min 0 [get_ports tu_ready]

# Coder read streams and code-length return, 40% of clk
set_input_delay {*}$clk_arrival -max 449 [get_ports {rd_* cl_*} -filter "direction == input"]
set_input_delay {*}$clk_arrival -min 0 [get_ports {rd_* cl_*} -filter "direction == input"]
set_output_delay {*}$clk_arrival -max 449 [get_ports {rd_* cl_*} -filter "direction == output"]
set_output_delay {*}$clk_arrival -min 0 [get_ports {rd_* cl_*} -filter "direction == output"]

# AHB-Lite, 50% of hclk
set_input_delay {*}$hclk_arrival -max 1000 [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$hclk_arrival -min 0 [get_ports ahb_* -filter "direction == input"]
set_output_delay {*}$hclk_arrival -max 1000 [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$hclk_arrival -min 0 [get_ports ahb_* -filter "direction == output"]

# Test ports, 40% of their clock
# Chain 16 runs on hclk, the others on clk.
set_input_delay {*}$clk_arrival -max 449 [get_ports {scan_en scan_mode}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$clk_arrival -max 449 [get_ports {scan_in[*]} -filter {name != scan_in[16]}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {scan_in[*]} -filter {name != scan_in[16]}]
set_output_delay {*}$clk_arrival -max 449 [get_ports {scan_out[*]} -filter {name != scan_out[16]}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {scan_out[*]} -filter {name != scan_out[16]}]
set_input_delay {*}$hclk_arrival -max 800 [get_ports {scan_in[16]}]
set_input_delay {*}$hclk_arrival -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$hclk_arrival -max 800 [get_ports {scan_out[16]}]
set_output_delay {*}$hclk_arrival -min 0 [get_ports {scan_out[16]}]

# Resets
# rst_n and hresetn arrive with no clock, so their wires get a bound of one clk period in place of a budget.
set_max_delay 1122 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# Their release is retimed by the reset synchronizers, so the pins carry no hold requirement.
set_false_path -hold -from [get_ports {rst_n hresetn}]

source [file join [file dirname [info script]] cerise_rdoq_asynchronous.sdc]

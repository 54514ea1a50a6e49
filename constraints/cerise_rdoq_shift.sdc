# Scan shift at 100 MHz, in ps and fF

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 34 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test inputs
# The chains shift in this mode, so every scan multiplexer takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The reset pins drive the resets directly in this mode, bypassing the synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds both resets high through the shift, which would otherwise reach the outputs
# through the synchronizers' bypass.
set_case_analysis 1 [get_ports {rst_n hresetn}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk hclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 3.0 [all_outputs]

source [file join [file dirname [info script]] cerise_rdoq_derates.sdc]
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set hclk_arrival [at_mean_arrival hclk]

# Functional ports, 40% of their clock
set_input_delay {*}$clk_arrival -max 4000 [get_ports {tu_* rd_* cl_*} -filter "direction == input"]
set_input_delay {*}$clk_arrival -min 0 [get_ports {tu_* rd_* cl_*} -filter "direction == input"]
set_output_delay {*}$clk_arrival -max 4000 [get_ports {tu_* rd_* cl_*} -filter "direction == output"]
set_output_delay {*}$clk_arrival -min 0 [get_ports {tu_* rd_* cl_*} -filter "direction == output"]
set_input_delay {*}$hclk_arrival -max 4000 [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$hclk_arrival -min 0 [get_ports ahb_* -filter "direction == input"]
set_output_delay {*}$hclk_arrival -max 4000 [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$hclk_arrival -min 0 [get_ports ahb_* -filter "direction == output"]

# Test ports, 40% of their clock
# Chain 16 runs on hclk, the others on clk.
set_input_delay {*}$clk_arrival -max 4000 [get_ports {scan_en scan_mode}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$clk_arrival -max 4000 [get_ports {scan_in[*]} -filter {name != scan_in[16]}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {scan_in[*]} -filter {name != scan_in[16]}]
set_output_delay {*}$clk_arrival -max 4000 [get_ports {scan_out[*]} -filter {name != scan_out[16]}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {scan_out[*]} -filter {name != scan_out[16]}]
set_input_delay {*}$hclk_arrival -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$hclk_arrival -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$hclk_arrival -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$hclk_arrival -min 0 [get_ports {scan_out[16]}]

source [file join [file dirname [info script]] cerise_rdoq_asynchronous.sdc]

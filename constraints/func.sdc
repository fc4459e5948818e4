# core clock and register-port clock; a grade's constraints set core_period before reading these
if {![info exists core_period]} {
    set core_period 9.71
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]

set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk cfg_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode: flops take their data inputs and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# functional mode: both resets come through their synchronizers
set_case_analysis 0 [get_ports scan_mode]

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival cfg_clk]

# sample stream in, spectrum stream out
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_input_delay {*}$core_edge -max 3.9 $stream_inputs
set_input_delay {*}$core_edge -min 0.0 $stream_inputs
set_output_delay {*}$core_edge -max 5.1 $stream_outputs
set_output_delay {*}$core_edge -min 0.0 $stream_outputs

# register port
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$register_edge -max 9.0 $register_inputs
set_input_delay {*}$register_edge -min 0.0 $register_inputs
set_output_delay {*}$register_edge -max 9.0 $register_outputs
set_output_delay {*}$register_edge -min 0.0 $register_outputs

# resets and test pins, at the stream budgets of their clock
set core_pins [get_ports {rst_n scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core_edge -max 3.9 $core_pins
set_input_delay {*}$core_edge -min 0.0 $core_pins
set_input_delay {*}$register_edge -max 3.9 [get_ports cfg_rst_n]
set_input_delay {*}$register_edge -min 0.0 [get_ports cfg_rst_n]
set_output_delay {*}$core_edge -max 5.1 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]

# the core reset asserts asynchronously at its synchronizer: bounded by one core period
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# no hold check on an asynchronous assertion
set_false_path -hold -from [get_ports rst_n]
# the register-port reset asserts asynchronously at its synchronizer: bounded by one cfg_clk period
set_max_delay -ignore_clock_latency 20.0 -from [get_ports cfg_rst_n]
# no hold check on an asynchronous assertion
set_false_path -hold -from [get_ports cfg_rst_n]

# clk and cfg_clk are asynchronous. The request level enters a two-flop synchronizer and the
# held address and data are read only under the synchronized level, so the crossing is bounded
# by one core period, which is less than the synchronizer delay
set_max_delay -ignore_clock_latency $core_period -from [get_clocks cfg_clk] -to [get_clocks clk]
# asynchronous crossing: no hold relation between the clocks
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# the acknowledge level and the held read data cross back the same way, bounded alike
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks cfg_clk]
# asynchronous crossing: no hold relation between the clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

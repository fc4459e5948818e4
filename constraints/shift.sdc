# scan shift: both clock pins at 25 MHz from the tester, in phase
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]

set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk cfg_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode: flops take their scan inputs and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# shift mode: both resets come straight from their pins
set_case_analysis 1 [get_ports scan_mode]

# tester drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# every port gets a quarter of the shift period each way
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival cfg_clk]

# scan chains and the core's ports
set core_inputs [get_ports {scan_en scan_mode scan_in[*] rst_n s_axis_tdata[*] s_axis_tvalid m_axis_tready}]
set core_outputs [get_ports {scan_out[*] s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_input_delay {*}$core_edge -max 10.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 10.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# register port
set register_inputs [get_ports {cfg_rst_n cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$register_edge -max 10.0 $register_inputs
set_input_delay {*}$register_edge -min 0.0 $register_inputs
set_output_delay {*}$register_edge -max 10.0 $register_outputs
set_output_delay {*}$register_edge -min 0.0 $register_outputs

# the core reset reaches every core flop from its pin while shifting: bounded by one quarter
# of the period after the input budget, as an asynchronous assertion
set_max_delay -ignore_clock_latency 20.0 -from [get_ports rst_n]
# no hold check on an asynchronous assertion
set_false_path -hold -from [get_ports rst_n]
# the register-port reset reaches the cfg_clk flops from its pin: bounded alike
set_max_delay -ignore_clock_latency 20.0 -from [get_ports cfg_rst_n]
# no hold check on an asynchronous assertion
set_false_path -hold -from [get_ports cfg_rst_n]

# Both clock pins take the tester clock in phase, so clk and cfg_clk are timed as one synchronous
# pair: the chain that passes between them through the lockup latches keeps its setup and hold
# checks. The paths that remain between the clocks are the lockup latches' outputs into the
# first scan flop of the other clock (SCD), and the functional crossings of the register port
# below.

# While shifting, scan_en = 1 makes every flop take SCD and opens every clock gate, so the D and
# GATE pins that take the register port's request, address and write data from cfg_clk capture
# nothing. The timer still checks them, since the scan flops' check arcs carry no condition.
# These crossings keep the bound of their two-flop synchronizers, as in functional mode.
set cfg_sources [get_pins {u_cfg_port.cfg_request_level*/CLK u_cfg_port.hold_write*/CLK u_cfg_port.hold_address*/CLK}]
set core_receivers [get_pins {u_regs.*/D u_regs.*/GATE u_cfg_port.u_request_sync.stage1*/D u_cfg_port.ack_level*/D
    u_cfg_port.withdrawn*/D u_cfg_port.busy*/D u_cfg_port.read_data_hold*/D u_cfg_port.u_read_hold_gate.*/GATE}]
set_max_delay -ignore_clock_latency 20.0 -from $cfg_sources -to $core_receivers
# the same D and GATE pins capture nothing while shifting: no hold relation from cfg_clk
set_false_path -hold -from $cfg_sources -to $core_receivers
# the acknowledge level and the held read data into the cfg_clk flops' D pins, alike
set core_sources [get_pins {u_cfg_port.ack_level*/CLK u_cfg_port.read_data_hold*/CLK}]
set cfg_receivers [get_pins {u_cfg_port.cfg_rdata*/D u_cfg_port.u_ack_sync.stage1*/D}]
set_max_delay -ignore_clock_latency 20.0 -from $core_sources -to $cfg_receivers
# the same D pins capture nothing while shifting: no hold relation from clk
set_false_path -hold -from $core_sources -to $cfg_receivers

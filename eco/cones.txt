# The endpoints whose fan-in cones release 1.1 copies from its synthesised netlist into the 1.0
# layout (flow/eco_cones.py); clock, reset and test-enable pins are connected by rule.
u_cfg_port.read_data_hold[*]$_DFF_P_/D          # read multiplexer of the registers, with the ID bits
u_regs.gen_counter[4].count[*]$_DFF_PN0_/D      # the SATURATED counter
u_regs.gen_counter[4].u_counter_gate.u_cell/GATE  # its clock gate's enable
u_combine.range_saturated$_DFF_P_/D             # the registered saturation event

# Dongying-PCP release 3.0, the compact derivative of release 2.1: the specification's
# limits for sign-off. These are release 2.1's limits (core clock 8.69 ns, the workload's
# power at most 16.0 mW) on a smaller outline; nothing else differs.
# Slow corner 1.08 V, 125 C with on-chip variation; hold at the fast corner too.
kind = "block"
kit = "ihp-sg13g2"
# About 33,000 placed cells are planned; this ceiling is twice that, since
# synthesis settings alone move the count by half.
cells = 66000

# The six SRAMs of the specification.
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"   # corner-turn memory, four instances
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"     # coefficient memory, two instances

[limits]
ir_drop_pct = 3            # static drop on each rail

[routing]
top_layer = "Metal5"          # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"  # grid on Metal5 and TopMetal1; TopMetal2 stays with the chip

# Clocks. Functional mode: core 115 MHz, register port 50 MHz, asynchronous.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.69
uncertainty_ns = [0.05, 0.3]
[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]
# Scan shift at 25 MHz on both clock pins.
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]
[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Ports, from the mean clock arrival at the registers (clock trees balanced to
# the decimator's and the averager's). Functional mode first.
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]   # sample stream in, spectrum stream out
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 5.1]
driver = "sg13g2_buf_4"
load_ff = 20
[[timing.port]]
name = ["cfg_*"]                  # register port, on cfg_clk
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20
[[timing.port]]
name = ["*"]                      # any other port in functional mode: the stream budgets
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 5.1]
driver = "sg13g2_buf_4"
load_ff = 20
[[timing.port]]
name = ["*"]                      # scan shift: a quarter of the 40 ns period each way
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput, from the bench's workload run (40 taps, 64 gates by 64 chirps).
# One range sample every ceil(40/LANES) cycles for LANES 3 to 6 (14, 10, 8, 7):
# the product of the period and LANES is at most 42 exactly when the period is
# at most ceil(40/LANES).
[[goal]]
figure = "range_period_by_lanes"
value = "bench_range_period_cycles * bench_lanes"
max = 42
# One 64-point spectrum in at most 420 cycles.
[[goal]]
figure = "bench_spectrum_period_cycles"
max = 420

# Outline of the derivative: a core of 1,989.60 x 1,243.62 um (4,145 sites by 329 rows, 1.6 to
# 1) sized for 70% starting utilization of release 2.1's scan-inserted netlist with its SRAMs,
# and release 1.0's margins: a die of 2,009.76 x 1,266.30 um. One site column or one row more
# or less moves the area out of these bounds.
[[goal]]
figure = "die_area_um2"
min = 2544650
max = 2545270

# Power, from the bench's workload run (40 taps, 64 gates by 64 chirps, one frame) at the
# typical corner in functional mode: at most 16.0 mW, against release 2.0's 19.55 mW on the
# same run. The run, corner and mode are fixed here so that the figure is always this one.
[power]
workload = "test=workload,seed=1"
corner = "typ_1p20V_25C"
mode = "func"
[[goal]]
figure = "power_mw"
max = 16.0

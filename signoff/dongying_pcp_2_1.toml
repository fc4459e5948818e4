# Release 2.1: power recovery of the 115 MHz grade (make RELEASE=2.1). Release 2.0's function,
# clocks, outline and pins with a coefficient bank in the RTL and power recovery in the layout
# flow, a new implementation. The [frozen] table shows 2.1 to be a drop-in of release 2.0: its
# start is release 2.0's final DEF. The locked 2.1 limits fix the power run and bound its power.
include = ["signoff/dongying_pcp_2_1.limits.toml"]
design = "grade/2_1/design.json"

[frozen]
start = "build/g20/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade with less power and a new layout: the chip takes it in release 2.0's place without a floorplan change"

# the stage that a repair round of the change order judges, or the final database
[vars]
stage = "6_final"

[files]
synth = "build/g21/synth/dongying_pcp.v"
def = "build/g21/layout/$stage.def"
gds = "build/g21/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_2_0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The coefficient bank's own port-level bench (tests/cases/coef_bank, make check-coef-bank), eight
# runs that retag, clear and refill the bank at 40 taps and at taps up to LANES, each output checked
# against the model: it answers the mutants of the bank that the locked bench leaves alive.
[[extra_bench]]
top = "dongying_pcp_bank_tb"
files = ["build/eco12/src/tb/pcp_model.sv", "tests/cases/coef_bank/bank_tb.sv"]
plusargs = ["+test=types +seed=1", "+test=taps +seed=2", "+test=rewrite +seed=3", "+test=midwrite +seed=4",
            "+test=reset +seed=5", "+test=reads +seed=6", "+test=pr1_write +seed=7", "+test=pr1_frames +seed=8",
            "+test=ownwrite +seed=9"]

# scan chains are stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops and are stitched into eight chains after placement; the RTL ties the scan outputs low"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]"]
reason = "reserved bits of the sample format, which the block ignores"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "bits that no register holds: writes ignore them"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where the chain with the cfg_clk flops passes to clk flops"

# resets: asserted asynchronously, released through each domain's two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, released through u_core_reset_sync"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "register-port reset pin, released through u_cfg_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "scan_mode takes both resets straight from their pins, which the tester holds inactive while shifting"

# register port: request and acknowledge levels, each through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.cfg_request_level"]
reason = "request level from cfg_clk into u_cfg_port.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.ack_level"]
reason = "acknowledge level from clk into u_cfg_port.u_ack_sync"

# payloads held while the levels cross, read only under the synchronized levels
[[crossing]]
scheme = "other"
from = ["u_cfg_port.hold_write", "u_cfg_port.hold_address", "u_cfg_port.hold_write_data"]
reason = "request payload, held from the accepted request until the acknowledge; the core reads it only in the cycle of reg_valid, which follows u_request_sync's output two clk cycles after the request level, so the registers that decode it take a settled word"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.read_data_hold"]
reason = "read data, held before the acknowledge level rises and captured into cfg_rdata only after u_ack_sync has passed it"

# the one chain that passes between the clocks
[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
modes = ["shift"]
reason = "both clocks come from the tester clock while shifting and are timed as one synchronous pair; each lockup latch is open while the clock of the flop before it is low, so the next flop, on the other clock, gets half a period of hold, which the shift constraints check at every corner"

# the committed abstract and timing models of release 2.1 equal the ones that make handoff builds
# ('make views' copies them)
[[rebuilt]]
committed = "views/release_2_1/dongying_pcp.lef"
built = "build/g21/handoff/dongying_pcp.lef"

[[rebuilt]]
committed = "views/release_2_1/dongying_pcp_*.lib"
built = "build/g21/handoff/dongying_pcp_*.lib"

# Drop analysis: the chip's TopMetal2 straps run east to west, a VDD and a VSS strap every 200 um
# each, the VSS ones halfway between, and feed the block's TopMetal1 straps of their net where they
# cross them. The points are generated by scripts/power_sources.tcl ('make power-sources',
# SOURCE_PITCH=200) from the power grid.
[power]
sources.VDD = [
    ["TopMetal1", 16.20, 61.34],
    ["TopMetal1", 16.20, 261.34],
    ["TopMetal1", 16.20, 461.34],
    ["TopMetal1", 16.20, 661.34],
    ["TopMetal1", 16.20, 861.34],
    ["TopMetal1", 16.20, 1061.34],
    ["TopMetal1", 16.20, 1261.34],
    ["TopMetal1", 66.20, 61.34],
    ["TopMetal1", 66.20, 261.34],
    ["TopMetal1", 66.20, 461.34],
    ["TopMetal1", 66.20, 661.34],
    ["TopMetal1", 66.20, 861.34],
    ["TopMetal1", 66.20, 1061.34],
    ["TopMetal1", 66.20, 1261.34],
    ["TopMetal1", 116.20, 61.34],
    ["TopMetal1", 116.20, 261.34],
    ["TopMetal1", 116.20, 461.34],
    ["TopMetal1", 116.20, 661.34],
    ["TopMetal1", 116.20, 861.34],
    ["TopMetal1", 116.20, 1061.34],
    ["TopMetal1", 116.20, 1261.34],
    ["TopMetal1", 166.20, 61.34],
    ["TopMetal1", 166.20, 261.34],
    ["TopMetal1", 166.20, 461.34],
    ["TopMetal1", 166.20, 661.34],
    ["TopMetal1", 166.20, 861.34],
    ["TopMetal1", 166.20, 1061.34],
    ["TopMetal1", 166.20, 1261.34],
    ["TopMetal1", 216.20, 61.34],
    ["TopMetal1", 216.20, 261.34],
    ["TopMetal1", 216.20, 461.34],
    ["TopMetal1", 216.20, 661.34],
    ["TopMetal1", 216.20, 861.34],
    ["TopMetal1", 216.20, 1061.34],
    ["TopMetal1", 216.20, 1261.34],
    ["TopMetal1", 266.20, 61.34],
    ["TopMetal1", 266.20, 261.34],
    ["TopMetal1", 266.20, 461.34],
    ["TopMetal1", 266.20, 661.34],
    ["TopMetal1", 266.20, 861.34],
    ["TopMetal1", 266.20, 1061.34],
    ["TopMetal1", 266.20, 1261.34],
    ["TopMetal1", 316.20, 61.34],
    ["TopMetal1", 316.20, 261.34],
    ["TopMetal1", 316.20, 461.34],
    ["TopMetal1", 316.20, 661.34],
    ["TopMetal1", 316.20, 861.34],
    ["TopMetal1", 316.20, 1061.34],
    ["TopMetal1", 316.20, 1261.34],
    ["TopMetal1", 366.20, 61.34],
    ["TopMetal1", 366.20, 261.34],
    ["TopMetal1", 366.20, 461.34],
    ["TopMetal1", 366.20, 661.34],
    ["TopMetal1", 366.20, 861.34],
    ["TopMetal1", 366.20, 1061.34],
    ["TopMetal1", 366.20, 1261.34],
    ["TopMetal1", 416.20, 61.34],
    ["TopMetal1", 416.20, 261.34],
    ["TopMetal1", 416.20, 461.34],
    ["TopMetal1", 416.20, 661.34],
    ["TopMetal1", 416.20, 861.34],
    ["TopMetal1", 416.20, 1061.34],
    ["TopMetal1", 416.20, 1261.34],
    ["TopMetal1", 466.20, 61.34],
    ["TopMetal1", 466.20, 261.34],
    ["TopMetal1", 466.20, 461.34],
    ["TopMetal1", 466.20, 661.34],
    ["TopMetal1", 466.20, 861.34],
    ["TopMetal1", 466.20, 1061.34],
    ["TopMetal1", 466.20, 1261.34],
    ["TopMetal1", 516.20, 61.34],
    ["TopMetal1", 516.20, 261.34],
    ["TopMetal1", 516.20, 461.34],
    ["TopMetal1", 516.20, 661.34],
    ["TopMetal1", 516.20, 861.34],
    ["TopMetal1", 516.20, 1061.34],
    ["TopMetal1", 516.20, 1261.34],
    ["TopMetal1", 566.20, 61.34],
    ["TopMetal1", 566.20, 261.34],
    ["TopMetal1", 566.20, 461.34],
    ["TopMetal1", 566.20, 661.34],
    ["TopMetal1", 566.20, 861.34],
    ["TopMetal1", 566.20, 1061.34],
    ["TopMetal1", 566.20, 1261.34],
    ["TopMetal1", 616.20, 61.34],
    ["TopMetal1", 616.20, 261.34],
    ["TopMetal1", 616.20, 461.34],
    ["TopMetal1", 616.20, 661.34],
    ["TopMetal1", 616.20, 861.34],
    ["TopMetal1", 616.20, 1061.34],
    ["TopMetal1", 616.20, 1261.34],
    ["TopMetal1", 666.20, 61.34],
    ["TopMetal1", 666.20, 261.34],
    ["TopMetal1", 666.20, 461.34],
    ["TopMetal1", 666.20, 661.34],
    ["TopMetal1", 666.20, 861.34],
    ["TopMetal1", 666.20, 1061.34],
    ["TopMetal1", 666.20, 1261.34],
    ["TopMetal1", 716.20, 61.34],
    ["TopMetal1", 716.20, 261.34],
    ["TopMetal1", 716.20, 461.34],
    ["TopMetal1", 716.20, 661.34],
    ["TopMetal1", 716.20, 861.34],
    ["TopMetal1", 716.20, 1061.34],
    ["TopMetal1", 716.20, 1261.34],
    ["TopMetal1", 766.20, 61.34],
    ["TopMetal1", 766.20, 261.34],
    ["TopMetal1", 766.20, 461.34],
    ["TopMetal1", 766.20, 661.34],
    ["TopMetal1", 766.20, 861.34],
    ["TopMetal1", 766.20, 1061.34],
    ["TopMetal1", 766.20, 1261.34],
    ["TopMetal1", 816.20, 61.34],
    ["TopMetal1", 816.20, 261.34],
    ["TopMetal1", 816.20, 461.34],
    ["TopMetal1", 816.20, 661.34],
    ["TopMetal1", 816.20, 861.34],
    ["TopMetal1", 816.20, 1061.34],
    ["TopMetal1", 816.20, 1261.34],
    ["TopMetal1", 866.20, 61.34],
    ["TopMetal1", 866.20, 261.34],
    ["TopMetal1", 866.20, 461.34],
    ["TopMetal1", 866.20, 661.34],
    ["TopMetal1", 866.20, 861.34],
    ["TopMetal1", 866.20, 1061.34],
    ["TopMetal1", 866.20, 1261.34],
    ["TopMetal1", 916.20, 61.34],
    ["TopMetal1", 916.20, 261.34],
    ["TopMetal1", 916.20, 461.34],
    ["TopMetal1", 916.20, 661.34],
    ["TopMetal1", 916.20, 861.34],
    ["TopMetal1", 916.20, 1061.34],
    ["TopMetal1", 916.20, 1261.34],
    ["TopMetal1", 966.20, 61.34],
    ["TopMetal1", 966.20, 261.34],
    ["TopMetal1", 966.20, 461.34],
    ["TopMetal1", 966.20, 661.34],
    ["TopMetal1", 966.20, 861.34],
    ["TopMetal1", 966.20, 1061.34],
    ["TopMetal1", 966.20, 1261.34],
    ["TopMetal1", 1016.20, 61.34],
    ["TopMetal1", 1016.20, 261.34],
    ["TopMetal1", 1016.20, 461.34],
    ["TopMetal1", 1016.20, 661.34],
    ["TopMetal1", 1016.20, 861.34],
    ["TopMetal1", 1016.20, 1061.34],
    ["TopMetal1", 1016.20, 1261.34],
    ["TopMetal1", 1066.20, 61.34],
    ["TopMetal1", 1066.20, 261.34],
    ["TopMetal1", 1066.20, 461.34],
    ["TopMetal1", 1066.20, 661.34],
    ["TopMetal1", 1066.20, 861.34],
    ["TopMetal1", 1066.20, 1061.34],
    ["TopMetal1", 1066.20, 1261.34],
    ["TopMetal1", 1116.20, 61.34],
    ["TopMetal1", 1116.20, 261.34],
    ["TopMetal1", 1116.20, 461.34],
    ["TopMetal1", 1116.20, 661.34],
    ["TopMetal1", 1116.20, 861.34],
    ["TopMetal1", 1116.20, 1061.34],
    ["TopMetal1", 1116.20, 1261.34],
    ["TopMetal1", 1166.20, 61.34],
    ["TopMetal1", 1166.20, 261.34],
    ["TopMetal1", 1166.20, 461.34],
    ["TopMetal1", 1166.20, 661.34],
    ["TopMetal1", 1166.20, 861.34],
    ["TopMetal1", 1166.20, 1061.34],
    ["TopMetal1", 1166.20, 1261.34],
    ["TopMetal1", 1216.20, 61.34],
    ["TopMetal1", 1216.20, 261.34],
    ["TopMetal1", 1216.20, 461.34],
    ["TopMetal1", 1216.20, 661.34],
    ["TopMetal1", 1216.20, 861.34],
    ["TopMetal1", 1216.20, 1061.34],
    ["TopMetal1", 1216.20, 1261.34],
    ["TopMetal1", 1266.20, 61.34],
    ["TopMetal1", 1266.20, 261.34],
    ["TopMetal1", 1266.20, 461.34],
    ["TopMetal1", 1266.20, 661.34],
    ["TopMetal1", 1266.20, 861.34],
    ["TopMetal1", 1266.20, 1061.34],
    ["TopMetal1", 1266.20, 1261.34],
    ["TopMetal1", 1316.20, 61.34],
    ["TopMetal1", 1316.20, 261.34],
    ["TopMetal1", 1316.20, 461.34],
    ["TopMetal1", 1316.20, 661.34],
    ["TopMetal1", 1316.20, 861.34],
    ["TopMetal1", 1316.20, 1061.34],
    ["TopMetal1", 1316.20, 1261.34],
    ["TopMetal1", 1366.20, 61.34],
    ["TopMetal1", 1366.20, 261.34],
    ["TopMetal1", 1366.20, 461.34],
    ["TopMetal1", 1366.20, 661.34],
    ["TopMetal1", 1366.20, 861.34],
    ["TopMetal1", 1366.20, 1061.34],
    ["TopMetal1", 1366.20, 1261.34],
    ["TopMetal1", 1416.20, 61.34],
    ["TopMetal1", 1416.20, 261.34],
    ["TopMetal1", 1416.20, 461.34],
    ["TopMetal1", 1416.20, 661.34],
    ["TopMetal1", 1416.20, 861.34],
    ["TopMetal1", 1416.20, 1061.34],
    ["TopMetal1", 1416.20, 1261.34],
    ["TopMetal1", 1466.20, 61.34],
    ["TopMetal1", 1466.20, 261.34],
    ["TopMetal1", 1466.20, 461.34],
    ["TopMetal1", 1466.20, 661.34],
    ["TopMetal1", 1466.20, 861.34],
    ["TopMetal1", 1466.20, 1061.34],
    ["TopMetal1", 1466.20, 1261.34],
    ["TopMetal1", 1516.20, 61.34],
    ["TopMetal1", 1516.20, 261.34],
    ["TopMetal1", 1516.20, 461.34],
    ["TopMetal1", 1516.20, 661.34],
    ["TopMetal1", 1516.20, 861.34],
    ["TopMetal1", 1516.20, 1061.34],
    ["TopMetal1", 1516.20, 1261.34],
    ["TopMetal1", 1566.20, 61.34],
    ["TopMetal1", 1566.20, 261.34],
    ["TopMetal1", 1566.20, 461.34],
    ["TopMetal1", 1566.20, 661.34],
    ["TopMetal1", 1566.20, 861.34],
    ["TopMetal1", 1566.20, 1061.34],
    ["TopMetal1", 1566.20, 1261.34],
    ["TopMetal1", 1616.20, 61.34],
    ["TopMetal1", 1616.20, 261.34],
    ["TopMetal1", 1616.20, 461.34],
    ["TopMetal1", 1616.20, 661.34],
    ["TopMetal1", 1616.20, 861.34],
    ["TopMetal1", 1616.20, 1061.34],
    ["TopMetal1", 1616.20, 1261.34],
    ["TopMetal1", 1666.20, 61.34],
    ["TopMetal1", 1666.20, 261.34],
    ["TopMetal1", 1666.20, 461.34],
    ["TopMetal1", 1666.20, 661.34],
    ["TopMetal1", 1666.20, 861.34],
    ["TopMetal1", 1666.20, 1061.34],
    ["TopMetal1", 1666.20, 1261.34],
    ["TopMetal1", 1716.20, 61.34],
    ["TopMetal1", 1716.20, 261.34],
    ["TopMetal1", 1716.20, 461.34],
    ["TopMetal1", 1716.20, 661.34],
    ["TopMetal1", 1716.20, 861.34],
    ["TopMetal1", 1716.20, 1061.34],
    ["TopMetal1", 1716.20, 1261.34],
    ["TopMetal1", 1766.20, 61.34],
    ["TopMetal1", 1766.20, 261.34],
    ["TopMetal1", 1766.20, 461.34],
    ["TopMetal1", 1766.20, 661.34],
    ["TopMetal1", 1766.20, 861.34],
    ["TopMetal1", 1766.20, 1061.34],
    ["TopMetal1", 1766.20, 1261.34],
    ["TopMetal1", 1816.20, 61.34],
    ["TopMetal1", 1816.20, 261.34],
    ["TopMetal1", 1816.20, 461.34],
    ["TopMetal1", 1816.20, 661.34],
    ["TopMetal1", 1816.20, 861.34],
    ["TopMetal1", 1816.20, 1061.34],
    ["TopMetal1", 1816.20, 1261.34],
    ["TopMetal1", 1866.20, 61.34],
    ["TopMetal1", 1866.20, 261.34],
    ["TopMetal1", 1866.20, 461.34],
    ["TopMetal1", 1866.20, 661.34],
    ["TopMetal1", 1866.20, 861.34],
    ["TopMetal1", 1866.20, 1061.34],
    ["TopMetal1", 1866.20, 1261.34],
    ["TopMetal1", 1916.20, 61.34],
    ["TopMetal1", 1916.20, 261.34],
    ["TopMetal1", 1916.20, 461.34],
    ["TopMetal1", 1916.20, 661.34],
    ["TopMetal1", 1916.20, 861.34],
    ["TopMetal1", 1916.20, 1061.34],
    ["TopMetal1", 1916.20, 1261.34],
    ["TopMetal1", 1966.20, 61.34],
    ["TopMetal1", 1966.20, 261.34],
    ["TopMetal1", 1966.20, 461.34],
    ["TopMetal1", 1966.20, 661.34],
    ["TopMetal1", 1966.20, 861.34],
    ["TopMetal1", 1966.20, 1061.34],
    ["TopMetal1", 1966.20, 1261.34],
    ["TopMetal1", 2016.20, 61.34],
    ["TopMetal1", 2016.20, 261.34],
    ["TopMetal1", 2016.20, 461.34],
    ["TopMetal1", 2016.20, 661.34],
    ["TopMetal1", 2016.20, 861.34],
    ["TopMetal1", 2016.20, 1061.34],
    ["TopMetal1", 2016.20, 1261.34],
    ["TopMetal1", 2066.20, 61.34],
    ["TopMetal1", 2066.20, 261.34],
    ["TopMetal1", 2066.20, 461.34],
    ["TopMetal1", 2066.20, 661.34],
    ["TopMetal1", 2066.20, 861.34],
    ["TopMetal1", 2066.20, 1061.34],
    ["TopMetal1", 2066.20, 1261.34],
    ["TopMetal1", 2116.20, 61.34],
    ["TopMetal1", 2116.20, 261.34],
    ["TopMetal1", 2116.20, 461.34],
    ["TopMetal1", 2116.20, 661.34],
    ["TopMetal1", 2116.20, 861.34],
    ["TopMetal1", 2116.20, 1061.34],
    ["TopMetal1", 2116.20, 1261.34],
    ["TopMetal1", 2166.20, 61.34],
    ["TopMetal1", 2166.20, 261.34],
    ["TopMetal1", 2166.20, 461.34],
    ["TopMetal1", 2166.20, 661.34],
    ["TopMetal1", 2166.20, 861.34],
    ["TopMetal1", 2166.20, 1061.34],
    ["TopMetal1", 2166.20, 1261.34],
    ["TopMetal1", 2216.20, 61.34],
    ["TopMetal1", 2216.20, 261.34],
    ["TopMetal1", 2216.20, 461.34],
    ["TopMetal1", 2216.20, 661.34],
    ["TopMetal1", 2216.20, 861.34],
    ["TopMetal1", 2216.20, 1061.34],
    ["TopMetal1", 2216.20, 1261.34],
]
sources.VSS = [
    ["TopMetal1", 26.20, 161.34],
    ["TopMetal1", 26.20, 361.34],
    ["TopMetal1", 26.20, 561.34],
    ["TopMetal1", 26.20, 761.34],
    ["TopMetal1", 26.20, 961.34],
    ["TopMetal1", 26.20, 1161.34],
    ["TopMetal1", 26.20, 1361.34],
    ["TopMetal1", 76.20, 161.34],
    ["TopMetal1", 76.20, 361.34],
    ["TopMetal1", 76.20, 561.34],
    ["TopMetal1", 76.20, 761.34],
    ["TopMetal1", 76.20, 961.34],
    ["TopMetal1", 76.20, 1161.34],
    ["TopMetal1", 76.20, 1361.34],
    ["TopMetal1", 126.20, 161.34],
    ["TopMetal1", 126.20, 361.34],
    ["TopMetal1", 126.20, 561.34],
    ["TopMetal1", 126.20, 761.34],
    ["TopMetal1", 126.20, 961.34],
    ["TopMetal1", 126.20, 1161.34],
    ["TopMetal1", 126.20, 1361.34],
    ["TopMetal1", 176.20, 161.34],
    ["TopMetal1", 176.20, 361.34],
    ["TopMetal1", 176.20, 561.34],
    ["TopMetal1", 176.20, 761.34],
    ["TopMetal1", 176.20, 961.34],
    ["TopMetal1", 176.20, 1161.34],
    ["TopMetal1", 176.20, 1361.34],
    ["TopMetal1", 226.20, 161.34],
    ["TopMetal1", 226.20, 361.34],
    ["TopMetal1", 226.20, 561.34],
    ["TopMetal1", 226.20, 761.34],
    ["TopMetal1", 226.20, 961.34],
    ["TopMetal1", 226.20, 1161.34],
    ["TopMetal1", 226.20, 1361.34],
    ["TopMetal1", 276.20, 161.34],
    ["TopMetal1", 276.20, 361.34],
    ["TopMetal1", 276.20, 561.34],
    ["TopMetal1", 276.20, 761.34],
    ["TopMetal1", 276.20, 961.34],
    ["TopMetal1", 276.20, 1161.34],
    ["TopMetal1", 276.20, 1361.34],
    ["TopMetal1", 326.20, 161.34],
    ["TopMetal1", 326.20, 361.34],
    ["TopMetal1", 326.20, 561.34],
    ["TopMetal1", 326.20, 761.34],
    ["TopMetal1", 326.20, 961.34],
    ["TopMetal1", 326.20, 1161.34],
    ["TopMetal1", 326.20, 1361.34],
    ["TopMetal1", 376.20, 161.34],
    ["TopMetal1", 376.20, 361.34],
    ["TopMetal1", 376.20, 561.34],
    ["TopMetal1", 376.20, 761.34],
    ["TopMetal1", 376.20, 961.34],
    ["TopMetal1", 376.20, 1161.34],
    ["TopMetal1", 376.20, 1361.34],
    ["TopMetal1", 426.20, 161.34],
    ["TopMetal1", 426.20, 361.34],
    ["TopMetal1", 426.20, 561.34],
    ["TopMetal1", 426.20, 761.34],
    ["TopMetal1", 426.20, 961.34],
    ["TopMetal1", 426.20, 1161.34],
    ["TopMetal1", 426.20, 1361.34],
    ["TopMetal1", 476.20, 161.34],
    ["TopMetal1", 476.20, 361.34],
    ["TopMetal1", 476.20, 561.34],
    ["TopMetal1", 476.20, 761.34],
    ["TopMetal1", 476.20, 961.34],
    ["TopMetal1", 476.20, 1161.34],
    ["TopMetal1", 476.20, 1361.34],
    ["TopMetal1", 526.20, 161.34],
    ["TopMetal1", 526.20, 361.34],
    ["TopMetal1", 526.20, 561.34],
    ["TopMetal1", 526.20, 761.34],
    ["TopMetal1", 526.20, 961.34],
    ["TopMetal1", 526.20, 1161.34],
    ["TopMetal1", 526.20, 1361.34],
    ["TopMetal1", 576.20, 161.34],
    ["TopMetal1", 576.20, 361.34],
    ["TopMetal1", 576.20, 561.34],
    ["TopMetal1", 576.20, 761.34],
    ["TopMetal1", 576.20, 961.34],
    ["TopMetal1", 576.20, 1161.34],
    ["TopMetal1", 576.20, 1361.34],
    ["TopMetal1", 626.20, 161.34],
    ["TopMetal1", 626.20, 361.34],
    ["TopMetal1", 626.20, 561.34],
    ["TopMetal1", 626.20, 761.34],
    ["TopMetal1", 626.20, 961.34],
    ["TopMetal1", 626.20, 1161.34],
    ["TopMetal1", 626.20, 1361.34],
    ["TopMetal1", 676.20, 161.34],
    ["TopMetal1", 676.20, 361.34],
    ["TopMetal1", 676.20, 561.34],
    ["TopMetal1", 676.20, 761.34],
    ["TopMetal1", 676.20, 961.34],
    ["TopMetal1", 676.20, 1161.34],
    ["TopMetal1", 676.20, 1361.34],
    ["TopMetal1", 726.20, 161.34],
    ["TopMetal1", 726.20, 361.34],
    ["TopMetal1", 726.20, 561.34],
    ["TopMetal1", 726.20, 761.34],
    ["TopMetal1", 726.20, 961.34],
    ["TopMetal1", 726.20, 1161.34],
    ["TopMetal1", 726.20, 1361.34],
    ["TopMetal1", 776.20, 161.34],
    ["TopMetal1", 776.20, 361.34],
    ["TopMetal1", 776.20, 561.34],
    ["TopMetal1", 776.20, 761.34],
    ["TopMetal1", 776.20, 961.34],
    ["TopMetal1", 776.20, 1161.34],
    ["TopMetal1", 776.20, 1361.34],
    ["TopMetal1", 826.20, 161.34],
    ["TopMetal1", 826.20, 361.34],
    ["TopMetal1", 826.20, 561.34],
    ["TopMetal1", 826.20, 761.34],
    ["TopMetal1", 826.20, 961.34],
    ["TopMetal1", 826.20, 1161.34],
    ["TopMetal1", 826.20, 1361.34],
    ["TopMetal1", 876.20, 161.34],
    ["TopMetal1", 876.20, 361.34],
    ["TopMetal1", 876.20, 561.34],
    ["TopMetal1", 876.20, 761.34],
    ["TopMetal1", 876.20, 961.34],
    ["TopMetal1", 876.20, 1161.34],
    ["TopMetal1", 876.20, 1361.34],
    ["TopMetal1", 926.20, 161.34],
    ["TopMetal1", 926.20, 361.34],
    ["TopMetal1", 926.20, 561.34],
    ["TopMetal1", 926.20, 761.34],
    ["TopMetal1", 926.20, 961.34],
    ["TopMetal1", 926.20, 1161.34],
    ["TopMetal1", 926.20, 1361.34],
    ["TopMetal1", 976.20, 161.34],
    ["TopMetal1", 976.20, 361.34],
    ["TopMetal1", 976.20, 561.34],
    ["TopMetal1", 976.20, 761.34],
    ["TopMetal1", 976.20, 961.34],
    ["TopMetal1", 976.20, 1161.34],
    ["TopMetal1", 976.20, 1361.34],
    ["TopMetal1", 1026.20, 161.34],
    ["TopMetal1", 1026.20, 361.34],
    ["TopMetal1", 1026.20, 561.34],
    ["TopMetal1", 1026.20, 761.34],
    ["TopMetal1", 1026.20, 961.34],
    ["TopMetal1", 1026.20, 1161.34],
    ["TopMetal1", 1026.20, 1361.34],
    ["TopMetal1", 1076.20, 161.34],
    ["TopMetal1", 1076.20, 361.34],
    ["TopMetal1", 1076.20, 561.34],
    ["TopMetal1", 1076.20, 761.34],
    ["TopMetal1", 1076.20, 961.34],
    ["TopMetal1", 1076.20, 1161.34],
    ["TopMetal1", 1076.20, 1361.34],
    ["TopMetal1", 1126.20, 161.34],
    ["TopMetal1", 1126.20, 361.34],
    ["TopMetal1", 1126.20, 561.34],
    ["TopMetal1", 1126.20, 761.34],
    ["TopMetal1", 1126.20, 961.34],
    ["TopMetal1", 1126.20, 1161.34],
    ["TopMetal1", 1126.20, 1361.34],
    ["TopMetal1", 1176.20, 161.34],
    ["TopMetal1", 1176.20, 361.34],
    ["TopMetal1", 1176.20, 561.34],
    ["TopMetal1", 1176.20, 761.34],
    ["TopMetal1", 1176.20, 961.34],
    ["TopMetal1", 1176.20, 1161.34],
    ["TopMetal1", 1176.20, 1361.34],
    ["TopMetal1", 1226.20, 161.34],
    ["TopMetal1", 1226.20, 361.34],
    ["TopMetal1", 1226.20, 561.34],
    ["TopMetal1", 1226.20, 761.34],
    ["TopMetal1", 1226.20, 961.34],
    ["TopMetal1", 1226.20, 1161.34],
    ["TopMetal1", 1226.20, 1361.34],
    ["TopMetal1", 1276.20, 161.34],
    ["TopMetal1", 1276.20, 361.34],
    ["TopMetal1", 1276.20, 561.34],
    ["TopMetal1", 1276.20, 761.34],
    ["TopMetal1", 1276.20, 961.34],
    ["TopMetal1", 1276.20, 1161.34],
    ["TopMetal1", 1276.20, 1361.34],
    ["TopMetal1", 1326.20, 161.34],
    ["TopMetal1", 1326.20, 361.34],
    ["TopMetal1", 1326.20, 561.34],
    ["TopMetal1", 1326.20, 761.34],
    ["TopMetal1", 1326.20, 961.34],
    ["TopMetal1", 1326.20, 1161.34],
    ["TopMetal1", 1326.20, 1361.34],
    ["TopMetal1", 1376.20, 161.34],
    ["TopMetal1", 1376.20, 361.34],
    ["TopMetal1", 1376.20, 561.34],
    ["TopMetal1", 1376.20, 761.34],
    ["TopMetal1", 1376.20, 961.34],
    ["TopMetal1", 1376.20, 1161.34],
    ["TopMetal1", 1376.20, 1361.34],
    ["TopMetal1", 1426.20, 161.34],
    ["TopMetal1", 1426.20, 361.34],
    ["TopMetal1", 1426.20, 561.34],
    ["TopMetal1", 1426.20, 761.34],
    ["TopMetal1", 1426.20, 961.34],
    ["TopMetal1", 1426.20, 1161.34],
    ["TopMetal1", 1426.20, 1361.34],
    ["TopMetal1", 1476.20, 161.34],
    ["TopMetal1", 1476.20, 361.34],
    ["TopMetal1", 1476.20, 561.34],
    ["TopMetal1", 1476.20, 761.34],
    ["TopMetal1", 1476.20, 961.34],
    ["TopMetal1", 1476.20, 1161.34],
    ["TopMetal1", 1476.20, 1361.34],
    ["TopMetal1", 1526.20, 161.34],
    ["TopMetal1", 1526.20, 361.34],
    ["TopMetal1", 1526.20, 561.34],
    ["TopMetal1", 1526.20, 761.34],
    ["TopMetal1", 1526.20, 961.34],
    ["TopMetal1", 1526.20, 1161.34],
    ["TopMetal1", 1526.20, 1361.34],
    ["TopMetal1", 1576.20, 161.34],
    ["TopMetal1", 1576.20, 361.34],
    ["TopMetal1", 1576.20, 561.34],
    ["TopMetal1", 1576.20, 761.34],
    ["TopMetal1", 1576.20, 961.34],
    ["TopMetal1", 1576.20, 1161.34],
    ["TopMetal1", 1576.20, 1361.34],
    ["TopMetal1", 1626.20, 161.34],
    ["TopMetal1", 1626.20, 361.34],
    ["TopMetal1", 1626.20, 561.34],
    ["TopMetal1", 1626.20, 761.34],
    ["TopMetal1", 1626.20, 961.34],
    ["TopMetal1", 1626.20, 1161.34],
    ["TopMetal1", 1626.20, 1361.34],
    ["TopMetal1", 1676.20, 161.34],
    ["TopMetal1", 1676.20, 361.34],
    ["TopMetal1", 1676.20, 561.34],
    ["TopMetal1", 1676.20, 761.34],
    ["TopMetal1", 1676.20, 961.34],
    ["TopMetal1", 1676.20, 1161.34],
    ["TopMetal1", 1676.20, 1361.34],
    ["TopMetal1", 1726.20, 161.34],
    ["TopMetal1", 1726.20, 361.34],
    ["TopMetal1", 1726.20, 561.34],
    ["TopMetal1", 1726.20, 761.34],
    ["TopMetal1", 1726.20, 961.34],
    ["TopMetal1", 1726.20, 1161.34],
    ["TopMetal1", 1726.20, 1361.34],
    ["TopMetal1", 1776.20, 161.34],
    ["TopMetal1", 1776.20, 361.34],
    ["TopMetal1", 1776.20, 561.34],
    ["TopMetal1", 1776.20, 761.34],
    ["TopMetal1", 1776.20, 961.34],
    ["TopMetal1", 1776.20, 1161.34],
    ["TopMetal1", 1776.20, 1361.34],
    ["TopMetal1", 1826.20, 161.34],
    ["TopMetal1", 1826.20, 361.34],
    ["TopMetal1", 1826.20, 561.34],
    ["TopMetal1", 1826.20, 761.34],
    ["TopMetal1", 1826.20, 961.34],
    ["TopMetal1", 1826.20, 1161.34],
    ["TopMetal1", 1826.20, 1361.34],
    ["TopMetal1", 1876.20, 161.34],
    ["TopMetal1", 1876.20, 361.34],
    ["TopMetal1", 1876.20, 561.34],
    ["TopMetal1", 1876.20, 761.34],
    ["TopMetal1", 1876.20, 961.34],
    ["TopMetal1", 1876.20, 1161.34],
    ["TopMetal1", 1876.20, 1361.34],
    ["TopMetal1", 1926.20, 161.34],
    ["TopMetal1", 1926.20, 361.34],
    ["TopMetal1", 1926.20, 561.34],
    ["TopMetal1", 1926.20, 761.34],
    ["TopMetal1", 1926.20, 961.34],
    ["TopMetal1", 1926.20, 1161.34],
    ["TopMetal1", 1926.20, 1361.34],
    ["TopMetal1", 1976.20, 161.34],
    ["TopMetal1", 1976.20, 361.34],
    ["TopMetal1", 1976.20, 561.34],
    ["TopMetal1", 1976.20, 761.34],
    ["TopMetal1", 1976.20, 961.34],
    ["TopMetal1", 1976.20, 1161.34],
    ["TopMetal1", 1976.20, 1361.34],
    ["TopMetal1", 2026.20, 161.34],
    ["TopMetal1", 2026.20, 361.34],
    ["TopMetal1", 2026.20, 561.34],
    ["TopMetal1", 2026.20, 761.34],
    ["TopMetal1", 2026.20, 961.34],
    ["TopMetal1", 2026.20, 1161.34],
    ["TopMetal1", 2026.20, 1361.34],
    ["TopMetal1", 2076.20, 161.34],
    ["TopMetal1", 2076.20, 361.34],
    ["TopMetal1", 2076.20, 561.34],
    ["TopMetal1", 2076.20, 761.34],
    ["TopMetal1", 2076.20, 961.34],
    ["TopMetal1", 2076.20, 1161.34],
    ["TopMetal1", 2076.20, 1361.34],
    ["TopMetal1", 2126.20, 161.34],
    ["TopMetal1", 2126.20, 361.34],
    ["TopMetal1", 2126.20, 561.34],
    ["TopMetal1", 2126.20, 761.34],
    ["TopMetal1", 2126.20, 961.34],
    ["TopMetal1", 2126.20, 1161.34],
    ["TopMetal1", 2126.20, 1361.34],
    ["TopMetal1", 2176.20, 161.34],
    ["TopMetal1", 2176.20, 361.34],
    ["TopMetal1", 2176.20, 561.34],
    ["TopMetal1", 2176.20, 761.34],
    ["TopMetal1", 2176.20, 961.34],
    ["TopMetal1", 2176.20, 1161.34],
    ["TopMetal1", 2176.20, 1361.34],
    ["TopMetal1", 2226.20, 161.34],
    ["TopMetal1", 2226.20, 361.34],
    ["TopMetal1", 2226.20, 561.34],
    ["TopMetal1", 2226.20, 761.34],
    ["TopMetal1", 2226.20, 961.34],
    ["TopMetal1", 2226.20, 1161.34],
    ["TopMetal1", 2226.20, 1361.34],
]

# The kit's extra rules too, although a release of over 10,000 cells leaves them out: they
# take about 23 minutes in tiles, within the time of the other checks.
[decks]
extra_rules = true

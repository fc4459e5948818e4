# Release 3.0: the compact derivative of release 2.1 (make RELEASE=3.0). Release 2.1's RTL,
# function, clocks, modes and pins on a 19.9% smaller outline for the chip's revised slot (70%
# starting utilization), a new floorplan and implementation. The [frozen] table shows that the
# chip's wiring to release 2.1 still fits: its start is release 2.1's final DEF, and the ports and
# their order along each edge stay; the outline and the pins' places change by design.
include = ["signoff/dongying_pcp_3_0.limits.toml"]
design = "grade/2_1/design.json"

[frozen]
start = "build/g21/layout/6_final.def"
keep = ["ports", "pin_order"]
reason = "release 2.1 on a compact outline for the chip's revised slot: the same ports in the same order along each edge, new pin places on the smaller edges"

# the stage that a repair round of the change order judges, or the final database
[vars]
stage = "6_final"

[files]
synth = "build/g30/synth/dongying_pcp.v"
def = "build/g30/layout/$stage.def"
gds = "build/g30/layout/6_final.gds"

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

# the committed abstract and timing models of release 3.0 equal the ones that make handoff builds
# ('make views' copies them)
[[rebuilt]]
committed = "views/dongying_pcp.lef"
built = "build/g30/handoff/dongying_pcp.lef"

[[rebuilt]]
committed = "views/dongying_pcp_*.lib"
built = "build/g30/handoff/dongying_pcp_*.lib"

# Drop analysis: the chip's TopMetal2 straps run east to west, a VDD and a VSS strap every 200 um
# each, the VSS ones halfway between, and feed the block's TopMetal1 straps of their net where they
# cross them: six crossings a strap and 234 points a net on this die (315 on release 2.1's). The
# points are generated by scripts/power_sources.tcl ('make RELEASE=3.0 power-sources',
# SOURCE_PITCH=200) from the power grid.
[power]
sources.VDD = [
    ["TopMetal1", 49.80, 61.34],
    ["TopMetal1", 49.80, 261.34],
    ["TopMetal1", 49.80, 461.34],
    ["TopMetal1", 49.80, 661.34],
    ["TopMetal1", 49.80, 861.34],
    ["TopMetal1", 49.80, 1061.34],
    ["TopMetal1", 99.80, 61.34],
    ["TopMetal1", 99.80, 261.34],
    ["TopMetal1", 99.80, 461.34],
    ["TopMetal1", 99.80, 661.34],
    ["TopMetal1", 99.80, 861.34],
    ["TopMetal1", 99.80, 1061.34],
    ["TopMetal1", 149.80, 61.34],
    ["TopMetal1", 149.80, 261.34],
    ["TopMetal1", 149.80, 461.34],
    ["TopMetal1", 149.80, 661.34],
    ["TopMetal1", 149.80, 861.34],
    ["TopMetal1", 149.80, 1061.34],
    ["TopMetal1", 199.80, 61.34],
    ["TopMetal1", 199.80, 261.34],
    ["TopMetal1", 199.80, 461.34],
    ["TopMetal1", 199.80, 661.34],
    ["TopMetal1", 199.80, 861.34],
    ["TopMetal1", 199.80, 1061.34],
    ["TopMetal1", 249.80, 61.34],
    ["TopMetal1", 249.80, 261.34],
    ["TopMetal1", 249.80, 461.34],
    ["TopMetal1", 249.80, 661.34],
    ["TopMetal1", 249.80, 861.34],
    ["TopMetal1", 249.80, 1061.34],
    ["TopMetal1", 299.80, 61.34],
    ["TopMetal1", 299.80, 261.34],
    ["TopMetal1", 299.80, 461.34],
    ["TopMetal1", 299.80, 661.34],
    ["TopMetal1", 299.80, 861.34],
    ["TopMetal1", 299.80, 1061.34],
    ["TopMetal1", 349.80, 61.34],
    ["TopMetal1", 349.80, 261.34],
    ["TopMetal1", 349.80, 461.34],
    ["TopMetal1", 349.80, 661.34],
    ["TopMetal1", 349.80, 861.34],
    ["TopMetal1", 349.80, 1061.34],
    ["TopMetal1", 399.80, 61.34],
    ["TopMetal1", 399.80, 261.34],
    ["TopMetal1", 399.80, 461.34],
    ["TopMetal1", 399.80, 661.34],
    ["TopMetal1", 399.80, 861.34],
    ["TopMetal1", 399.80, 1061.34],
    ["TopMetal1", 449.80, 61.34],
    ["TopMetal1", 449.80, 261.34],
    ["TopMetal1", 449.80, 461.34],
    ["TopMetal1", 449.80, 661.34],
    ["TopMetal1", 449.80, 861.34],
    ["TopMetal1", 449.80, 1061.34],
    ["TopMetal1", 499.80, 61.34],
    ["TopMetal1", 499.80, 261.34],
    ["TopMetal1", 499.80, 461.34],
    ["TopMetal1", 499.80, 661.34],
    ["TopMetal1", 499.80, 861.34],
    ["TopMetal1", 499.80, 1061.34],
    ["TopMetal1", 549.80, 61.34],
    ["TopMetal1", 549.80, 261.34],
    ["TopMetal1", 549.80, 461.34],
    ["TopMetal1", 549.80, 661.34],
    ["TopMetal1", 549.80, 861.34],
    ["TopMetal1", 549.80, 1061.34],
    ["TopMetal1", 599.80, 61.34],
    ["TopMetal1", 599.80, 261.34],
    ["TopMetal1", 599.80, 461.34],
    ["TopMetal1", 599.80, 661.34],
    ["TopMetal1", 599.80, 861.34],
    ["TopMetal1", 599.80, 1061.34],
    ["TopMetal1", 649.80, 61.34],
    ["TopMetal1", 649.80, 261.34],
    ["TopMetal1", 649.80, 461.34],
    ["TopMetal1", 649.80, 661.34],
    ["TopMetal1", 649.80, 861.34],
    ["TopMetal1", 649.80, 1061.34],
    ["TopMetal1", 699.80, 61.34],
    ["TopMetal1", 699.80, 261.34],
    ["TopMetal1", 699.80, 461.34],
    ["TopMetal1", 699.80, 661.34],
    ["TopMetal1", 699.80, 861.34],
    ["TopMetal1", 699.80, 1061.34],
    ["TopMetal1", 749.80, 61.34],
    ["TopMetal1", 749.80, 261.34],
    ["TopMetal1", 749.80, 461.34],
    ["TopMetal1", 749.80, 661.34],
    ["TopMetal1", 749.80, 861.34],
    ["TopMetal1", 749.80, 1061.34],
    ["TopMetal1", 799.80, 61.34],
    ["TopMetal1", 799.80, 261.34],
    ["TopMetal1", 799.80, 461.34],
    ["TopMetal1", 799.80, 661.34],
    ["TopMetal1", 799.80, 861.34],
    ["TopMetal1", 799.80, 1061.34],
    ["TopMetal1", 849.80, 61.34],
    ["TopMetal1", 849.80, 261.34],
    ["TopMetal1", 849.80, 461.34],
    ["TopMetal1", 849.80, 661.34],
    ["TopMetal1", 849.80, 861.34],
    ["TopMetal1", 849.80, 1061.34],
    ["TopMetal1", 899.80, 61.34],
    ["TopMetal1", 899.80, 261.34],
    ["TopMetal1", 899.80, 461.34],
    ["TopMetal1", 899.80, 661.34],
    ["TopMetal1", 899.80, 861.34],
    ["TopMetal1", 899.80, 1061.34],
    ["TopMetal1", 949.80, 61.34],
    ["TopMetal1", 949.80, 261.34],
    ["TopMetal1", 949.80, 461.34],
    ["TopMetal1", 949.80, 661.34],
    ["TopMetal1", 949.80, 861.34],
    ["TopMetal1", 949.80, 1061.34],
    ["TopMetal1", 999.80, 61.34],
    ["TopMetal1", 999.80, 261.34],
    ["TopMetal1", 999.80, 461.34],
    ["TopMetal1", 999.80, 661.34],
    ["TopMetal1", 999.80, 861.34],
    ["TopMetal1", 999.80, 1061.34],
    ["TopMetal1", 1049.80, 61.34],
    ["TopMetal1", 1049.80, 261.34],
    ["TopMetal1", 1049.80, 461.34],
    ["TopMetal1", 1049.80, 661.34],
    ["TopMetal1", 1049.80, 861.34],
    ["TopMetal1", 1049.80, 1061.34],
    ["TopMetal1", 1099.80, 61.34],
    ["TopMetal1", 1099.80, 261.34],
    ["TopMetal1", 1099.80, 461.34],
    ["TopMetal1", 1099.80, 661.34],
    ["TopMetal1", 1099.80, 861.34],
    ["TopMetal1", 1099.80, 1061.34],
    ["TopMetal1", 1149.80, 61.34],
    ["TopMetal1", 1149.80, 261.34],
    ["TopMetal1", 1149.80, 461.34],
    ["TopMetal1", 1149.80, 661.34],
    ["TopMetal1", 1149.80, 861.34],
    ["TopMetal1", 1149.80, 1061.34],
    ["TopMetal1", 1199.80, 61.34],
    ["TopMetal1", 1199.80, 261.34],
    ["TopMetal1", 1199.80, 461.34],
    ["TopMetal1", 1199.80, 661.34],
    ["TopMetal1", 1199.80, 861.34],
    ["TopMetal1", 1199.80, 1061.34],
    ["TopMetal1", 1249.80, 61.34],
    ["TopMetal1", 1249.80, 261.34],
    ["TopMetal1", 1249.80, 461.34],
    ["TopMetal1", 1249.80, 661.34],
    ["TopMetal1", 1249.80, 861.34],
    ["TopMetal1", 1249.80, 1061.34],
    ["TopMetal1", 1299.80, 61.34],
    ["TopMetal1", 1299.80, 261.34],
    ["TopMetal1", 1299.80, 461.34],
    ["TopMetal1", 1299.80, 661.34],
    ["TopMetal1", 1299.80, 861.34],
    ["TopMetal1", 1299.80, 1061.34],
    ["TopMetal1", 1349.80, 61.34],
    ["TopMetal1", 1349.80, 261.34],
    ["TopMetal1", 1349.80, 461.34],
    ["TopMetal1", 1349.80, 661.34],
    ["TopMetal1", 1349.80, 861.34],
    ["TopMetal1", 1349.80, 1061.34],
    ["TopMetal1", 1399.80, 61.34],
    ["TopMetal1", 1399.80, 261.34],
    ["TopMetal1", 1399.80, 461.34],
    ["TopMetal1", 1399.80, 661.34],
    ["TopMetal1", 1399.80, 861.34],
    ["TopMetal1", 1399.80, 1061.34],
    ["TopMetal1", 1449.80, 61.34],
    ["TopMetal1", 1449.80, 261.34],
    ["TopMetal1", 1449.80, 461.34],
    ["TopMetal1", 1449.80, 661.34],
    ["TopMetal1", 1449.80, 861.34],
    ["TopMetal1", 1449.80, 1061.34],
    ["TopMetal1", 1499.80, 61.34],
    ["TopMetal1", 1499.80, 261.34],
    ["TopMetal1", 1499.80, 461.34],
    ["TopMetal1", 1499.80, 661.34],
    ["TopMetal1", 1499.80, 861.34],
    ["TopMetal1", 1499.80, 1061.34],
    ["TopMetal1", 1549.80, 61.34],
    ["TopMetal1", 1549.80, 261.34],
    ["TopMetal1", 1549.80, 461.34],
    ["TopMetal1", 1549.80, 661.34],
    ["TopMetal1", 1549.80, 861.34],
    ["TopMetal1", 1549.80, 1061.34],
    ["TopMetal1", 1599.80, 61.34],
    ["TopMetal1", 1599.80, 261.34],
    ["TopMetal1", 1599.80, 461.34],
    ["TopMetal1", 1599.80, 661.34],
    ["TopMetal1", 1599.80, 861.34],
    ["TopMetal1", 1599.80, 1061.34],
    ["TopMetal1", 1649.80, 61.34],
    ["TopMetal1", 1649.80, 261.34],
    ["TopMetal1", 1649.80, 461.34],
    ["TopMetal1", 1649.80, 661.34],
    ["TopMetal1", 1649.80, 861.34],
    ["TopMetal1", 1649.80, 1061.34],
    ["TopMetal1", 1699.80, 61.34],
    ["TopMetal1", 1699.80, 261.34],
    ["TopMetal1", 1699.80, 461.34],
    ["TopMetal1", 1699.80, 661.34],
    ["TopMetal1", 1699.80, 861.34],
    ["TopMetal1", 1699.80, 1061.34],
    ["TopMetal1", 1749.80, 61.34],
    ["TopMetal1", 1749.80, 261.34],
    ["TopMetal1", 1749.80, 461.34],
    ["TopMetal1", 1749.80, 661.34],
    ["TopMetal1", 1749.80, 861.34],
    ["TopMetal1", 1749.80, 1061.34],
    ["TopMetal1", 1799.80, 61.34],
    ["TopMetal1", 1799.80, 261.34],
    ["TopMetal1", 1799.80, 461.34],
    ["TopMetal1", 1799.80, 661.34],
    ["TopMetal1", 1799.80, 861.34],
    ["TopMetal1", 1799.80, 1061.34],
    ["TopMetal1", 1849.80, 61.34],
    ["TopMetal1", 1849.80, 261.34],
    ["TopMetal1", 1849.80, 461.34],
    ["TopMetal1", 1849.80, 661.34],
    ["TopMetal1", 1849.80, 861.34],
    ["TopMetal1", 1849.80, 1061.34],
    ["TopMetal1", 1899.80, 61.34],
    ["TopMetal1", 1899.80, 261.34],
    ["TopMetal1", 1899.80, 461.34],
    ["TopMetal1", 1899.80, 661.34],
    ["TopMetal1", 1899.80, 861.34],
    ["TopMetal1", 1899.80, 1061.34],
    ["TopMetal1", 1949.80, 61.34],
    ["TopMetal1", 1949.80, 261.34],
    ["TopMetal1", 1949.80, 461.34],
    ["TopMetal1", 1949.80, 661.34],
    ["TopMetal1", 1949.80, 861.34],
    ["TopMetal1", 1949.80, 1061.34],
]
sources.VSS = [
    ["TopMetal1", 59.80, 161.34],
    ["TopMetal1", 59.80, 361.34],
    ["TopMetal1", 59.80, 561.34],
    ["TopMetal1", 59.80, 761.34],
    ["TopMetal1", 59.80, 961.34],
    ["TopMetal1", 59.80, 1161.34],
    ["TopMetal1", 109.80, 161.34],
    ["TopMetal1", 109.80, 361.34],
    ["TopMetal1", 109.80, 561.34],
    ["TopMetal1", 109.80, 761.34],
    ["TopMetal1", 109.80, 961.34],
    ["TopMetal1", 109.80, 1161.34],
    ["TopMetal1", 159.80, 161.34],
    ["TopMetal1", 159.80, 361.34],
    ["TopMetal1", 159.80, 561.34],
    ["TopMetal1", 159.80, 761.34],
    ["TopMetal1", 159.80, 961.34],
    ["TopMetal1", 159.80, 1161.34],
    ["TopMetal1", 209.80, 161.34],
    ["TopMetal1", 209.80, 361.34],
    ["TopMetal1", 209.80, 561.34],
    ["TopMetal1", 209.80, 761.34],
    ["TopMetal1", 209.80, 961.34],
    ["TopMetal1", 209.80, 1161.34],
    ["TopMetal1", 259.80, 161.34],
    ["TopMetal1", 259.80, 361.34],
    ["TopMetal1", 259.80, 561.34],
    ["TopMetal1", 259.80, 761.34],
    ["TopMetal1", 259.80, 961.34],
    ["TopMetal1", 259.80, 1161.34],
    ["TopMetal1", 309.80, 161.34],
    ["TopMetal1", 309.80, 361.34],
    ["TopMetal1", 309.80, 561.34],
    ["TopMetal1", 309.80, 761.34],
    ["TopMetal1", 309.80, 961.34],
    ["TopMetal1", 309.80, 1161.34],
    ["TopMetal1", 359.80, 161.34],
    ["TopMetal1", 359.80, 361.34],
    ["TopMetal1", 359.80, 561.34],
    ["TopMetal1", 359.80, 761.34],
    ["TopMetal1", 359.80, 961.34],
    ["TopMetal1", 359.80, 1161.34],
    ["TopMetal1", 409.80, 161.34],
    ["TopMetal1", 409.80, 361.34],
    ["TopMetal1", 409.80, 561.34],
    ["TopMetal1", 409.80, 761.34],
    ["TopMetal1", 409.80, 961.34],
    ["TopMetal1", 409.80, 1161.34],
    ["TopMetal1", 459.80, 161.34],
    ["TopMetal1", 459.80, 361.34],
    ["TopMetal1", 459.80, 561.34],
    ["TopMetal1", 459.80, 761.34],
    ["TopMetal1", 459.80, 961.34],
    ["TopMetal1", 459.80, 1161.34],
    ["TopMetal1", 509.80, 161.34],
    ["TopMetal1", 509.80, 361.34],
    ["TopMetal1", 509.80, 561.34],
    ["TopMetal1", 509.80, 761.34],
    ["TopMetal1", 509.80, 961.34],
    ["TopMetal1", 509.80, 1161.34],
    ["TopMetal1", 559.80, 161.34],
    ["TopMetal1", 559.80, 361.34],
    ["TopMetal1", 559.80, 561.34],
    ["TopMetal1", 559.80, 761.34],
    ["TopMetal1", 559.80, 961.34],
    ["TopMetal1", 559.80, 1161.34],
    ["TopMetal1", 609.80, 161.34],
    ["TopMetal1", 609.80, 361.34],
    ["TopMetal1", 609.80, 561.34],
    ["TopMetal1", 609.80, 761.34],
    ["TopMetal1", 609.80, 961.34],
    ["TopMetal1", 609.80, 1161.34],
    ["TopMetal1", 659.80, 161.34],
    ["TopMetal1", 659.80, 361.34],
    ["TopMetal1", 659.80, 561.34],
    ["TopMetal1", 659.80, 761.34],
    ["TopMetal1", 659.80, 961.34],
    ["TopMetal1", 659.80, 1161.34],
    ["TopMetal1", 709.80, 161.34],
    ["TopMetal1", 709.80, 361.34],
    ["TopMetal1", 709.80, 561.34],
    ["TopMetal1", 709.80, 761.34],
    ["TopMetal1", 709.80, 961.34],
    ["TopMetal1", 709.80, 1161.34],
    ["TopMetal1", 759.80, 161.34],
    ["TopMetal1", 759.80, 361.34],
    ["TopMetal1", 759.80, 561.34],
    ["TopMetal1", 759.80, 761.34],
    ["TopMetal1", 759.80, 961.34],
    ["TopMetal1", 759.80, 1161.34],
    ["TopMetal1", 809.80, 161.34],
    ["TopMetal1", 809.80, 361.34],
    ["TopMetal1", 809.80, 561.34],
    ["TopMetal1", 809.80, 761.34],
    ["TopMetal1", 809.80, 961.34],
    ["TopMetal1", 809.80, 1161.34],
    ["TopMetal1", 859.80, 161.34],
    ["TopMetal1", 859.80, 361.34],
    ["TopMetal1", 859.80, 561.34],
    ["TopMetal1", 859.80, 761.34],
    ["TopMetal1", 859.80, 961.34],
    ["TopMetal1", 859.80, 1161.34],
    ["TopMetal1", 909.80, 161.34],
    ["TopMetal1", 909.80, 361.34],
    ["TopMetal1", 909.80, 561.34],
    ["TopMetal1", 909.80, 761.34],
    ["TopMetal1", 909.80, 961.34],
    ["TopMetal1", 909.80, 1161.34],
    ["TopMetal1", 959.80, 161.34],
    ["TopMetal1", 959.80, 361.34],
    ["TopMetal1", 959.80, 561.34],
    ["TopMetal1", 959.80, 761.34],
    ["TopMetal1", 959.80, 961.34],
    ["TopMetal1", 959.80, 1161.34],
    ["TopMetal1", 1009.80, 161.34],
    ["TopMetal1", 1009.80, 361.34],
    ["TopMetal1", 1009.80, 561.34],
    ["TopMetal1", 1009.80, 761.34],
    ["TopMetal1", 1009.80, 961.34],
    ["TopMetal1", 1009.80, 1161.34],
    ["TopMetal1", 1059.80, 161.34],
    ["TopMetal1", 1059.80, 361.34],
    ["TopMetal1", 1059.80, 561.34],
    ["TopMetal1", 1059.80, 761.34],
    ["TopMetal1", 1059.80, 961.34],
    ["TopMetal1", 1059.80, 1161.34],
    ["TopMetal1", 1109.80, 161.34],
    ["TopMetal1", 1109.80, 361.34],
    ["TopMetal1", 1109.80, 561.34],
    ["TopMetal1", 1109.80, 761.34],
    ["TopMetal1", 1109.80, 961.34],
    ["TopMetal1", 1109.80, 1161.34],
    ["TopMetal1", 1159.80, 161.34],
    ["TopMetal1", 1159.80, 361.34],
    ["TopMetal1", 1159.80, 561.34],
    ["TopMetal1", 1159.80, 761.34],
    ["TopMetal1", 1159.80, 961.34],
    ["TopMetal1", 1159.80, 1161.34],
    ["TopMetal1", 1209.80, 161.34],
    ["TopMetal1", 1209.80, 361.34],
    ["TopMetal1", 1209.80, 561.34],
    ["TopMetal1", 1209.80, 761.34],
    ["TopMetal1", 1209.80, 961.34],
    ["TopMetal1", 1209.80, 1161.34],
    ["TopMetal1", 1259.80, 161.34],
    ["TopMetal1", 1259.80, 361.34],
    ["TopMetal1", 1259.80, 561.34],
    ["TopMetal1", 1259.80, 761.34],
    ["TopMetal1", 1259.80, 961.34],
    ["TopMetal1", 1259.80, 1161.34],
    ["TopMetal1", 1309.80, 161.34],
    ["TopMetal1", 1309.80, 361.34],
    ["TopMetal1", 1309.80, 561.34],
    ["TopMetal1", 1309.80, 761.34],
    ["TopMetal1", 1309.80, 961.34],
    ["TopMetal1", 1309.80, 1161.34],
    ["TopMetal1", 1359.80, 161.34],
    ["TopMetal1", 1359.80, 361.34],
    ["TopMetal1", 1359.80, 561.34],
    ["TopMetal1", 1359.80, 761.34],
    ["TopMetal1", 1359.80, 961.34],
    ["TopMetal1", 1359.80, 1161.34],
    ["TopMetal1", 1409.80, 161.34],
    ["TopMetal1", 1409.80, 361.34],
    ["TopMetal1", 1409.80, 561.34],
    ["TopMetal1", 1409.80, 761.34],
    ["TopMetal1", 1409.80, 961.34],
    ["TopMetal1", 1409.80, 1161.34],
    ["TopMetal1", 1459.80, 161.34],
    ["TopMetal1", 1459.80, 361.34],
    ["TopMetal1", 1459.80, 561.34],
    ["TopMetal1", 1459.80, 761.34],
    ["TopMetal1", 1459.80, 961.34],
    ["TopMetal1", 1459.80, 1161.34],
    ["TopMetal1", 1509.80, 161.34],
    ["TopMetal1", 1509.80, 361.34],
    ["TopMetal1", 1509.80, 561.34],
    ["TopMetal1", 1509.80, 761.34],
    ["TopMetal1", 1509.80, 961.34],
    ["TopMetal1", 1509.80, 1161.34],
    ["TopMetal1", 1559.80, 161.34],
    ["TopMetal1", 1559.80, 361.34],
    ["TopMetal1", 1559.80, 561.34],
    ["TopMetal1", 1559.80, 761.34],
    ["TopMetal1", 1559.80, 961.34],
    ["TopMetal1", 1559.80, 1161.34],
    ["TopMetal1", 1609.80, 161.34],
    ["TopMetal1", 1609.80, 361.34],
    ["TopMetal1", 1609.80, 561.34],
    ["TopMetal1", 1609.80, 761.34],
    ["TopMetal1", 1609.80, 961.34],
    ["TopMetal1", 1609.80, 1161.34],
    ["TopMetal1", 1659.80, 161.34],
    ["TopMetal1", 1659.80, 361.34],
    ["TopMetal1", 1659.80, 561.34],
    ["TopMetal1", 1659.80, 761.34],
    ["TopMetal1", 1659.80, 961.34],
    ["TopMetal1", 1659.80, 1161.34],
    ["TopMetal1", 1709.80, 161.34],
    ["TopMetal1", 1709.80, 361.34],
    ["TopMetal1", 1709.80, 561.34],
    ["TopMetal1", 1709.80, 761.34],
    ["TopMetal1", 1709.80, 961.34],
    ["TopMetal1", 1709.80, 1161.34],
    ["TopMetal1", 1759.80, 161.34],
    ["TopMetal1", 1759.80, 361.34],
    ["TopMetal1", 1759.80, 561.34],
    ["TopMetal1", 1759.80, 761.34],
    ["TopMetal1", 1759.80, 961.34],
    ["TopMetal1", 1759.80, 1161.34],
    ["TopMetal1", 1809.80, 161.34],
    ["TopMetal1", 1809.80, 361.34],
    ["TopMetal1", 1809.80, 561.34],
    ["TopMetal1", 1809.80, 761.34],
    ["TopMetal1", 1809.80, 961.34],
    ["TopMetal1", 1809.80, 1161.34],
    ["TopMetal1", 1859.80, 161.34],
    ["TopMetal1", 1859.80, 361.34],
    ["TopMetal1", 1859.80, 561.34],
    ["TopMetal1", 1859.80, 761.34],
    ["TopMetal1", 1859.80, 961.34],
    ["TopMetal1", 1859.80, 1161.34],
    ["TopMetal1", 1909.80, 161.34],
    ["TopMetal1", 1909.80, 361.34],
    ["TopMetal1", 1909.80, 561.34],
    ["TopMetal1", 1909.80, 761.34],
    ["TopMetal1", 1909.80, 961.34],
    ["TopMetal1", 1909.80, 1161.34],
    ["TopMetal1", 1959.80, 161.34],
    ["TopMetal1", 1959.80, 361.34],
    ["TopMetal1", 1959.80, 561.34],
    ["TopMetal1", 1959.80, 761.34],
    ["TopMetal1", 1959.80, 961.34],
    ["TopMetal1", 1959.80, 1161.34],
]

# The kit's extra rules too, although a release of over 10,000 cells leaves them out: they
# take about 23 minutes in tiles, within the time of the other checks.
[decks]
extra_rules = true

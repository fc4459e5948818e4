# Power of release 3.0's final layout in the operating states of the integration notes, by the
# sign-off's power check alone ('signoff run CONFIG --only power', make RELEASE=3.0 power-states).
# Release 3.0 is release 2.1's RTL and netlist on a smaller outline, so the states are the same
# runs of the state bench in tests/cases/power on 2.1's RTL, which prints the FIGURE times of its
# window; [vars] picks the run, the window and the corner. The one-frame phases are windows over
# the locked bench's workload run, in copies of this file that make power-states writes. Release
# 2.0's limits, as for release 2.1, since release 3.0's fix the power run.
include = ["signoff/dongying_pcp_2_0.limits.toml"]
design = "$design"

[vars]
design = "tests/cases/power/design_2_1.json"
workload = "state=continuous,taps=40,seed=1"
from = "steady_start_ns"
to = "steady_end_ns"
corner = "typ_1p20V_25C"

[files]
synth = "build/g30/synth/dongying_pcp.v"
def = "build/g30/layout/6_final.def"
gds = "build/g30/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_2_0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan chains are stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops and are stitched into eight chains after placement; the RTL ties the scan outputs low"

[power]
workload = "$workload"
from_ns = "$from"
to_ns = "$to"
corner = "$corner"

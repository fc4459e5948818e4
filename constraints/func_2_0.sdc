# release 2.0, the 115 MHz grade: the functional constraints with the core clock at 8.69 ns
set core_period 8.69
source constraints/func.sdc

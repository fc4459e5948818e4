# scan shift, release 1.2: read after constraints/shift.sdc, whose sources it takes
#
# The STATUS saturation flag of release 1.2 is a spare scan flop that the metal-only change
# wired beside STATUS bits 3:0, and it keeps the spare's name. While shifting it takes SCD, as
# they do, so its D pin, which takes the STATUS write strobe and write data from cfg_clk,
# captures nothing: the bound and the missing hold relation of the register port's other
# receivers apply to it too.
set flag_receivers [get_pins spare_g50_sdfrbpq_0/D]
set_max_delay -ignore_clock_latency 20.0 -from $cfg_sources -to $flag_receivers
set_false_path -hold -from $cfg_sources -to $flag_receivers

# taa_tile, for its timing views at one corner, in ps and fF

create_clock -name clk -period 1000 [get_ports clk]

# No driving cell. write_timing_model would add its delay to every arc,
# and the top times the real driver on the pin.
set_load 4.0 [all_outputs]

# Clock slew at the clk pin as the top's tree delivers it, so that the
# models' clock latency matches the top's
set_input_transition 20 [get_ports clk]

# taa_array, functional mode: clk at 1.0 GHz, hclk at 500 MHz
set mode func
set clk_period 1000
set hclk_period 2000
source flow/taa_array/constraints.sdc

# Scan outputs outside shift
#
# In functional use each scan output carries the state of the last scan
# flop of its chain, and nothing samples it: the interface defines scan_out
# only while scan_en is 1. Its setup is false in this mode and its hold
# stays timed; shift mode times it at the shift rate. Without this, the
# chains of tile chain 3 end 430 um from their ports on the south edge and
# read up to -83 ps against a budget of half a compute period, for a value
# that no one reads. tests/timing/scan_outputs.tcl (make scan-outputs)
# proves on the final layouts that each scan output is a scan flop's QN
# through buffers alone, with one source on every net on the way.
set_false_path -setup -to [get_ports {scan_out[*]}]

# taa_array with the tile's timing models, one mode and corner a session
source tests/timing/common.tcl

set out $::env(OUT)
file mkdir $out
file delete -force $out/summary.tsv $out/references.tsv

read_libraries $::env(CORNER) $::env(LIBERTY) [concat $::env(MACRO_LIBS) $::env(TILE_LIB)]
read_verilog $::env(TOP_NETLIST)
link_design taa_array
read_spef $::env(TOP_SPEF)
if {[llength [tile_instances]] != 16} {
  error "found [llength [tile_instances]] tiles, expected 16"
}

set ::clock_tree_built 1
own_port_registers
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_port_references $out/references.tsv

set summary [open $out/summary.tsv.new w]
slack_summary $summary
write_boundary $out/boundary.tsv
close $summary
file rename -force $out/summary.tsv.new $out/summary.tsv

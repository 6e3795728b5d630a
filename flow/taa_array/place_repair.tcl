# taa_array setup repair on the placed top, ahead of detailed placement
#
# Synthesis and the floorplan stage repair setup without wires. Placement
# then stretches a few of the top's own paths across the strips: on the
# build of runs/top-route-5.rst the worst, feeder 0's sign state into its
# bitmap read pointer, was -54.7 ps at SS with ideal clocks, and the weight
# port's skid read pointer into the eight write buffers -36.0 ps. Here the
# resizer sees the placed wires, sizes, buffers and clones against the
# same constraints, and detailed placement then legalises the new cells.
# The tree stage repairs again on the built tree.
log_cmd estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -setup -setup_margin $::env(TOP_PLACE_SETUP_MARGIN) -skip_last_gasp

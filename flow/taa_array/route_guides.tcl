# taa_array after global route: repair, and the tile clk pins back with
# their guides

# Repair on global-route parasitics
#
# This runs while the tile clk pins are still off their nets, so it times
# the top's own paths and leaves those to and from the tiles unclocked.
# Without it, the chunk buffer's select gates drove the wires to the far
# feeders at up to 550 ps of slew, and the top was at -172 ps.
#
# Each change is routed incrementally, with overflow allowed. Without that,
# the router stopped (GRT-0232) on two cells beside the edge of a tile, where
# no horizontal layer is free, and the detailed router clears such a few
# cells. Routing every net again instead detoured other nets and undid the
# repair (-117 ps).
#
# Global route sees some nets shorter than the detailed router leaves them:
# on the build of runs/top-route-4.rst, 61 pins that this repair had left
# within the 320 ps slew limit reached up to 449 ps at SS. These repairs
# therefore keep a slew margin of their own (TOP_ROUTE_SLEW_MARGIN, in
# percent of the limit).
set ::env(SLEW_MARGIN) $::env(TOP_ROUTE_SLEW_MARGIN)
estimate_parasitics -global_routing
grt::set_allow_congestion 1
repair_design_helper
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
grt::set_allow_congestion 1
repair_timing_helper
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement
foreach name {congestion_post_repair_design congestion_post_repair_timing} {
  set file $::env(REPORTS_DIR)/$name.rpt
  if {[file exists $file]} {
    set report [open $file]
    puts "route: [regexp -all {violation type} [read $report]] overflowed grid cells in $name.rpt"
    close $report
  } else {
    puts "route: no $name.rpt written"
  }
}

# Repair with the tile clocks
#
# The tile clk pins rejoin their nets inside an incremental global route,
# which routes the eight nets for the estimate, across the tiles and with
# overflow; they get guides of their own below. The paths to and from the
# tiles are then repaired for the first time: the tile results reach the
# collector's flops too early at the fast corner, and some output ports
# have no buffer. A repair after detailed routing would need a second
# detailed route of the whole top, whose wires came back with thousands of
# spacing faults that the router did not report.
global_route -start_incremental -allow_congestion
foreach {iterm net} $::tile_clock_pins {
  $iterm connect $net
}

# The clock nets are the tree's, not the repair's. Left open, setup repair
# put a buffer on the net of tiles 2_3 and 3_3 and clocked tile 2_3 60 ps
# late.
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}
source $::env(PROJECT_ROOT)/flow/taa_array/port_buffers.tcl
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_tiles_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup_margin $::env(TOP_ROUTE_SETUP_MARGIN)

# Hold on the functional paths
#
# In runs/top-route-4.rst, 25 paths that this repair had left 5 ps over
# hold missed by up to 6 ps at FF once routed. The functional paths get a
# wider hold margin here (TOP_ROUTE_HOLD_MARGIN, in ps). The scan paths
# between neighbouring flops keep the flow's own margin, because a wider
# one would put a buffer on nearly every one of the 10,600 scan inputs
# within 20 ps.
set scan_flops [get_lib_cells */SDFH*]
set_disable_timing -from CLK -to SI $scan_flops
repair_timing -hold -hold_margin $::env(TOP_ROUTE_HOLD_MARGIN) -verbose
unset_disable_timing -from CLK -to SI $scan_flops
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_tiles_timing.rpt
check_placement
foreach net $clock_nets {
  $net setDoNotTouch 0
}

# Tile clock guides
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Each tile clock net runs from its column buffer in a channel along M6 to
# the column, and then on M7 over the tiles above and below to their clk
# pins, where the detailed router drops a via onto the M6 pin (see
# VIA_IN_PIN_MIN_LAYER). The guides cover the buffer on every layer up to
# M7 and the M6 run in the channel, 1 um either side, then the M7 runs and
# the pins on M6.
#
# The M7 run is only as wide as the pin, and the M6 guide at the pin is the
# pin itself. With 1 um either side there, the router jogged on M6 next to
# the pin, where the tile's M6 is obstructed, and left shorts with the tile
# and a V6 spacing error. The tile's own M6 wires pass within 0.1 um of the
# pin, so the opening around it cannot grow instead.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set step [$block getDbUnitsPerMicron]

proc guide {net layer x0 y0 x1 y1} {
  set box [odb::new_Rect [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
  odb::dbGuide_create $net $layer $layer $box 0
}

set nets {}
foreach {iterm net} $::tile_clock_pins {
  dict lappend nets $net $iterm
}

set layers [lmap name {M1 M2 M3 M4 M5 M6 M7} {$tech findLayer $name}]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
dict for {net pins} $nets {
  $net clearGuides
  set box [[[$net getFirstOutput] getInst] getBBox]
  set bx [expr {([$box xMin] + [$box xMax]) / 2}]
  set by [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach layer $layers {
    guide $net $layer [expr {$bx - $step}] [expr {$by - $step}] [expr {$bx + $step}] [expr {$by + $step}]
  }
  foreach iterm $pins {
    set pin [$iterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    guide $net $m6 [expr {$bx - $step}] [expr {$by - $step}] [expr {$px + $step}] [expr {$by + $step}]
    guide $net $m7 [$pin xMin] [expr {$by - $step}] [$pin xMax] $py
    guide $net $m6 [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]
  }
}
puts "route: [dict size $nets] tile clock nets on their [llength [concat {*}[dict values $nets]]] pins, with guides"

# Timing on global-route parasitics, with the tile clock nets as the
# global router took them
estimate_parasitics -global_routing
foreach corner {slow fast} side {max min} {
  puts [format "route: %s %s worst slack %.1f ps, total negative slack %.1f ps" $corner \
    [expr {$side eq "max" ? "setup" : "hold"}] \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]}]]
}
report_checks -path_delay max -group_path_count 5 -format end -scenes slow
report_checks -path_delay min -group_path_count 5 -format end -scenes fast

# taa_array repairs on the routed top, in the detailed router's session
#
# NOT PART OF THE FLOW. This stage was tried as POST_DETAIL_ROUTE_TCL of the
# route stage on the build of runs/top-route-6.rst and failed there; the
# flow runs without it, and the record gives the figures.
#
# Global route repairs on estimated wires. Once routed, a few dozen to a
# few hundred endpoints miss. After the first detailed route this script
# extracts the routed top, repairs on the extracted wires, and routes again
# only the nets whose pins changed or moved, that carry a marker, and clock
# nets with slow edges.
#
# What failed:
# - A router started afresh on the saved routed database read every net's
#   guides and routed all of them again over their wires: it stood at
#   704,000 violations a tenth of the way into its first pass, with or
#   without the kept nets' guides.
# - Inside the route stage's own session the repairs worked (666 hold
#   buffers, 8 slew buffers, 13 cells resized for setup), but the second
#   detailed route assigned tracks to every net again, ended its first pass
#   at 190,119 violations, and stopped on broken connections
#   (DRT-0206) in the 312 clock nets that the extraction below renames.
#   Renaming them back once the parasitics are read is the next thing to
#   try; routing the changed nets with every other net held as a special
#   net is the other.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
orfs_write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb

# The tree scripts name each buffer's output net after the buffer, and a
# parasitics file read back takes such a net's inner nodes for pins of the
# instance: the clock nets then lost their wires, and the clock reached the
# registers 180 ps early at SS. The nets take the suffix that names.tcl
# gives them at the finish.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
      error "eco: cannot rename net $name"
    }
  }
}

# Extracted parasitics
#
# The extractor reads each cut layer's resistance from the technology,
# where it is zero; these are the platform's values (its setRC.tcl), in
# ohms.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc eco_summary {when} {
  foreach corner {slow fast} side {max min} {
    puts [format "eco: %s, %s %s worst slack %.1f ps, total negative slack %.1f ps" $when $corner \
      [expr {$side eq "max" ? "setup" : "hold"}] \
      [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]}]]
  }
  foreach margin {0 2 4 6 8 10} {
    set count [llength [find_timing_paths -path_delay min -scenes fast -group_path_count 20000 \
                          -endpoint_path_count 1 -slack_max $margin]]
    puts "eco: $when, $count endpoints under $margin ps of hold at the fast corner"
  }
  report_check_types -max_slew -violators
  report_checks -path_delay max -group_path_count 10 -format end -scenes slow
  report_checks -path_delay min -group_path_count 10 -format end -scenes fast
}

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
eco_extract 5_2_eco_before
eco_summary before

# Clock nets with a slow edge at their registers
#
# On the build of runs/top-route-5.rst one leaf net of the activation
# distributor was routed around the west strip, about 200 um for a span of
# 47 um, and its seven flops saw 167 ps of clock slew at SS (163 ps at TT
# in sign-off, against 60 ps). Such nets are routed again below.
set clock_reroute {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "CLK"} {
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin eq ""} {
        error "eco: no timing pin for [$iterm getName]"
      }
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$worst > $::env(TOP_ECO_CLOCK_SLEW)} {
    puts [format "eco: clock net %s, %.1f ps of slew at its registers" [$net getName] $worst]
    lappend clock_reroute $net
  }
}

# Cells as routed, to tell the ones that the repairs add, resize or move
set before [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set before [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] [$box xMin] [$box yMin]]
}

# The global router's layers as in route_open.tcl: M8 joins the range with
# no capacity, so that M7 stays open over the tiles.
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M8 1.0
global_route -start_incremental -allow_congestion

# Slew, then setup at SS, then hold at FF, each with a small margin for the
# second route. The clock nets are the tree's. The flow's SDC still times
# the scan outputs in functional mode, where sign-off does not (func.sdc),
# so setup repair leaves the three that it cannot mend.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}
repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -verbose
foreach net $clock_nets {
  $net setDoNotTouch 0
}

# Only new and resized cells move, so that the rest keeps its wires.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 0]
    set box [$inst getBBox]
    if {[list [$box xMin] [$box yMin]] ne [lrange [dict get $before $name] 2 3] && [lsearch -exact $changed $inst] < 0} {
      lappend changed $inst
    }
  }
}
check_placement

# Nets to route again: those of every new, resized or moved cell, those
# that the detailed router left a marker on, and the slow clock nets.
set reroute [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach net $clock_reroute {
  dict set reroute [$net getName] $net
}
set markers 0
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach {- name} [regexp -all -inline {net:(\S+)} [read $report]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name of the route's markers"
  }
  dict set reroute [$net getName] $net
  incr markers
}
close $report
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] new, resized or moved cells; [dict size $reroute] nets to route again, $markers of them from route markers and [llength $clock_reroute] clock nets"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Detailed routing of the unrouted nets, with the route stage's settings
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route {*}$::all_args

eco_extract 5_2_eco_after
eco_summary after

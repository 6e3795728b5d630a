# taa_tile repairs on the routed tile, ahead of the final report
#
# The tree and global route stages repair on estimated wires. Once routed,
# a few hundred endpoints at the fast corner fall under the hold margin
# again, a few of them below zero, and a few nets exceed the slew limit at
# the slow corner. We extract the routed tile, repair those, and route
# again only the nets that the repairs touched.
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_ROOT)/flow/common/eco_route.tcl
set block [ord::get_db_block]

# Router state of the routed tile
remove_fillers
set route_args [list -verbose 1]
eco_route_start $route_args $::env(REPORTS_DIR)/6_eco_start_drc.rpt

# Extracted parasitics at both corners
#
# The extractor reads each cut layer's resistance from the technology,
# where it is zero. These are the platform's values (its setRC.tcl), in
# ohms.
set tech [[ord::get_db] getTech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/6_1_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Cells as routed, to tell the ones that the repairs add or resize
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
global_route -start_incremental

# Port buffers
#
# The scan stitching after placement ties the last flop of some chains
# straight to its east_scan_out pin, beside the flop's own loads. Every
# port gets a buffer of its own.
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $cells] == 1 && [string match BUF* [lindex $cells 0]]} {
    continue
  }
  set box [$bterm getBBox]
  set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  if {[$bterm getIoType] eq "OUTPUT"} {
    insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell BUFx2_ASAP7_75t_L \
      -location $location -buffer_name port_buffer -net_name port_net
  } else {
    insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] -buffer_cell BUFx2_ASAP7_75t_L \
      -location $location -buffer_name port_buffer -net_name port_net
  }
  puts "eco: buffer on [$bterm getName]"
}

# Slew and hold
repair_design -slew_margin 10 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Only new and resized cells move, so that the rest keeps its wires. New
# and resized cells keep one site clear on each side, so that they leave
# their neighbours' pins an access point.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $inst
    dpl::set_padding_inst $inst 1 1
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 0]
  }
}
check_placement

# Nets of every new or resized cell, routed again
set reroute [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] new or resized cells, [dict size $reroute] nets to route again"
global_route -end_incremental
eco_route $route_args $::env(REPORTS_DIR)/6_eco_drc.rpt "tile"

filler_placement $::env(ECO_FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

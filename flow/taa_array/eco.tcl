# taa_array repairs on the extracted routed top, ahead of the finish
#
# Global route repairs on estimated wires, and once routed a few hundred
# endpoints miss again: the routed clock reaches the skid buffers' flops
# later than estimated, and some nets are routed longer. We extract the
# routed top, repair slew, setup and hold on those parasitics, and route
# again only the nets that the repairs touched. The second route makes some
# of the repaired nets longer again, so the round runs up to TOP_ECO_ROUNDS
# times, each on a new extraction.
#
# The detailed router's first call (eco_route_start) must come before the
# repairs. Renaming a net between its calls made it take the renamed nets
# for new ones (DRT-0206), which is why every rename happens first.
source $::env(PROJECT_ROOT)/flow/common/eco_route.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
source $::env(PROJECT_ROOT)/flow/taa_array/names.tcl
source $::env(PROJECT_ROOT)/flow/taa_array/clock_buffers.tcl

# Router state of the routed top
set fillers [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] FILLER*]]
remove_fillers
puts "eco: $fillers fillers removed"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) \
  -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER) -verbose 1]
eco_route_start $route_args $::env(REPORTS_DIR)/6_eco_start_drc.rpt

# Via resistances
#
# The extractor reads each cut layer's resistance from the technology,
# where it is zero. These are the platform's values (its setRC.tcl), in
# ohms.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
set_dont_use $::env(DONT_USE_CELLS)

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

# Slew misses that the slew repair leaves
#
# repair_design models a net by its global route, so a net that the
# detailed router took round a crowded strip keeps its slew miss: on the
# release build, a scan flop's QN in feeder 1 drove a pin 47 um away at
# 444 ps, and the repair left it in every round. Each such net gets a buffer
# of its own. Where the driver's own pin misses, the buffer stands at the
# driver and takes every load; else it stands halfway to the loads that
# miss and takes those. The next round's extraction judges the result.
proc cell_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc slew_buffers {round} {
  set file $::env(OBJECTS_DIR)/6_eco_slew_$round.rpt
  report_check_types -max_slew -violators > $file
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set missing {}
  foreach line $lines {
    if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line - name]} {
      error "eco: unparsed line in $file: $line"
    }
    if {[string first / $name] < 0} {
      puts "eco: slew miss on port $name left to the repair"
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin eq ""} {
      error "eco: no timing pin for $name in $file"
    }
    lappend missing $pin
  }
  set nets [dict create]
  foreach pin $missing {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict lappend nets [$net getName] [[sta::sta_to_db_pin $pin] getName]
  }
  set count 0
  dict for {name pins} $nets {
    set net [[ord::get_db_block] findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
      puts "eco: slew miss on net $name left to the repair (no cell driver, held or not a signal net)"
      continue
    }
    set far {}
    set driver_misses 0
    foreach pin $pins {
      if {$pin eq [$driver getName]} {
        set driver_misses 1
      } else {
        lappend far [[ord::get_db_block] findITerm $pin]
      }
    }
    lassign [cell_centre $driver] x y
    set sta_net [get_nets -of_objects [get_pins [$driver getName]]]
    if {$driver_misses || [llength $far] == 0} {
      set loads [get_pins -of_objects $sta_net -filter "direction == input"]
      set where driver
    } else {
      set loads [lmap iterm $far {get_pins [$iterm getName]}]
      set sum_x 0
      set sum_y 0
      foreach iterm $far {
        lassign [cell_centre $iterm] load_x load_y
        set sum_x [expr {$sum_x + $load_x}]
        set sum_y [expr {$sum_y + $load_y}]
      }
      set x [expr {($x + $sum_x / [llength $far]) / 2}]
      set y [expr {($y + $sum_y / [llength $far]) / 2}]
      set where halfway
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set net_args [expr {[llength $loads] > 1 ? [list -net $sta_net] : {}}]
    insert_buffer {*}$net_args -load_pins $loads \
      -buffer_cell $::env(TOP_ECO_SLEW_BUFFER) -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name slew_buffer_$round -net_name slew_net_$round
    puts [format "eco: net %s, slew miss at %d pins, buffer at the %s (%.1f, %.1f) for %d loads" $name \
      [llength $pins] $where [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $loads]]
    incr count
  }
  puts "eco: round $round, [llength $missing] pins over the slew limit, $count nets buffered"
  return $count
}

# Nets that cut across a tile's corner
#
# On the release build one net ran from a driver south of tile 2_3 to a
# buffer east of it. Its global route crossed the tile's corner, so the
# detailed router ran it on M7 over the tile and then on M6 through the
# tile's obstruction, 6 um inside the east edge, and every route again gave
# the same short. A net with a short against a tile in the router's last
# report gets a buffer 2 um outside the tile's corner that lies nearest to
# its far loads, and the buffer takes the loads that lie nearer to that
# corner than to the driver. Each of its two parts then runs along one side
# of the tile.
proc corner_buffers {report round} {
  set block [ord::get_db_block]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set shorts [dict create]
  foreach {- sources} [regexp -all -inline {violation type: Short\s*\n\s*srcs:([^\n]*)} $text] {
    set tile ""
    set nets {}
    foreach source $sources {
      if {[regexp {^inst:(u_tile_\d_\d)$} $source - name]} {
        set tile $name
      } elseif {[regexp {^net:(.+)$} $source - name]} {
        lappend nets $name
      }
    }
    if {$tile ne ""} {
      foreach name $nets {
        dict set shorts $name $tile
      }
    }
  }
  set count 0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set outside [expr {2 * $dbu}]
  dict for {name tile} $shorts {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: no net $name of the router's shorts"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
      puts "eco: short of net $name against $tile left to the router (no cell driver, held or not a signal net)"
      continue
    }
    set box [[$block findInst $tile] getBBox]
    lassign [cell_centre $driver] driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    set best ""
    foreach corner_x [list [expr {[$box xMin] - $outside}] [expr {[$box xMax] + $outside}]] {
      foreach corner_y [list [expr {[$box yMin] - $outside}] [expr {[$box yMax] + $outside}]] {
        set far {}
        set cost 0
        foreach iterm $loads {
          lassign [cell_centre $iterm] x y
          set to_corner [expr {abs($x - $corner_x) + abs($y - $corner_y)}]
          if {$to_corner < abs($x - $driver_x) + abs($y - $driver_y)} {
            lappend far $iterm
            set cost [expr {$cost + $to_corner}]
          }
        }
        if {[llength $far] == 0} {
          continue
        }
        set cost [expr {$cost + abs($driver_x - $corner_x) + abs($driver_y - $corner_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $corner_x $corner_y $far]
        }
      }
    }
    if {$best eq ""} {
      puts "eco: short of net $name against $tile left to the router (no load nearer a corner than the driver)"
      continue
    }
    lassign $best - x y far
    set pins [lmap iterm $far {get_pins [$iterm getName]}]
    set net_args [expr {[llength $pins] > 1 ? [list -net [get_nets -of_objects [get_pins [$driver getName]]]] : {}}]
    insert_buffer {*}$net_args -load_pins $pins -buffer_cell $::env(TOP_ECO_SLEW_BUFFER) \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name corner_buffer_$round -net_name corner_net_$round
    puts [format "eco: net %s, short against %s, buffer at its corner (%.1f, %.1f) for %d of %d loads" $name $tile \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $far] [llength $loads]]
    incr count
  }
  puts "eco: round $round, [dict size $shorts] nets with a short against a tile, $count buffered at a corner"
  return $count
}

# The router's schedule, naming the nets that it left without a wire when
# it stops on them
proc checked_route {route_args report label} {
  if {[catch {eco_route $route_args $report $label} message]} {
    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        lappend unrouted [$net getName]
      }
    }
    error "$message ([llength $unrouted] nets without a wire, among them [lrange $unrouted 0 19])"
  }
}

# Wires after an extraction
#
# The extractor drops every wire's patches. On the release build the rounds
# ended after the third round's extraction, and sign-off found no patch left
# and 19,551 M2 minimum-area markers. The router writes every net's wires
# again when it ends, patches too, so a round that ends after its extraction
# runs the router once more with nothing new to route.
proc write_wires {route_args round} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  checked_route $route_args $::env(REPORTS_DIR)/6_eco_drc_$round.rpt "round $round, wires only"
}

# Block clock skew
#
# The requirements allow 100 ps of skew over every flop of the block, the
# tiles' registers included. On the release build the flat figure was
# 117.5 ps at SS: the tiles' registers lay from 409.0 to 463.7 ps, and the
# top's own flops from 398.8 ps (the collector's taps 9 and 14) to 516.2 ps
# (feeder 2's sign words under tap 4 gates 0). The tree stage balances the
# taps' means on estimated wires, and routed, the west feeders' taps came
# out later than the east ones. Here each tap's flops are read on the
# extracted routes. The tiles' registers are their clk pins' arrival plus
# the tile's own earliest and latest register (TOP_TILE_REGISTER_EARLIEST
# and _LATEST, at SS, from the tile's clock figures). The taps are moved,
# one buffer or gate size a step and measured again after each step, until
# the block spreads over no more than TOP_CLOCK_SKEW_LIMIT less
# TOP_ECO_SKEW_MARGIN, or no tap can move. On the release build's route, a
# first trial only took the late taps' delay buffers out, and tap 3 gates 2,
# which has none, then stayed the block's latest at 509.6 ps against the
# collector's earliest flop at 405.2 ps, on this session's figures.
#
# Times are the timer's late arrivals at the slow corner divided by the
# constraints' late derate. Flat timing reports the midpoint of the early
# and late arrival instead; on the release build this session's figures
# were 1.6 to 3.4% above it (latest flop 526.7 against 516.2 ps, earliest
# 405.2 against 398.8 ps).
proc sta_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {$pin eq ""} {
    error "eco: no timing pin for $name"
  }
  return $pin
}

proc late_derate {} {
  set channel [open $::env(PROJECT_ROOT)/flow/taa_array/constraints.sdc]
  set text [read $channel]
  close $channel
  if {![regexp {\nset_timing_derate -late ([0-9.]+)\n} $text - derate]} {
    error "eco: no global late derate in constraints.sdc"
  }
  return $derate
}

proc tap_chain {tap} {
  set chain {}
  set net [[$tap findITerm A] getNet]
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match [$tap getName]_delay_* [$driver getName]]} {
      return $chain
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
}

proc clock_range {iterms derate} {
  global clock_pin_map
  set times {}
  foreach iterm $iterms {
    lappend times [expr {[get_property [dict get $clock_pin_map $iterm] arrival_max_rise] / $derate}]
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Clock gates below a gate tap, through the delay buffers in front of them
proc tap_gates {tap} {
  set found {}
  set pending [list [[$tap findITerm Y] getNet]]
  while {[llength $pending]} {
    set next {}
    foreach net $pending {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          lappend found $inst
        } elseif {[string match BUF* $master] && [string match *_delay_* [$inst getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set pending $next
  }
  return $found
}

proc take_out_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  return $input
}

# Each step first brings the late taps down: a tap above the ceiling (the
# tiles' earliest register plus the limit) gives up the delay buffer next to
# it, and a tap without one gets the next larger clock gate for each gate of
# it whose flops lie above the ceiling. Then the early taps go up: a tap
# below the floor (the latest flop of the block less the limit, but not
# above the tiles' earliest register) gets a delay buffer, when that keeps
# it below the latest flop of the block. A tap that would overshoot either
# way is left as it is.
proc balance_taps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set derate [late_derate]
  set limit [expr {$::env(TOP_CLOCK_SKEW_LIMIT) - $::env(TOP_ECO_SKEW_MARGIN)}]
  set stage 20.0
  set taps {}
  foreach inst [$block getInsts] {
    if {[regexp {^clk_tap_\d+_(gates|flops)(_\d+)?$} [$inst getName]]} {
      dict set taps $inst [clock_sinks [[$inst findITerm Y] getNet]]
    }
  }
  if {![dict size $taps]} {
    error "eco: no clock taps found"
  }
  clock_mean [lindex [dict values $taps] 0 0]
  set tile_pins [get_pins u_tile_*/clk]
  if {[llength $tile_pins] != 16} {
    error "eco: found [llength $tile_pins] tile clock pins, expected 16"
  }
  set added 0
  set resized 0
  set removed {}
  for {set step 0} {1} {incr step} {
    set pins [lmap pin $tile_pins {expr {[get_property $pin arrival_max_rise] / $derate}}]
    set tile_lo [expr {[tcl::mathfunc::min {*}$pins] + $::env(TOP_TILE_REGISTER_EARLIEST)}]
    set tile_hi [expr {[tcl::mathfunc::max {*}$pins] + $::env(TOP_TILE_REGISTER_LATEST)}]
    set ranges {}
    dict for {tap iterms} $taps {
      dict set ranges $tap [clock_range $iterms $derate]
    }
    set top_lo [tcl::mathfunc::min {*}[lmap range [dict values $ranges] {lindex $range 0}]]
    set top_hi [tcl::mathfunc::max {*}[lmap range [dict values $ranges] {lindex $range 1}]]
    set low [expr {min($tile_lo, $top_lo)}]
    set high [expr {max($tile_hi, $top_hi)}]
    puts [format "eco: clock, step %d, tiles' registers %.1f to %.1f ps, top's flops %.1f to %.1f ps, block skew %.1f ps" \
      $step $tile_lo $tile_hi $top_lo $top_hi [expr {$high - $low}]]
    if {$high - $low <= $limit} {
      break
    }
    if {$step == 8} {
      puts "eco: clock, block skew left above [format %.1f $limit] ps after eight steps"
      break
    }
    set changed 0

    # Late taps
    set ceiling [expr {$tile_lo + $limit}]
    dict for {tap range} $ranges {
      lassign $range lo hi
      if {$hi <= $ceiling} {
        continue
      }
      set chain [tap_chain $tap]
      if {[llength $chain] && $lo - $stage >= $tile_lo} {
        set name [[lindex $chain 0] getName]
        lappend removed [[take_out_buffer [lindex $chain 0]] getName]
        puts [format "eco: clock, tap %s from %.1f to %.1f ps, delay buffer %s taken out" [$tap getName] $lo $hi $name]
        incr changed
        continue
      }
      foreach gate [tap_gates $tap] {
        lassign [clock_range [clock_sinks [[$gate findITerm GCLK] getNet]] $derate] gate_lo gate_hi
        set master [[$gate getMaster] getName]
        if {$gate_hi <= $ceiling || ![regexp {^ICGx([1-4])_(ASAP7_75t_\w+)$} $master - size suffix]} {
          continue
        }
        $gate swapMaster [[ord::get_db] findMaster ICGx[expr {$size + 1}]_$suffix]
        puts [format "eco: clock, gate %s from %.1f to %.1f ps, %s now %s" [$gate getName] $gate_lo $gate_hi \
          $master [[$gate getMaster] getName]]
        incr resized
        incr changed
      }
    }

    # Early taps
    set floor [expr {min($tile_lo, $high - $limit)}]
    dict for {tap range} $ranges {
      lassign $range lo hi
      if {$lo >= $floor || $hi + $stage > $high} {
        continue
      }
      set box [[$tap findITerm A] getBBox]
      set name [$tap getName]_delay_eco_[incr added]
      clock_split $name $::env(TOP_CLOCK_DELAY_BUFFER) [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [list [$tap findITerm A]]
      puts [format "eco: clock, tap %s from %.1f to %.1f ps, delay buffer %s" [$tap getName] $lo $hi $name]
      incr changed
    }
    if {!$changed} {
      puts "eco: clock, no tap left to change"
      break
    }
  }
  puts "eco: clock, $added delay buffers added, [llength $removed] taken out, $resized clock gates resized"
  return $removed
}

# Tile outputs
#
# The tile's timing views are written for 4 fF on each output, and the
# tile drives its outputs with small buffers, some of them far from the
# pin. Where the top hangs a long wire on such a pin, the view times it
# from the pin with the tile's own wire lumped into its table: on the
# release build, tile 3_3's east_rst (20.7 fF of top wire) and tile 2_3's
# east_scan_out[1] (24.7 fF) read 18.8 and 21.2 ps more setup slack at FF
# through the views than in flat timing. Each tile output that the top
# loads with more than TOP_ECO_TILE_OUTPUT_LOAD fF at the slow corner gets a
# buffer 2 um outside the tile's edge at the pin, which takes every load.
proc tile_output_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set scene [sta::find_scene slow]
  set count 0
  set ports 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "taa_tile"} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set loads {}
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && [[[$other getInst] getMaster] getName] ne "taa_tile"} {
          lappend loads $other
        }
      }
      if {![llength $loads]} {
        continue
      }
      set pin [sta_pin [$iterm getName]]
      set sta_net [get_nets -of_objects $pin]
      set load [expr {1e15 * [$sta_net capacitance $scene max]}]
      if {$load <= $::env(TOP_ECO_TILE_OUTPUT_LOAD)} {
        continue
      }
      if {[llength [$net getBTerms]] || [llength $loads] != [llength [get_pins -of_objects $sta_net -filter "direction == input"]]} {
        puts [format "eco: tile output %s, %.1f fF, also drives a port or a tile, left as it is" [$iterm getName] $load]
        incr ports
        continue
      }
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set out [expr {2 * $dbu}]
      set sides [list [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $out}] $y] \
                      [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $out}] $y] \
                      [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $out}]] \
                      [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $out}]]]
      set where [lindex [lsort -real -stride 2 -index 0 $sides] 1]
      set load_pins [lmap other $loads {sta_pin [$other getName]}]
      set net_args [expr {[llength $load_pins] > 1 ? [list -net $sta_net] : {}}]
      insert_buffer {*}$net_args -load_pins $load_pins -buffer_cell $::env(TOP_ECO_SLEW_BUFFER) \
        -location [list [expr {double([lindex $where 0]) / $dbu}] [expr {double([lindex $where 1]) / $dbu}]] \
        -buffer_name tile_output_buffer -net_name tile_output_net
      incr count
    }
  }
  puts "eco: $count tile outputs over $::env(TOP_ECO_TILE_OUTPUT_LOAD) fF buffered at their pins, $ports left as they are"
}

# Paths that sign-off does not time
#
# The flow's SDC leaves scan_en and test_mode free, so that shift paths get
# their hold repair, but sign-off holds both constant in every mode. Their
# own paths need no hold buffers here. Sign-off leaves the scan outputs
# untimed for setup outside shift, where the interface does not define them
# (make scan-outputs proves each to be a scan flop's output through
# buffers). Timed here, the worst of them took every iteration of the setup
# repair and left the write buffers' paths as they were.
set_false_path -hold -from [get_ports {scan_en test_mode}]
set_false_path -setup -to [get_ports scan_out*]

# Rounds of extraction, repair and routing
set drc_report $::env(REPORTS_DIR)/6_eco_start_drc.rpt
for {set round 1} {$round <= $::env(TOP_ECO_ROUNDS)} {incr round} {
  # Extracted parasitics
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/6_eco_$round.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/6_eco_$round.spef
  }
  set_propagated_clock [all_clocks]

  eco_summary "round $round, before"

  # A later round runs only while something is left to mend: the first
  # round's repair changed 1,302 cells on the build of runs/top-route-8.rst,
  # the second 68, and the second round's own route then left one setup path
  # at -6.3 ps.
  if {$round > 1} {
    set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
    set slews [sta::max_slew_violation_count]
    if {$setup >= 0 && $hold >= 0 && $slews == 0} {
      puts [format "eco: round %d not needed, setup %.1f ps, hold %.1f ps, no slew miss" $round $setup $hold]
      write_wires $route_args $round
      break
    }
  }

  # Cells as routed, to tell the ones that the repairs add, resize or move
  set before [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set before [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] [$box xMin] [$box yMin]]
  }

  # Clock nets with a slow edge at their registers
  #
  # One leaf net of the activation distributor is routed around the west
  # strip, about 200 um for a span of 47 um, and three of its flops saw 74 ps
  # of clock slew at TT against 60 ps. Such a net gets the next larger clock
  # buffer and is routed again. A net whose driver is already the largest
  # is left as it is.
  set larger_buffer {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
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
      set driver [[$net getFirstOutput] getInst]
      set master [[$driver getMaster] getName]
      if {[dict exists $larger_buffer $master]} {
        $driver swapMaster [[ord::get_db] findMaster [dict get $larger_buffer $master]]
        lappend clock_reroute $net
      }
      puts [format "eco: clock net %s, %.1f ps of slew at its registers, driver %s now %s" \
        [$net getName] $worst $master [[$driver getMaster] getName]]
    }
  }

  # The global router's layers as in route_open.tcl. M8 joins the range with
  # no capacity, so that M7 stays open over the tiles.
  set_routing_layers -signal M2-M8 -clock M4-M8
  set_global_routing_layer_adjustment M8 1.0
  global_route -start_incremental -allow_congestion

  # The block's clock skew and the tile outputs' loads, on each round's
  # extraction. A later round mends what the round before it got wrong on
  # unextracted wires; on a block that meets both, they change nothing.
  # Both come after the global router's start, which sees only the changes
  # made after it: with them before it, a first trial left new nets without
  # a route.
  foreach name [balance_taps] {
    lappend clock_reroute [$block findNet $name]
  }
  tile_output_buffers

  # Hold margin of the collector hops
  #
  # The hop from the last tile of each chain into the result collector held
  # by only 4.6 ps at FF in flat timing. The collector's flops on those hops
  # get extra hold uncertainty for the repair alone, which takes the margin
  # from the top's side.
  set hop_clocks {}
  foreach path [find_timing_paths -path_delay min -through [get_pins u_tile_*_3/east_res_*] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend hop_clocks [get_pins -of_objects [get_cells -of_objects [get_property $path endpoint]] -filter "name == CLK"]
  }
  set hop_clocks [lsort -unique $hop_clocks]
  if {[llength $hop_clocks] == 0} {
    error "eco: no collector flops behind the last tiles"
  }
  set_clock_uncertainty -hold $::env(TOP_ECO_HOP_HOLD_UNCERTAINTY) $hop_clocks
  puts "eco: [llength $hop_clocks] collector flops with $::env(TOP_ECO_HOP_HOLD_UNCERTAINTY) ps of hold uncertainty"

  # Slew, then setup at SS, then hold at FF, each with a small margin for the
  # second route. The clock nets are the tree's.
  #
  # The scan enable nets are held too. Sign-off finds no slew miss on them,
  # and their buffer tree is the route stage's.
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" || "SE" in [lmap iterm [$net getITerms] {[$iterm getMTerm] getName}]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  puts "eco: [llength $held_nets] clock and scan enable nets held"
  set corners [corner_buffers $drc_report $round]

  # A later round that cannot start its slew repair ends the rounds with the
  # last one's result. On the release build the third round stopped at once
  # (RSZ-0074, no tree from the global routes of a feeder 3 net), with setup
  # at +4.6 ps and hold at +5.0 ps from the second.
  #
  # Should it stop, the round buffers the nets that miss and routes them,
  # with no timing repair, and is the last.
  set last_round [expr {$round == $::env(TOP_ECO_ROUNDS)}]
  if {[catch {repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -verbose} message]} {
    if {$round == 1} {
      error $message
    }
    puts "eco: round $round, slew repair stopped ($message)"
    if {[slew_buffers $round] + $corners == 0} {
      puts "eco: round $round, nothing to route, so the rounds end here"
      foreach net $held_nets {
        $net setDoNotTouch 0
      }
      unset_clock_uncertainty -hold $hop_clocks
      global_route -end_incremental -allow_congestion
      write_wires $route_args $round
      break
    }
    set last_round 1
  } else {
    slew_buffers $round
    repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -verbose

    # Hold to its margin in the first round, and later only where it misses.
    # On the release build, OpenROAD crashed (signal 11) in the second round's
    # hold repair, which was taking 48 endpoints from +4.2 ps towards the
    # margin.
    set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
    if {$round == 1 || $hold < 0} {
      repair_timing -hold -hold_margin [expr {$round == 1 ? $::env(TOP_ECO_HOLD_MARGIN) : 0}] -verbose
    } else {
      puts [format "eco: round %d, hold %.1f ps at FF, not repaired" $round $hold]
    }
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  unset_clock_uncertainty -hold $hop_clocks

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
  # A new cell that abuts an unchanged one can take the last access point of
  # its pin: on the first full run the router then stopped (DRT-1231) on the
  # scan enable pin of a flop beside new cells. New and resized cells keep
  # one site clear on each side.
  foreach inst $changed {
    dpl::set_padding_inst $inst 1 1
  }

  # Should the legaliser fail with the other cells held, the check names the
  # cells, and it runs again with every cell free to move. The cells that it
  # moves are routed again with the rest.
  if {[catch {detailed_placement} message]} {
    puts "eco: legalising the new cells alone failed ($message)"
    catch {check_placement -verbose} message
    puts "eco: $message"
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 0]
      }
    }
    detailed_placement
  }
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
  # that the last call of the router left a marker on, and the clock nets
  # with a new driver.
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
  # The hclk root nets carry the tree builder's double spacing, which their
  # buffers' pins beside the rails cannot keep. The router marks them, the
  # deck does not, and routing them again changes nothing, so they stay.
  set markers 0
  set report [open $drc_report]
  foreach {- name} [regexp -all -inline {net:(\S+)} [read $report]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: no net $name of the router's markers"
    }
    if {![$net isSpecial] && [$net getNonDefaultRule] eq "NULL"} {
      dict set reroute [$net getName] $net
      incr markers
    }
  }
  close $report
  dict for {name net} $reroute {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $changed] new, resized or moved cells; [dict size $reroute] nets to route again,\
    $markers of them from the router's markers and [llength $clock_reroute] clock nets (round $round)"
  global_route -end_incremental -allow_congestion

  # Detailed routing of the unrouted nets
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  checked_route $route_args $::env(REPORTS_DIR)/6_eco_drc_$round.rpt "round $round"
  set drc_report $::env(REPORTS_DIR)/6_eco_drc_$round.rpt
  if {$last_round} {
    break
  }
}

filler_placement $::env(TOP_ECO_FILL_CELLS)
global_connect
source $::env(PROJECT_ROOT)/flow/taa_array/names.tcl
source $::env(PROJECT_ROOT)/flow/taa_array/abutment.tcl
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

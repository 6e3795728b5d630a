# taa_array after the tree builder: SRAM clocks, balance, repair
source $::env(PROJECT_ROOT)/flow/taa_array/clock_buffers.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay $::env(TOP_CLOCK_DELAY_BUFFER)
set_propagated_clock [all_clocks]

# SRAM clocks
#
# Each SRAM gets a leaf buffer of its own beside its clock pin, under the
# nearest plain-flop tap, so that it is clocked with the feeder flops around
# it.
set taps {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_tap_\d+_(gates|flops)(_\d+)?$} [$inst getName] -> kind]} {
    dict set taps $inst $kind
  }
}
set count 0
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [[$inst findITerm clk] getBBox]
  set box [$inst getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest ""
  set best inf
  dict for {tap kind} $taps {
    lassign [$tap getLocation] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$kind eq "flops" && $distance < $best} {
      set best $distance
      set nearest $tap
    }
  }
  set outside [expr {abs($x - [$box xMax]) < abs($x - [$box xMin]) ? [$box xMax] + $dbu : [$box xMin] - $dbu}]
  set net [clock_buffer clk_leaf_sram_$count $::env(CTS_BUF_LIST) [expr {$outside / double($dbu)}] \
    [expr {$y / double($dbu)}] [[$nearest findITerm Y] getNet]]
  [$inst findITerm clk] connect $net
  puts [format "clock: %s under %s, %.1f um away" [$inst getName] [$nearest getName] [expr {$best / double($dbu)}]]
  incr count
}
estimate_parasitics -placement

# Balance
#
# First the clock gates under each gate tap among themselves, then every tap
# against the latest one, each by delay buffers in front of it. The plain-flop
# taps gain about what a gated flop spends in its clock gate.
dict for {tap kind} $taps {
  if {$kind eq "gates"} {
    set gates {}
    foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        dict set gates $iterm [clock_sinks [[[$iterm getInst] findITerm GCLK] getNet]]
      }
    }
    if {[dict size $gates] > 1} {
      clock_balance $gates $delay "clock gates under [$tap getName]"
    }
  }
}

set groups {}
dict for {tap kind} $taps {
  dict set groups [$tap findITerm A] [clock_sinks [[$tap findITerm Y] getNet]]
}
clock_balance $groups $delay "taps"

# Balance against the tiles
#
# The top's flops that launch into tile 0 or capture from tile 3 see the
# edge TOP_CLOCK_REGISTER_LEAD ps before the tiles' port registers do: at the
# tile pin's arrival plus the tile's own latency to its port registers
# (TOP_TILE_PORT_LATENCY, in ps at the slow corner, from the tile's routed
# run), less the lead. Delay buffers go in front of whichever tree is early,
# where the two leave the shared trunk.
#
# With the two balanced to the same edge (runs/top-route-8.rst), the top's
# own flops spread from 437.9 to 505.2 ps at SS and the tiles' registers from
# 405.0 to 460.6 ps, so the block's skew was 100.2 ps against 100 ps, set by
# the top's latest flops. The hops into the collector held by 14.3 ps at FF,
# those from the feeders by 52.0 ps. The lead takes the top's flops earlier
# by about that much: the collector hops gain hold margin and the feeder hops
# lose as much, and setup changes the other way on hops with at least 93 ps
# of setup slack at SS.
proc flops_through {net direction} {
  set found {}
  set pending [list $net]
  for {set depth 0} {$depth < 8 && [llength $pending]} {incr depth} {
    set next {}
    foreach net $pending {
      foreach iterm [$net getITerms] {
        if {!($direction eq "driver" ? [$iterm isOutputSignal] : [$iterm isInputSignal])} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDFH|DFFHQN)} $master]} {
          lappend found [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          set other [[$inst findITerm [expr {$direction eq "driver" ? "A" : "Y"}]] getNet]
          if {$other ne "NULL"} {
            lappend next $other
          }
        }
      }
    }
    set pending $next
  }
  return $found
}

set facing {}
foreach inst [$block getInsts] {
  if {[regexp {^u_tile_\d_([03])$} [$inst getName] -> position]} {
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      if {$position == 0 && [string match west_* $name]} {
        lappend facing {*}[flops_through [$iterm getNet] driver]
      } elseif {$position == 3 && [string match east_* $name]} {
        lappend facing {*}[flops_through [$iterm getNet] loads]
      }
    }
  }
}
set facing [lsort -unique $facing]
set tile_pins [get_pins u_tile_*/clk]

# Tile port registers less the facing flops, at the slow corner
proc tile_gap {tile_pins facing} {
  set tile_side $::env(TOP_TILE_PORT_LATENCY)
  foreach pin $tile_pins {
    set tile_side [expr {$tile_side + [get_property $pin arrival_max_rise] / [llength $tile_pins]}]
  }
  set register_side [clock_mean $facing]
  puts [format "clock: tile port registers at %.1f ps, the %d top flops facing them at %.1f ps, %.1f ps before them" \
    $tile_side [llength $facing] $register_side [expr {$tile_side - $register_side}]]
  return [expr {$tile_side - $::env(TOP_CLOCK_REGISTER_LEAD) - $register_side}]
}

set stage 25.0
set gap [tile_gap $tile_pins $facing]
for {set round 0} {abs($gap) >= 0.7 * $stage} {incr round} {
  if {$round == 6} {
    error "clock: trees still [format %.1f $gap] ps from their lead after six rounds of delay buffers"
  }
  set branch [$block findInst [expr {$gap > 0 ? "clk_register_root" : "clk_htree_centre"}]]
  lassign [$branch getLocation] x y
  set count [expr {max(1, int(abs($gap) / $stage + 0.3))}]
  for {set index 0} {$index < $count} {incr index} {
    clock_split [$branch getName]_delay_${round}_$index $delay [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [list [$branch findITerm A]]
  }
  estimate_parasitics -placement
  set before $gap
  set gap [tile_gap $tile_pins $facing]
  set stage [expr {min(40.0, max(10.0, abs($before - $gap) / $count))}]
}
detailed_placement

# Repair against the built tree
#
# The constraints are read again so that at_mean_arrival references the
# tree. ORFS has unset SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Tree figures
estimate_parasitics -placement
set late [lmap pin $tile_pins {get_property $pin arrival_max_rise}]
set early [lmap pin $tile_pins {get_property $pin arrival_min_rise}]
puts [format "clock: tile pins from %.1f to %.1f ps at the slow corner, from %.1f to %.1f ps at the fast one" \
  [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
foreach clock {clk hclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {corner mean} $means {
    set times {}
    dict for {pin corners} $pins {
      lappend times [expr {[dict get $corners $corner] * 1e12}]
    }
    puts [format "clock: %s at the %s corner, %d flops from %.1f to %.1f ps, mean %.1f ps" $clock $corner \
      [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {$mean * 1e12}]]
  }
}

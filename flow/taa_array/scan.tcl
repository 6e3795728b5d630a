# taa_array scan chains of the top's own flops, stitched by location after
# global placement: seven on clk, one on hclk
source $::env(PROJECT_ROOT)/flow/common/scan.tcl
source $::env(PROJECT_ROOT)/flow/taa_array/layout.tcl

# Clock port behind a flop, through clock gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    set input [expr {[string match ICG* [[$source getMaster] getName]] ? "CLK" : "A"}]
    set net [[$source findITerm $input] getNet]
  }
  error "scan: no clock port behind [$inst getName]"
}

proc port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Orders flops as a loop: an even number of columns of about the given width
# over their own x extent, up the first column, down the next and so on. The
# chain then starts at the bottom of its westmost column and ends at the
# bottom of its eastmost one, both next to the south edge.
proc loop_order {flops column_width} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set placed [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[$inst getLocation]}]]
  set west [lindex $placed 0 1]
  set extent [expr {[lindex $placed end 1] - $west + 1}]
  set columns [expr {2 * max(1, round($extent / (2.0 * $column_width * $dbu)))}]

  set ordered {}
  foreach entry $placed {
    lassign $entry inst x y
    set index [expr {min($columns - 1, int(double($x - $west) * $columns / $extent))}]
    lappend ordered [list $inst $index [expr {$index % 2 ? -$y : $y}]]
  }
  set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]
  return [lmap entry $ordered {lindex $entry 0}]
}

# Adds each flop to the chain between the two neighbours where it adds the
# least wire, counting the ports as the chain's ends. Flops nearest the chain
# go first, so that far ones extend the detours that near ones began.
proc insert_cheapest {input output ordered extra} {
  set points [list [list [port_location $input] {}]]
  foreach inst $ordered {
    lappend points [list [$inst getLocation] $inst]
  }
  lappend points [list [port_location $output] {}]

  set pending {}
  foreach inst $extra {
    set location [$inst getLocation]
    set nearest inf
    foreach point $points {
      set nearest [expr {min($nearest, [distance $location [lindex $point 0]])}]
    }
    lappend pending [list $inst $nearest]
  }

  foreach entry [lsort -real -index 1 $pending] {
    set inst [lindex $entry 0]
    set location [$inst getLocation]
    set best inf
    set where 1
    for {set index 1} {$index < [llength $points]} {incr index} {
      set before [lindex $points [expr {$index - 1}] 0]
      set after [lindex $points $index 0]
      set cost [expr {[distance $before $location] + [distance $location $after] - [distance $before $after]}]
      if {$cost < $best} {
        set best $cost
        set where $index
      }
    }
    set points [linsert $points $where [list $location $inst]]
  }
  return [lmap point [lrange $points 1 end-1] {lindex $point 1}]
}

# Stitches one chain in the given order and reports its longest hops. Its
# first SI is the input port, and its last QN drives the output port in place
# of whatever the netlist had there.
proc connect_chain {input output ordered} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [scan::port_net $input]
  foreach inst $ordered {
    set iterm [$inst findITerm SI]
    $iterm disconnect
    $iterm connect $net
    set net [scan::output_net $inst]
  }

  set port [$block findBTerm $output]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  if {$old ne "NULL"} {
    scan::drop_dangling $old
  }

  set previous [port_location $input]
  set longest 0
  foreach inst $ordered {
    set longest [expr {max($longest, [distance $previous [$inst getLocation]])}]
    set previous [$inst getLocation]
  }
  puts [format "scan: %s to %s through %d flops, %.1f um in, %.1f um out, longest hop %.1f um" $input $output \
    [llength $ordered] [expr {[distance [port_location $input] [[lindex $ordered 0] getLocation]] / double($dbu)}] \
    [expr {[distance [$inst getLocation] [port_location $output]] / double($dbu)}] [expr {$longest / double($dbu)}]]
}

# Flops by clock and strip
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set array_west [expr {round($layout::array_x * $dbu)}]
set array_east [expr {round($layout::east_x * $dbu)}]
set west {}
set east {}
set beside {}
set fabric {}
foreach inst [scan::flops] {
  set x [lindex [$inst getLocation] 0]
  switch [clock_root $inst] {
    clk {
      if {$x < $array_west} {
        lappend west [list $inst $x]
      } elseif {$x >= $array_east} {
        lappend east $inst
      } else {
        lappend beside $inst
      }
    }
    hclk {lappend fabric $inst}
    default {error "scan: [$inst getName] is clocked from neither clk nor hclk"}
  }
}

# West strip: chains 16 to 21 in bands of equal count, west to east
set west [lsort -integer -index 1 $west]
set total [llength $west]
foreach chain {16 17 18 19 20 21} {
  set band [expr {$chain - 16}]
  set flops [lmap entry [lrange $west [expr {$band * $total / 6}] [expr {($band + 1) * $total / 6 - 1}]] {lindex $entry 0}]
  connect_chain "scan_in\[$chain\]" "scan_out\[$chain\]" [loop_order $flops 5.0]
}

# East strip: chain 22, which also takes the few flops that placement put in
# the channels or in the strips south and north of the array
set ordered [insert_cheapest {scan_in[22]} {scan_out[22]} [loop_order $east 5.0] $beside]
connect_chain {scan_in[22]} {scan_out[22]} $ordered

# Fabric flops: chain 23
connect_chain {scan_in[23]} {scan_out[23]} [loop_order $fabric 10.0]

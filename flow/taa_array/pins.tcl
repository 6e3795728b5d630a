# taa_array pins: act_* west, wt_* north, res_* east, the rest south
source $::env(PROJECT_ROOT)/flow/taa_array/layout.tcl

# Ports of a bus, bits in ascending order
proc bus_ports {bus} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${bus}(?:\\\[(\\d+)\\\])?\$" [$bterm getName] -> index]} {
      lappend bits [list [$bterm getName] [expr {$index eq "" ? 0 : $index}]]
    }
  }
  if {![llength $bits]} {
    error "pins: no port $bus"
  }
  return [lmap bit [lsort -integer -index 1 $bits] {lindex $bit 0}]
}

# Spreads the given ports evenly over the tracks of one layer between two
# positions along an edge (in um), in the order given.
proc place_ports {names side layer from to} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set tracks {}
  foreach track [expr {$side in {west east} ? [$grid getGridY] : [$grid getGridX]}] {
    if {$track >= $from * $dbu && $track <= $to * $dbu} {
      lappend tracks $track
    }
  }
  set step [expr {[llength $tracks] / [llength $names]}]
  if {$step < 2} {
    error "pins: [llength $names] pins from [lindex $names 0] do not fit on $layer between $from and $to um"
  }
  set first [expr {([llength $tracks] - $step * ([llength $names] - 1)) / 2}]
  set die [$block getDieArea]
  set slot 0
  foreach name $names {
    set position [expr {[lindex $tracks [expr {$first + $slot * $step}]] / double($dbu)}]
    switch $side {
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $position] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
      south { set location [list $position [expr {[$die yMin] / double($dbu)}]] }
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
    }
    set size [expr {$side in {west east} ? {0.192 0.024} : {0.024 0.192}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr slot
  }
  puts "pins: [llength $names] pins from [lindex $names 0] on the $side edge, $layer, every $step tracks"
}

proc place_group {buses side layer from to} {
  place_ports [concat {*}[lmap bus $buses {bus_ports $bus}]] $side $layer $from $to
}

proc scan_pair {chain} {
  return [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}

set middle_south [lindex $layout::chain_y 1]
set middle_north [expr {[lindex $layout::chain_y 2] + $layout::tile_height}]

# Activation port, facing the chunk buffer in the west strip
place_group {act_valid act_ready act_data} west M4 $middle_south $middle_north

# Weight port, above the west strip
place_group {wt_valid wt_ready wt_dest wt_data} north M5 $layout::margin $layout::array_x

# Result port, beside the collector
#
# res_valid and res_ready stand in the middle of the data bits. res_ready
# enables the clock gates of the collector's output register, which spans
# the data pins; from the south end of the group its wire to the far gates
# was 240 um long, and setup into the gate enables missed by 60 ps.
set result_data [bus_ports res_data]
set result_half [expr {[llength $result_data] / 2}]
place_ports [concat [lrange $result_data 0 [expr {$result_half - 1}]] res_valid res_ready \
  [lrange $result_data $result_half end]] east M4 $middle_south $middle_north

# South edge under the west strip
#
# The fabric chain's ports and the AHB-Lite slave take the western half, by
# the register block. The six compute chains of the west strip run south to
# north and back, west to east, so each one's ports sit under its own part of
# the strip.
set split [expr {$layout::margin + ($layout::array_x - $layout::margin) / 2}]
set fabric [concat [scan_pair 23] [concat {*}[lmap bus {hresetn hclk ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize
  ahb_hwdata ahb_hready ahb_hreadyout ahb_hrdata ahb_hresp ahb_irq} {bus_ports $bus}]]]
place_ports $fabric south M5 $layout::margin $split
place_ports [concat {*}[lmap chain {16 17 18 19 20 21} {scan_pair $chain}]] south M5 $split $layout::array_x

# Compute reset, test controls and the tile chains' inputs, at the west end of
# the array where the tile chains start
set tile_inputs [lrange [bus_ports scan_in] 0 15]
place_ports [concat [bus_ports rst_n] [bus_ports test_mode] [bus_ports scan_en] $tile_inputs] \
  south M5 $layout::array_x [expr {$layout::array_x + 30}]

# Compute clock under the middle of the array, where its tree starts
set array_middle [expr {$layout::array_x + 2 * $layout::tile_width}]
place_group {clk} south M5 [expr {$array_middle - 1}] [expr {$array_middle + 1}]

# Tile chains' outputs at the east end of the array, and the east strip's
# own chain under the collector
set tile_outputs [lrange [bus_ports scan_out] 0 15]
place_ports $tile_outputs south M5 [expr {$layout::east_x - 30}] $layout::east_x
place_ports [scan_pair 22] south M5 $layout::east_x [expr {$layout::die_width - $layout::margin}]

# taa_array timed flat through the 16 tiles, one mode and corner a session
source tests/timing/common.tcl

set out $::env(OUT)
file mkdir $out
file delete -force $out/summary.tsv $out/references.tsv

# Design: both netlists, then the parasitics. A tile's SPEF joins its half
# of every boundary net to the net that the top's SPEF has already made, so
# the top must come first. The nets between abutted tiles are missing from
# the top's SPEF and come from our own file, read before it.
read_libraries $::env(CORNER) $::env(LIBERTY) $::env(MACRO_LIBS)
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design taa_array
puts "abutted nets: [write_abutted_nets $out/abutted.spef]"
read_spef $out/abutted.spef
read_spef $::env(TOP_SPEF)
foreach inst [tile_instances] {
  read_spef -path $inst $::env(TILE_SPEF)
}
check_parasitics $out/parasitics.rpt
if {[llength [tile_instances]] != 16} {
  error "found [llength [tile_instances]] tiles, expected 16"
}
foreach inst [tile_instances] {
  if {![llength [get_nets -of_objects [get_pins $inst/clk]]] || ![llength [far_loads [get_pins $inst/clk]]]} {
    error "the clock does not reach $inst"
  }
}

# Constraints of the mode, on the built tree
set ::clock_tree_built 1
own_port_registers
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_port_references $out/references.tsv

set summary [open $out/summary.tsv.new w]
slack_summary $summary
report_checks -path_delay max -format full_clock_expanded -fields {slew cap} > $out/setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap} > $out/hold.rpt

# Chain hops: feeder to tile 0, tile to tile, tile 3 to collector. The
# last tile's east pins that the collector leaves open are left out.
set hops {}
foreach inst [tile_instances] {
  regexp {u_tile_(\d+)_(\d+)$} $inst -> chain position
  set from [expr {$position == 0 ? "feeder" : "u_tile_${chain}_[expr {$position - 1}]"}]
  dict set hops hop/$from/$inst [get_pins $inst/west_*]
  if {$position == 3} {
    set used {}
    foreach pin [get_pins $inst/east_*] {
      if {[llength [far_loads $pin]]} {
        lappend used $pin
      }
    }
    dict set hops hop/$inst/collector $used
  }
}
dict for {name pins} $hops {
  foreach {side check} {min hold max setup} {
    set worst INF
    foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1] {
      set worst [smaller $worst [get_property $end slack]]
    }
    puts $summary "$name/$check\t$worst"
  }
}

# Clock tree, root to every register of the block
# The earliest and latest register are named, so that a miss shows which
# branch of the tree to move.
dict for {clock pins} [register_latencies] {
  set times [dict values $pins]
  set latest [tcl::mathfunc::max {*}$times]
  set earliest [tcl::mathfunc::min {*}$times]
  puts $summary "clock/$clock/registers\t[llength $times]"
  puts $summary "clock/$clock/latency\t$latest"
  puts $summary "clock/$clock/skew\t[expr {$latest - $earliest}]"
  puts $summary "clock/$clock/earliest\t$earliest"
  dict for {pin time} $pins {
    if {$time == $earliest} {
      puts $summary "clock/$clock/earliest_register\t$pin"
      break
    }
  }
  dict for {pin time} $pins {
    if {$time == $latest} {
      puts $summary "clock/$clock/latest_register\t$pin"
      break
    }
  }
}

# Clock slew at the tiles' clk pins, which the tile's timing models assume
set slew 0.0
foreach inst [tile_instances] {
  foreach load [far_loads [get_pins $inst/clk]] {
    foreach vertex [$load vertices] {
      if {$vertex ne "NULL"} {
        set slew [expr {max($slew, [sta::time_sta_ui [$vertex slew rise max]])}]
      }
    }
  }
}
puts $summary "clock/tile_pin_slew\t$slew"

write_boundary $out/boundary.tsv
close $summary
file rename -force $out/summary.tsv.new $out/summary.tsv

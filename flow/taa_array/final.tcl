# taa_array final timing and clock figures, with the extracted parasitics
# read for each corner
source /opt/signoff/sdc.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    puts [format "final: %s %s worst slack %.1f ps, total negative slack %.1f ps" $corner \
      [expr {$side eq "max" ? "setup" : "hold"}] \
      [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]}]]
  }
}

# Clock arrival at the tile pins and the top's own flops
proc pin_arrival {name side} {
  set found ""
  foreach vertex [[sta::find_pin $name] vertices] {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set time [sta::time_sta_ui [[$paths next] arrival]]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
        set found $time
      }
    }
    $paths finish
  }
  return $found
}
set tile_pins [lmap pin [get_pins u_tile_*/clk] {get_full_name $pin}]
set late [lmap pin $tile_pins {pin_arrival $pin max}]
set early [lmap pin $tile_pins {pin_arrival $pin min}]
puts [format "final: tile clock pins from %.1f to %.1f ps late at the slow corner, from %.1f ps early at the fast one" \
  [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
foreach clock {clk hclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {corner mean} $means {
    set times {}
    dict for {pin corners} $pins {
      lappend times [expr {[dict get $corners $corner] * 1e12}]
    }
    puts [format "final: %s at the %s corner, %d flops from %.1f to %.1f ps, mean %.1f ps" $clock $corner \
      [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {$mean * 1e12}]]
  }
}

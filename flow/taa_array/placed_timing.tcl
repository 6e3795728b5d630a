# taa_array placed timing of the top's own paths at SS, with ideal clocks
#
# The top's own paths start and end at its own registers: not at a tile,
# not at a port. They are held to TOP_PLACED_BAR (ps) of setup slack on
# placement parasitics. TOP_PLACED_DB names the database in the results
# folder (default 3_place.odb), with TOP_PLACED_SDC its constraints.
source $::env(SCRIPTS_DIR)/load.tcl
foreach name {TOP_PLACED_DB TOP_PLACED_SDC TOP_PLACED_BAR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "placed-timing: $name is not set"
    exit 1
  }
}
if {![file exists $::env(RESULTS_DIR)/$::env(TOP_PLACED_DB)]} {
  puts "placed-timing: no database $::env(RESULTS_DIR)/$::env(TOP_PLACED_DB)"
  exit 1
}
load_design $::env(TOP_PLACED_DB) $::env(TOP_PLACED_SDC)
estimate_parasitics -placement

set paths [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1 \
             -sort_by_slack -scenes slow]
if {![llength $paths]} {
  puts "placed-timing: no timing path found"
  exit 1
}
set counts [dict create own 0 tile 0 port 0]
set worst [dict create]
set shown 0
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [expr {[get_property $path slack]}]
  if {[regexp {^u_tile_} $start] || [regexp {^u_tile_} $end]} {
    set kind tile
  } elseif {![regexp {/} $start] || ![regexp {/} $end]} {
    set kind port
  } else {
    set kind own
  }
  if {![dict exists $worst $kind]} {
    dict set worst $kind $slack
  }
  if {$slack < 0} {
    dict incr counts $kind
  }
  if {$kind eq "own" && $shown < 10} {
    puts [format "placed-timing: own %8.1f ps  %s -> %s" $slack $start $end]
    incr shown
  }
}
foreach kind {own tile port} {
  if {[dict exists $worst $kind]} {
    puts [format "placed-timing: %s paths, worst %.1f ps, %d failing among the 3000 worst endpoints" \
            $kind [dict get $worst $kind] [dict get $counts $kind]]
  }
}
if {![dict exists $worst own]} {
  puts "placed-timing: no path of the top's own among the 3000 worst"
  exit 1
}
if {[dict get $worst own] < $::env(TOP_PLACED_BAR)} {
  puts [format "placed-timing: FAIL, the top's own paths reach %.1f ps against %s ps" [dict get $worst own] $::env(TOP_PLACED_BAR)]
  exit 1
}
puts [format "placed-timing: pass, the top's own paths reach %.1f ps against %s ps" [dict get $worst own] $::env(TOP_PLACED_BAR)]

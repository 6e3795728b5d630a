# taa_array before global route: M7 over the tiles, and the tile clk pins off
# their nets

# The global router blocks a layer over a block when the layers on both
# sides of it are blocked there, and M7, the top signal layer, lies between
# the tiles' M6 obstruction and the end of the layer range. That closed M7
# over the whole array, and the trunk and the H-tree's vertical branches
# overflowed. M8 joins the range for the global router with no capacity,
# so that no net is routed on it, and route_guides.tcl ends the range at M7
# again for the detailed router.
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M8 1.0

# The global router takes a block pin as reached along the pin's own layer
# from the nearest edge of the block. The tiles' clk pins sit on M6 in the
# middle of each tile, under its M6 obstruction, so on that approach the
# eight nets that drive them overflowed across the tiles, 1,700 grid cells
# in all, and pushed other nets aside. The pins leave their nets for global
# routing, and route_guides.tcl puts them back with guides of their own.
set ::tile_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "taa_tile"} {
    set iterm [$inst findITerm clk]
    lappend ::tile_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "route: [expr {[llength $::tile_clock_pins] / 2}] tile clk pins off their nets for global routing"

# Routing keep-outs at the ends of the chains
#
# The top's nets reach the tiles' pins on M4 at the west edge of each chain's
# first tile and the east edge of its last, where the tile's obstruction
# covers M1 to M6. On the build of runs/top-route-8.rst, the detailed router
# left three M6 shorts there: a feeder's net ran on M7 at 0.01 um outside
# tile 2_0 and a collector's net on M7 at 0.16 um inside tile 2_3, and the
# M6 landing of each M6-M7 via reached into the tile's M6 obstruction. A
# fourth marker was an M2 jog 9 nm from the tile's M2 obstruction at tile
# 2_3. M7 is therefore kept clear from 0.2 um outside each such edge to 1 um
# inside it, so that no M6-M7 via stands within reach of the tile's M6, and
# M2 for 0.05 um outside it. The tiles' pins stay reachable along M4.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set keepouts 0
foreach inst [$block getInsts] {
  if {![regexp {^u_tile_\d_([03])$} [$inst getName] -> position]} {
    continue
  }
  set box [$inst getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  if {$position == 0} {
    set edge [$box xMin]
    set bands [list M7 [expr {$edge - round(0.2 * $dbu)}] [expr {$edge + round(1.0 * $dbu)}] \
                    M2 [expr {$edge - round(0.05 * $dbu)}] $edge]
  } else {
    set edge [$box xMax]
    set bands [list M7 [expr {$edge - round(1.0 * $dbu)}] [expr {$edge + round(0.2 * $dbu)}] \
                    M2 $edge [expr {$edge + round(0.05 * $dbu)}]]
  }
  foreach {name x0 x1} $bands {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "route: no layer $name"
    }
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    incr keepouts
  }
}
if {$keepouts != 16} {
  error "route: $keepouts routing keep-outs at the chain ends, not 16"
}
puts "route: $keepouts routing keep-outs on M7 and M2 at the chains' west and east ends"

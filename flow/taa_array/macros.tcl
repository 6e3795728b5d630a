# taa_array macros: tiles in four abutted chains, SRAMs beside their feeders
source $::env(PROJECT_ROOT)/flow/taa_array/layout.tcl

set block [ord::get_db_block]
set placed 0

foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }

  if {[regexp {^u_tile_(\d)_(\d)$} $name -> chain position]} {
    set x [expr {$layout::array_x + $position * $layout::tile_width}]
    set y [lindex $layout::chain_y $chain]
    set orientation R0
  } elseif {[regexp {^u_sram_bitmap_(\d)/} $name -> chain]} {
    # Mirrored, so that the pins on the west edge of the macro face east
    set x $layout::bitmap_x
    set y [expr {[lindex $layout::chain_y $chain] + [layout::snap [expr {($layout::tile_height - $layout::bitmap_height) / 2}] $layout::row]}]
    set orientation MY
  } elseif {[regexp {^u_sram_sign_(\d)/} $name -> chain]} {
    set x $layout::sign_x
    set y [expr {[lindex $layout::chain_y $chain] + [layout::snap [expr {($layout::tile_height - $layout::sign_height) / 2}] $layout::row]}]
    set orientation R0
  } else {
    error "macros: no place for $name ($master)"
  }

  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  incr placed
}

if {$placed != 24} {
  error "macros: placed $placed macros, expected 16 tiles and 8 SRAMs"
}
puts "macros: placed 16 tiles and 8 SRAMs"

# Keep-outs in the SRAM columns
#
# The feeders' read logic and the write buffers drive the SRAMs' pins, so
# they belong between the two columns. Left free, the placer put a quarter
# of them in the gaps between the bitmap SRAMs, west of their pin edge, and
# the write buffers' data nets ran round the SRAMs. The gaps of the bitmap
# column are blocked. The gaps of the sign column keep a partial blockage
# for global placement alone, which scan.tcl removes after it: the detailed
# placer takes the taps inside a partial blockage for misplaced (DPL-0033).
#
# The channels between chains and the strips beside the SRAM pins stay
# free. With soft blockages there, the placer pulled the weight fill logic
# apart along the west strip, and the worst path (skid to write buffer) was
# 220 ps short against 127 ps without them. The top check counts the cells
# that end up in the channels, where the clock tree's horizontal branches
# will run.
set core [$block getCoreArea]
foreach {kind density} [list bitmap 0 sign $::env(TOP_SIGN_GAP_DENSITY)] {
  set boxes [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {![regexp "^u_sram_${kind}_\\d/" [$inst getName]] || ![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    list [$box yMin] [$box yMax] [$box xMin] [$box xMax]
  }]]
  set bottom [$core yMin]
  lappend boxes [list [$core yMax] {} [lindex $boxes 0 2] [lindex $boxes 0 3]]
  foreach box $boxes {
    lassign $box low high west east
    set blockage [odb::dbBlockage_create $block $west $bottom $east $low]
    if {$density > 0} {
      $blockage setMaxDensity $density
    }
    set bottom $high
  }
  puts "macros: [llength $boxes] keep-outs in the $kind column, density $density%"
}

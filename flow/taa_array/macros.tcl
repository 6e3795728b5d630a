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

# No keep-outs for global placement
#
# The channels between chains and the strips beside the SRAM pins get no soft
# blockage. With them, the placer pulled the weight fill logic apart along the
# west strip, and the worst path (skid to write buffer) was 220 ps short
# against 127 ps without them. The top check counts the cells that end up in
# the channels, where the clock tree's horizontal branches will run.

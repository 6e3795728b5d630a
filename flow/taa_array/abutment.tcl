# taa_array wires on the chain hops between abutted tiles
#
# Each hop joins a tile's east pin to the west pin of the next tile, at the
# same offset and layer, and the two pins touch at the shared edge. The
# router leaves such a net without a wire, so the extractor gave the 5,640
# hops no parasitics. Each hop here gets one wire on the pins' layer, as
# wide as the pins and lying within them, so that it adds no metal to the
# layout.
set block [ord::get_db_block]

proc abutment_pin {iterm} {
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes $box
    }
  }
  if {[llength $shapes] != 1} {
    error "abutment: [$iterm getName] has [llength $shapes] pin shapes"
  }
  set box [$iterm getBBox]
  return [list [[lindex $shapes 0] getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set hops 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set iterms [$net getITerms]
  set masters [lsort -unique [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] || $masters ne "taa_tile"} {
    error "abutment: net [$net getName] has no wire and is no hop between two tiles"
  }
  lassign [abutment_pin [lindex $iterms 0]] layer ax0 ay0 ax1 ay1
  lassign [abutment_pin [lindex $iterms 1]] other bx0 by0 bx1 by1
  if {$layer ne $other || $ay0 != $by0 || $ay1 != $by1 || !($ax1 == $bx0 || $bx1 == $ax0)} {
    error "abutment: the pins of net [$net getName] do not meet edge to edge"
  }
  if {$ay1 - $ay0 != [$layer getWidth]} {
    error "abutment: the pins of net [$net getName] are not as wide as a wire on [$layer getName]"
  }
  # The wire's ends reach half a width past its points, to the pins' far ends.
  set edge [expr {$ax1 == $bx0 ? $ax1 : $ax0}]
  set reach [expr {min($ax1 - $ax0, $bx1 - $bx0) - [$layer getWidth] / 2}]
  set y [expr {($ay0 + $ay1) / 2}]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint [expr {$edge - $reach}] $y
  $encoder addPoint [expr {$edge + $reach}] $y
  $encoder end
  odb::delete_dbWireEncoder $encoder
  incr hops
}
puts "abutment: $hops hops between abutted tiles have a wire within their pins"

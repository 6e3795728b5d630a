# taa_array power grid: rails and M5 straps over the cells, M7 straps onto the
# tiles and SRAMs, M8 and M9 over the whole block

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell areas and the block's supply
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Each cut of the stacks gets its own M6 and M7 pads. A single M6 pad over
# the M8 strap is taller than M6 allows and crowds its V6 cuts, and a V7
# array ends flush with its M7 pad where V7 needs 11 nm on two opposite
# sides. The 0.11 um pitch keeps the 70 nm tall M7 pads 40 nm apart.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.11 -split_cuts {M6 0.11 M7 0.11}
# Wider cut pitch than pdngen's default, which fails the GDS wire check.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: M7 straps onto their M6 pins
#
# The pairs are placed so that the tile's clk pin, on M6 at its centre, lies
# midway between two of them and stays reachable from M7.
set tile [[ord::get_db] findMaster taa_tile]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set clock_box [[lindex [[$tile findMTerm clk] getMPins] 0] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}]
set pitch 10.8
set pair [expr {0.544 + 0.64 + 0.544}]
set offset [expr {fmod($clock_x - $pair - ($pitch - $pair) / 2 + 10 * $pitch, $pitch)}]
define_pdn_grid -macro -cells taa_tile -name tiles -voltage_domains CORE
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 0.64 -pitch $pitch -offset [format %.3f $offset]
# Wider cut pitch than pdngen's default, which breaks V6 spacing.
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}

# SRAMs: M7 straps onto their M4 pins, clear of the signal pin edge
define_pdn_grid -macro -cells {fakeram_256x128 fakeram_256x64} -name srams -voltage_domains CORE
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.64 -pitch 6.0 -offset 4.0
# Five cuts at most across a pin keep the M5 pad under its 0.48 um width
# limit, and the cut pitch keeps V6 cuts 48 nm apart.
add_pdn_connect -grid srams -layers {M4 M7} -cut_pitch 0.08 -max_columns 5
add_pdn_connect -grid srams -layers {M7 M8}

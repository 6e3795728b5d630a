# taa_tile views for the top: LEF, or the timing model of one corner
source $::env(SCRIPTS_DIR)/util.tcl

# Liberty of this session's corner alone
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
set out $::env(VIEW_DIR)/$::env(DESIGN_NAME)

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out.lef
  exit
}

read_sdc $::env(PROJECT_ROOT)/flow/taa_tile/views.sdc

# Clocks are propagated before any estimate, which otherwise leaves the
# nets of an ideal clock without wire.
if {[regexp {^[4-6]_} $::env(VIEW_SOURCE)]} {
  set_propagated_clock [all_clocks]
}

# Parasitics
#
# The routed tile takes sign-off's extraction of this corner when sign-off
# read this database, by its SHA-256 in sign-off's report, so that the
# models and flat timing see the same wires. A tile routed again since then
# falls back to the flow's own SPEF. Dates cannot tell: the build stamps an
# unchanged stage's results anew.
source $::env(LAYER_PARASITICS_FILE)
set odb $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
set signoff_spef $::env(PROJECT_ROOT)/build/signoff/taa_tile/parasitics/[dict get {WC SS TC TT BC FF} $::env(CORNER)].spef
set signoff_odb ""
set signoff_report $::env(PROJECT_ROOT)/build/signoff/taa_tile/report.json
if {[file exists $signoff_report]} {
  set channel [open $signoff_report]
  regexp {"[^"]*/6_final\.odb":\s*"([0-9a-f]+)"} [read $channel] - signoff_odb
  close $channel
}
if {$::env(VIEW_SOURCE) eq "6_final" && [file exists $signoff_spef]
    && $signoff_odb eq [lindex [exec sha256sum $odb] 0]} {
  puts "views: parasitics from $signoff_spef"
  read_spef $signoff_spef
} elseif {[file exists $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef]} {
  puts "views: parasitics from $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef"
  read_spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
} else {
  estimate_parasitics -placement
}

# The model must not count the clock's source latency into its arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -cell_name $::env(DESIGN_NAME) ${out}_$::env(VIEW).lib

# Checks with the top's derates, early clock-to-output for hold
source $::env(PROJECT_ROOT)/flow/taa_tile/model_arcs.tcl
fix_model_arcs ${out}_$::env(VIEW).lib 0.95 1.05

# Feedthrough functions
#
# The model carries the buffered scan enable and test mode as arcs without a
# function, so a constant set at the top stops at the first tile of a chain
# and the later tiles' inputs read as unconstrained. We give the two east
# pins the function of their west twins.
set lib_file ${out}_$::env(VIEW).lib
set channel [open $lib_file]
set text [read $channel]
close $channel
foreach name {scan_en test_mode} {
  set pattern "pin\\(\"east_$name\"\\) .\n(\\s*)direction : output;"
  set replacement "pin(\"east_$name\") \x7b\n\\1direction : output;\n\\1function : \"west_$name\";"
  if {[regsub $pattern $text $replacement text] != 1} {
    puts "views: no output pin east_$name in $lib_file"
    exit 1
  }
}
set channel [open $lib_file w]
puts -nonewline $channel $text
close $channel

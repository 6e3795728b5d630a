# Each scan output is driven through buffers alone by the last scan flop of
# its chain, and each net on the way has that one source
# Run as: TOP_DB=... TILE_DB=... openroad -exit scan_outputs.tcl
#
# This is the reason for the scan outputs' false setup paths outside shift:
# the port then carries a register's state and no logic of its own, and
# the interface defines it only while scan_en is 1.

foreach name {TOP_DB TILE_DB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "scan_outputs: no database in $name"
    exit 1
  }
}

read_db $::env(TOP_DB)
set top [ord::get_db_block]
set tile_db [odb::dbDatabase_create]
odb::read_db $tile_db $::env(TILE_DB)
set tile [[$tile_db getChip] getBlock]
if {[$tile getName] ne "taa_tile"} {
  puts "scan_outputs: $::env(TILE_DB) holds [$tile getName], not taa_tile"
  exit 1
}

# Buffers are BUFx2 to BUFx24, plain or f, in every threshold flavour, with
# input A and output Y. Scan flops are SDFHx1 to SDFHx4, whose output is QN.
proc is_buffer {inst} {
  regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
  regexp {^SDFHx[1-4]_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]
}

proc fail {message} {
  global bit failures
  lappend failures "scan_out\[$bit\]: $message"
}

# Sources of one net: ports driven from outside and cell outputs
proc net_sources {net} {
  set sources {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend sources [list port $bterm [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend sources [list pin $iterm [[$iterm getMTerm] getName]]
    }
  }
  return $sources
}

# From the port back to the flop. Buffers are crossed at the top and inside
# a tile, and a tile's east_scan_out leads to the net of that port inside
# the tile. The walk ends at a scan flop's QN and returns its name.
proc trace_back {net} {
  global tile
  set inst ""
  set seen {}
  set buffers 0
  while 1 {
    set prefix [expr {$inst eq "" ? "" : "[$inst getName]/"}]
    if {$net eq "NULL"} {
      fail "a buffer input or tile port on the way has no net"
      return ""
    }
    if {[dict exists $seen $prefix[$net getName]]} {
      fail "loop through $prefix[$net getName]"
      return ""
    }
    dict set seen $prefix[$net getName] 1
    set sources [net_sources $net]
    if {[llength $sources] != 1} {
      fail "net $prefix[$net getName] has [llength $sources] sources"
      return ""
    }
    lassign [lindex $sources 0] kind object name
    if {$kind eq "port"} {
      fail "driven from the port $prefix$name"
      return ""
    }
    set driver [$object getInst]
    set master [[$driver getMaster] getName]
    if {[is_buffer $driver] && $name eq "Y"} {
      incr buffers
      set net [[$driver findITerm A] getNet]
    } elseif {$master eq "taa_tile" && $inst eq "" && [string match {east_scan_out*} $name]} {
      set port [$tile findBTerm $name]
      if {$port eq "NULL"} {
        fail "the tile has no port $name"
        return ""
      }
      set net [$port getNet]
      set inst $driver
    } elseif {[is_scan_flop $driver] && $name eq "QN"} {
      return [list $prefix[$driver getName] $buffers]
    } else {
      fail "driven by $prefix[$driver getName]/$name ($master)"
      return ""
    }
  }
}

set failures {}
for {set bit 0} {$bit < 24} {incr bit} {
  set port [$top findBTerm "scan_out\[$bit\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no port or no net"
    continue
  }
  set count [llength $failures]
  set found [trace_back [$port getNet]]
  set verdict [expr {[llength $failures] == $count ? "ok" : "FAIL"}]
  if {$found eq ""} {
    puts [format "%-13s %-4s" "scan_out\[$bit\]" $verdict]
  } else {
    puts [format "%-13s %-4s  %d buffers from %s" "scan_out\[$bit\]" $verdict [lindex $found 1] [lindex $found 0]]
  }
}

foreach failure $failures {
  puts $failure
}
if {[llength $failures]} {
  puts "scan_outputs: FAIL on [llength $failures] outputs"
  exit 1
}
puts "scan_outputs: pass, every scan output is a scan flop's QN through buffers alone"

# Procedures shared by the timing sessions in sta

# Standard cells of a corner, with the sequential cells from the run-time
# copy, then any macro views
proc read_libraries {corner liberty_dir macros} {
  suppress_msg 1212
  set nldm $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {R L SL} {
    foreach {kind stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $nldm/asap7sc7p5t_${kind}_${vt}VT_${corner}_nldm_${stamp}.lib.gz
    }
    read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  foreach macro $macros {
    read_liberty $macro
  }
}

# Instances of the tile, by name
proc tile_instances {} {
  return [lsort [lmap inst [get_cells -filter "ref_name == taa_tile" *] {get_full_name $inst}]]
}

# Top nets that join tile pins and nothing else. The tiles abut, so such a
# net has no wire at the top and no D_NET in the top's SPEF, and without
# one the two tiles' port nets read under -path are never joined. We write
# each as a D_NET that ties its tile pins with 1 mOhm, to be read before
# the top's SPEF, which replaces any net it does hold.
proc write_abutted_nets {file} {
  set channel [open $file.new w]
  puts $channel "*SPEF \"ieee 1481-1999\""
  puts $channel "*DESIGN \"[current_design]\""
  foreach key {DATE VENDOR PROGRAM VERSION} {
    puts $channel "*$key \"\""
  }
  puts $channel "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\""
  puts $channel "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
  puts $channel "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"

  set written {}
  foreach inst [tile_instances] {
    foreach pin [get_pins $inst/*] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || $net eq "NULL"} continue
      set name [get_full_name $net]
      if {[dict exists $written $name]} continue
      set pins [get_pins -of_objects $net]
      set leaves [lsearch -all [lmap member $pins {get_property $member is_hierarchical}] 0]
      if {[llength $pins] < 2 || [llength $leaves]} continue
      dict set written $name 1

      set nodes {}
      foreach member $pins {
        regexp {^(.*)/([^/]+)$} [get_full_name $member] -> owner port
        lappend nodes $owner:$port
      }
      puts $channel "*D_NET [string map {\[ \\\[ \] \\\] / \\/ : \\:} $name] 0\n*CONN"
      foreach member $pins node $nodes {
        puts $channel "*I $node [expr {[get_property $member direction] eq "output" ? "O" : "I"}]"
      }
      puts $channel "*RES"
      set index 0
      foreach node [lrange $nodes 1 end] {
        puts $channel "[incr index] [lindex $nodes 0] $node 0.001"
      }
      puts $channel "*END\n"
    }
  }
  close $channel
  file rename -force $file.new $file
  return [dict size $written]
}

# Stop on any driver with a load off its parasitic network. read_spef does
# not warn about such a load, which is then timed without its wire.
proc check_parasitics {file} {
  report_parasitic_annotation -report_unannotated > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "no annotation figures in $file"
  }
  if {$partial > 0} {
    error "$partial drivers have loads off their parasitic networks, see $file"
  }
}

# Port budgets from the top's own registers
#
# The top's SDC sources the sign-off helper, whose at_mean_arrival counts
# the port budgets from the register nearest the mean clock arrival of every
# register it can see. Sign-off runs it in openroad, which leaves the blocks
# (tiles and SRAMs) out. In sta the helper sees no blocks. It would then
# count the SRAMs and the tile models too, and in the flat session every
# flop inside the tiles, so each view would take its own reference. We
# therefore override two of the helper's procs in our own sessions, each
# time an SDC has sourced the helper. ::clock_arrival::latencies keeps only
# the standard-cell registers placed directly in the top, and
# at_mean_arrival stops the session when a clock reaches none of them.
proc own_port_registers {} {
  trace add execution source leave take_own_registers
}

proc take_own_registers {command code result op} {
  if {$code != 0 || [info commands ::clock_arrival::latencies] eq ""} return
  if {[info body ::clock_arrival::latencies] eq {::own_registers::latencies $skip}} return
  foreach {name helper} {::clock_arrival::latencies ::clock_arrival::helper_latencies
                         ::at_mean_arrival ::clock_arrival::helper_at_mean_arrival} {
    catch {rename $helper ""}
    rename $name $helper
  }
  proc ::clock_arrival::latencies {{skip {}}} {::own_registers::latencies $skip}
  proc ::at_mean_arrival {clock} {::own_registers::at_mean_arrival $clock}
}

namespace eval ::own_registers {
  proc latencies {skip} {
    set top [sta::top_instance]
    set own {}
    dict for {clock pins} [::clock_arrival::helper_latencies $skip] {
      dict for {pin corners} $pins {
        set inst [$pin instance]
        if {[$inst parent] eq $top && [string match *_ASAP7_75t_* [[$inst cell] name]]} {
          dict set own $clock $pin $corners
        }
      }
    }
    return $own
  }

  proc at_mean_arrival {clock} {
    set words [::clock_arrival::helper_at_mean_arrival $clock]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
      error "at_mean_arrival: $clock reaches no register of the top's own, so its port budgets have no reference"
    }
    dict set ::port_references [lindex $words 1] [get_full_name [lindex $words $index+1]]
    return $words
  }
}

# The reference register of each clock's port budgets, one line a clock.
# A session whose SDC took none fails, because its ports would then be
# timed from a different point than sign-off's.
proc write_port_references {file} {
  if {![info exists ::port_references] || ![dict size $::port_references]} {
    error "the SDC took no port reference from the top's own registers"
  }
  set channel [open $file.new w]
  dict for {clock pin} $::port_references {
    puts $channel "$clock\t$pin"
  }
  close $channel
  file rename -force $file.new $file
}

# Leaf load pins beyond a boundary pin: inside the tile for an input, on
# the far side of the net for an output. Every path through the boundary
# pin reaches one of them, and nothing else reaches them.
proc far_loads {pin} {
  if {![get_property $pin is_hierarchical]} {
    if {[get_property $pin direction] eq "input"} {
      return [list $pin]
    }
    return [net_loads [get_nets -of_objects $pin] {}]
  }
  if {[get_property $pin direction] eq "input"} {
    set term [$pin term]
    return [expr {$term eq "NULL" ? {} : [net_loads [$term net] {}]}]
  }
  return [net_loads [get_nets -of_objects $pin] $pin]
}

proc net_loads {net skip} {
  set loads {}
  if {$net eq "" || $net eq "NULL"} {
    return {}
  }
  foreach pin [get_pins -of_objects $net] {
    if {$pin eq $skip || [get_property $pin direction] ne "input"} continue
    if {[get_property $pin is_hierarchical]} {
      set term [$pin term]
      if {$term ne "NULL"} {
        lappend loads {*}[net_loads [$term net] {}]
      }
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

# Worst setup and hold slack through every signal pin of the tiles, in ps.
# The tile's model lists its supply pins as plain inputs, and the flat
# netlist has none, so VDD and VSS are left out.
# Pin slacks are read with clock reconvergence pessimism removal off,
# because OpenSTA credits it to the slack of an inner pin where the path
# itself gets none. Both views lose the same credit, which lies in the top's
# own tree.
proc write_boundary {file} {
  set crpr $::sta_crpr_enabled
  set ::sta_crpr_enabled 0
  set channel [open $file.new w]
  foreach inst [tile_instances] {
    foreach pin [get_pins $inst/*] {
      if {[get_full_name $pin] eq "$inst/clk" || [get_property $pin direction] ni {input output}} continue
      if {[get_name $pin] in {VDD VSS}} continue
      set setup INF
      set hold INF
      foreach load [far_loads $pin] {
        set setup [smaller $setup [get_property $load slack_max]]
        set hold [smaller $hold [get_property $load slack_min]]
      }
      puts $channel "[get_full_name $pin]\t$setup\t$hold"
    }
  }
  close $channel
  file rename -force $file.new $file
  set ::sta_crpr_enabled $crpr
}

proc smaller {a b} {
  if {$b eq "INF" || ![string is double -strict $b]} { return $a }
  if {$a eq "INF" || $b < $a} { return $b }
  return $a
}

# Worst slack and total negative slack of each check, in ps
proc slack_summary {channel} {
  foreach {side name} {max setup min hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    puts $channel "${name}_wns\t$worst"
    puts $channel "${name}_tns\t$total"
  }
}

# Clock arrival at each register, midway between early and late, in ps,
# as {clock {pin time ...}}. Registers inside macros and clock gates are
# left out.
proc register_latencies {} {
  worst_slack -max
  set found {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if {![string match *_ASAP7_75t_* $cell] || [string match ICG* $cell]} continue
    set edge [expr {[string match {*DFFL*} $cell] || [string match {SDFL*} $cell] ? "fall" : "rise"}]
    set times {}
    foreach vertex [$pin vertices] {
      foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop} [$path tag] -> clock]} {
            dict lappend times $clock [sta::time_sta_ui [$path arrival]]
          }
        }
        $paths finish
      }
    }
    dict for {clock values} $times {
      set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
      dict lappend found $clock [get_full_name $pin] $middle
    }
  }
  return $found
}

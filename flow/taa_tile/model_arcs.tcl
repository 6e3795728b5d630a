# Check and clock-to-output arcs of a written timing model

# write_timing_model ignores set_timing_derate, writes scalar checks for an
# ideal edge at the pin and keeps only the latest clock-to-output arrival,
# which the top would then use for hold too. We measure in the model's own
# session what the top's derates and the data slew do to each input check,
# and how far each output's earliest arrival lies below its latest, and edit
# the written file to match. Call it right after write_timing_model.
# The data slew axis runs to 640 ps because some top nets reach a tile
# input at 490 ps, and the top must not extrapolate the checks there.
proc fix_model_arcs {lib_file early late {slews {5 10 20 40 80 160 320 640}}} {
  set sources {}
  foreach clock [get_clocks *] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $sources} {
      lappend inputs $port
    }
  }

  # Output arrival spread, register paths only
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  worst_slack -max
  set spread {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set latest [port_arrival $name $edge max]
      set earliest [port_arrival $name $edge min]
      if {$latest ne "" && $earliest ne ""} {
        dict set spread $name $edge [expr {$latest - $earliest}]
      }
    }
  }

  # Input checks as written
  set_input_delay -clock [lindex [get_clocks *] 0] 0 $inputs
  set plain {}
  foreach port $inputs {
    foreach side {max min} {
      foreach edge {rise fall} {
        dict set plain [get_full_name $port] $side $edge [get_property $port slack_${side}_$edge]
      }
    }
  }

  # Input checks as the top sees them
  set_timing_derate -early $early
  set_timing_derate -late $late
  set shift {}
  foreach slew $slews {
    set_input_transition $slew $inputs
    foreach port $inputs {
      set name [get_full_name $port]
      foreach side {max min} {
        foreach edge {rise fall} {
          set before [dict get $plain $name $side $edge]
          set after [get_property $port slack_${side}_$edge]
          if {[string is double -strict $before] && [string is double -strict $after]} {
            set deltas {}
            if {[dict exists $shift $name $side $edge]} {
              set deltas [dict get $shift $name $side $edge]
            }
            dict set shift $name $side $edge [linsert $deltas end [expr {$before - $after}]]
          }
        }
      }
    }
  }
  set_input_transition 0 $inputs
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0

  # Model text, pin by pin
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set axis [join $slews ", "]
  set template "\n\\1lu_table_template(data_slew) \{\n\\1  variable_1 : constrained_pin_transition;\n\\1  index_1(\"$axis\");\n\\1\}\n\\1lu_table_template("
  if {![regsub {\n([ \t]*)lu_table_template\(} $text $template text]} {
    error "model_arcs: no table template in $lib_file"
  }
  set result ""
  set from 0
  while {[regexp -start $from -indices {\n(\s*)pin\("([^"]+)"\) \{\n} $text match indent_range name_range]} {
    set name [string range $text {*}$name_range]
    set indent [string range $text {*}$indent_range]
    set start [expr {[lindex $match 0] + 1}]
    set end [expr {[string first "\n$indent\}\n" $text [lindex $match 1]] + [string length $indent] + 1}]
    append result [string range $text $from [expr {$start - 1}]]
    set body [string range $text $start $end]
    if {[dict exists $shift $name]} {
      set body [shift_checks $body [dict get $shift $name] $axis]
    }
    if {[dict exists $spread $name]} {
      set body [add_early_arc $body [dict get $spread $name]]
    }
    append result $body
    set from [expr {$end + 1}]
  }
  append result [string range $text $from end]
  set channel [open $lib_file w]
  puts -nonewline $channel $result
  close $channel
}

# Each scalar check becomes a table over the data slew. Setup takes the
# late shift and hold the early one, each for the data edge it constrains.
proc shift_checks {body shifts axis} {
  set out ""
  foreach group [split_groups $body] {
    if {[regexp {timing_type : (setup|hold)_rising;} $group -> kind]} {
      set side [expr {$kind eq "setup" ? "max" : "min"}]
      foreach edge {rise fall} {
        if {![dict exists $shifts $side $edge]} {
          continue
        }
        set pattern "(\\n\[ \\t\]*)${edge}_constraint\\(scalar\\) .\\s*values\\(\"(\[-0-9.e\]+)\"\\);"
        if {[regexp $pattern $group -> indent value]} {
          set values [join [lmap delta [dict get $shifts $side $edge] {format %.5f [expr {$value + $delta}]}] ", "]
          set table "${indent}${edge}_constraint(data_slew) \{${indent}  index_1(\"$axis\");${indent}  values(\"$values\");"
          regsub $pattern $group [string map {\\ \\\\ & \\&} $table] group
        }
      }
    }
    append out $group
  }
  return $out
}

# Early clock-to-output arc
#
# OpenSTA keeps only the first of two arcs with the same pins and role
# unless their conditions differ. We condition the two copies on the clock
# pin and its inverse, which is never constant, so both stay enabled and
# the timer takes the later for setup and the earlier for hold.
proc add_early_arc {body spreads} {
  set out ""
  foreach group [split_groups $body] {
    if {![regexp {timing_type : rising_edge;} $group]
        || ![regexp {related_pin : "([^"]+)";} $group -> clock]} {
      append out $group
      continue
    }
    set early $group
    foreach edge {rise fall} {
      if {![dict exists $spreads $edge]} {
        continue
      }
      set delta [dict get $spreads $edge]
      set pattern "(cell_${edge}\\(\[^)\]*\\) .\\s*index_1\\(\[^)\]*\\);\\s*values\\(\")(\[^\"\]+)"
      if {[regexp $pattern $early -> head values]} {
        set lowered [join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] - $delta}]}] ,]
        regsub $pattern $early "\\1$lowered" early
      }
    }
    regsub {(timing_type : rising_edge;\n)(\s*)} $group "\\1\\2when : \"$clock\";\n\\2" group
    regsub {(timing_type : rising_edge;\n)(\s*)} $early "\\1\\2when : \"!$clock\";\n\\2" early
    append out $group $early
  }
  return $out
}

# Pin text cut at its timing groups, each with its indent and newline
proc split_groups {body} {
  set pieces {}
  set from 0
  while {[set at [string first "timing() \{" $body $from]] >= 0} {
    set line [expr {[string last "\n" $body $at] + 1}]
    set depth 0
    for {set end [expr {$at + 8}]} {$end < [string length $body]} {incr end} {
      set char [string index $body $end]
      if {$char eq "\{"} {
        incr depth
      }
      if {$char eq "\}" && [incr depth -1] == 0} {
        break
      }
    }
    set end [string first "\n" $body $end]
    lappend pieces [string range $body $from [expr {$line - 1}]] [string range $body $line $end]
    set from [expr {$end + 1}]
  }
  lappend pieces [string range $body $from end]
  return $pieces
}

# Latest or earliest arrival of one edge at a port
proc port_arrival {name edge side} {
  set found ""
  foreach vertex [[sta::find_pin $name] vertices] {
    set paths [$vertex path_iterator $edge $side]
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

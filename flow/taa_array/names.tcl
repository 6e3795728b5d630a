# taa_array net names apart from instance and port names

# The tree scripts name each buffer's output net after the buffer. An
# instance and a net share one name space in a Verilog module, so the
# netlist written from this layout would not read. Each such net takes a
# suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
      error "names: cannot rename net $name"
    }
    incr renamed
  }
}
puts "names: $renamed nets renamed apart from their instances"

# A port buffer moves its port onto a new net, and the old net keeps the
# port's name. In the written netlist that net would be the port itself,
# looped through its own buffer, so it takes a name of its own.
set moved 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    regsub -all {[^A-Za-z0-9]+} [$bterm getName] _ stem
    if {[$block findNet port_source_$stem] ne "NULL" || ![$net rename port_source_$stem]} {
      error "names: cannot rename net [$bterm getName]"
    }
    incr moved
  }
}
puts "names: $moved nets renamed apart from the ports they no longer reach"

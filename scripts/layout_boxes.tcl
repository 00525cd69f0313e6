read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# cells by unit, fill left out
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]]} {
    continue
  }
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^flood_(unit|ram)} $name]} {
    set kind flood
  } elseif {[regexp {^table_ram} $name]} {
    set kind table
  } elseif {[regexp {^likelihood_engine} $name]} {
    set kind engine
  } elseif {[regexp {^(front_end|anger_unit|input_stage)} $name]} {
    set kind front
  } elseif {[regexp {^(result_stage|output_queue)} $name]} {
    set kind back
  } elseif {[regexp {^(event_queue|config_unit)} $name]} {
    set kind middle
  } else {
    set kind other
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# supply straps on TopMetal1
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        puts $out "strap [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}

# signal pins, drawn 3 um larger to be seen
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [expr {[$box xMin] - 3000}] [expr {[$box yMin] - 3000}] [expr {[$box xMax] + 3000}] [expr {[$box yMax] + 3000}]"
    }
  }
}
close $out

source [file join [file dirname [info script]] .. flow setup.tcl]

set check $::env(CHECK)
set final $build/final/$design
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build/views"}]
set work $view_dir/check
set netlist $view_dir/$design.v
file mkdir $work

# model against block: setup, hold and clock to output in ns, pin capacitance in pF
set time_tolerance 0.003
set load_tolerance 0.0005

# the hand-off netlist with every corner's SPEF
proc read_hand_off {spefs} {
  global netlist design corner_names
  read_cells
  read_libraries
  without_warnings {
    read_verilog $netlist
    link_design $design
    foreach corner $corner_names spef $spefs {
      read_spef -corner $corner $spef
    }
  }
}

proc write_lines {file lines} {
  set stream [open $file w]
  puts $stream [join $lines \n]
  close $stream
}

# every check lists its misses and fails once at the end
proc report_misses {name misses} {
  foreach miss [lrange $misses 0 19] {
    puts "  $miss"
  }
  if {[llength $misses] > 20} {
    puts "  and [expr {[llength $misses] - 20}] more"
  }
  if {[llength $misses]} {
    utl::error FLW 103 "FAIL $name: [llength $misses] misses."
  }
  puts "PASS $name"
}

# the final database beside the view under check
proc final_block {} {
  global final
  require $final.odb
  set db [odb::dbDatabase_create]
  odb::read_db $db $final.odb
  [$db getChip] getBlock
}

proc read_cells {} {
  global tech_lef cell_lef macro_lefs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# {layer xmin ymin xmax ymax} of boxes, moved by an offset
proc box_list {boxes {dx 0} {dy 0}} {
  lsort [lmap box $boxes {
    list [[$box getTechLayer] getName] [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
      [expr {[$box xMax] - $dx}] [expr {[$box yMax] - $dy}]
  }]
}

# the die edge that a pin shape touches
proc edge {box width height} {
  lassign $box layer xmin ymin xmax ymax
  if {$xmin == 0} {
    return west
  } elseif {$xmax == $width} {
    return east
  } elseif {$ymin == 0} {
    return south
  } elseif {$ymax == $height} {
    return north
  }
  return inside
}

# pin -> {gate diff} from a LEF, the largest value where a pin lists several layers
proc lef_antenna {text} {
  set areas {}
  set macro ""
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro] || [regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
      set key [list $macro $pin $kind]
      if {![dict exists $areas $key] || $value > [dict get $areas $key]} {
        dict set areas $key $value
      }
    }
  }
  return $areas
}

# the worst slack of the paths that a search finds, or - where there is none
proc worst_slack {args} {
  set slacks [lmap path [find_timing_paths {*}$args] {get_property $path slack}]
  expr {[llength $slacks] ? [format %.4f [tcl::mathfunc::min {*}$slacks]] : "-"}
}

# the figures of every port bit at zero port delays: setup and hold at inputs,
# latest and earliest clock to output at outputs
proc port_figures {period} {
  set figures {}
  set clock_ports [clock_ports]
  foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    set late [worst_slack -from $port -path_delay max]
    set early [worst_slack -from $port -path_delay min]
    dict set figures [get_full_name $port] [list input \
      [expr {$late eq "-" ? "-" : $period - $late}] [expr {$early eq "-" ? "-" : -$early}]]
  }
  foreach port [all_outputs] {
    set late [worst_slack -to $port -path_delay max]
    set early [worst_slack -to $port -path_delay min]
    dict set figures [get_full_name $port] [list output [expr {$late eq "-" ? "-" : $period - $late}] $early]
  }
  return $figures
}

proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  lsort -unique $names
}

proc net_load {name} {
  sta::redirect_string_begin
  report_net -digits 6 $name
  set report [sta::redirect_string_end]
  if {![regexp {Total capacitance: (?:[-\d.]+-)?([-\d.]+)} $report -> load]} {
    utl::error FLW 104 "No capacitance reported for net $name."
  }
  return $load
}

switch $check {
  lef {
    set lef $view_dir/$design.lef
    require $final.odb $lef
    read_db $final.odb
    set db [ord::get_db]
    set block [ord::get_db_block]
    without_warnings {
      read_lef -library $lef
    }
    set abstract ""
    foreach lib [$db getLibs] {
      if {[set master [$lib findMaster $design]] ne "NULL"} {
        set abstract $master
        set abstract_lib $lib
      }
    }
    if {$abstract eq ""} {
      utl::error FLW 110 "$lef has no macro $design."
    }
    set misses {}

    # outline
    set die [$block getDieArea]
    set width [$die dx]
    set height [$die dy]
    lassign [$abstract getOrigin] origin_x origin_y
    if {[$abstract getType] ne "BLOCK" || [$abstract getWidth] != $width || [$abstract getHeight] != $height
        || $origin_x != 0 || $origin_y != 0} {
      lappend misses "outline: [$abstract getType] [microns [$abstract getWidth]] x [microns [$abstract getHeight]] um\
        against the die's [microns $width] x [microns $height] um"
    }

    # the antenna areas as OpenROAD read them, from its own copies of the cell
    # libraries and of the abstract
    set cell_areas {}
    foreach lib [$db getLibs] {
      if {$lib eq $abstract_lib} continue
      set copy $work/[$lib getName].lef
      odb::write_lef $lib $copy
      set cell_areas [dict merge $cell_areas [lef_antenna [file_text $copy]]]
    }
    set copy $work/abstract.lef
    odb::write_lef $abstract_lib $copy
    set pin_areas [lef_antenna [file_text $copy]]

    # signal pins: direction, shapes, edge and antenna against the database
    set rows {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set mterm [$abstract findMTerm $name]
      if {$mterm eq "NULL"} {
        lappend misses "$name: missing"
        continue
      }
      if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
        lappend misses "$name: [$mterm getIoType] [$mterm getSigType] against [$bterm getIoType] [$bterm getSigType]"
      }
      set expected [box_list [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]] [$die xMin] [$die yMin]]
      set shapes [box_list [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]]
      if {[$bterm getSigType] in {POWER GROUND}} {
        set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
        set absent [lmap shape $expected {expr {$shape in $shapes ? [continue] : $shape}}]
        if {$layers ne "TopMetal1" || [llength $absent]} {
          lappend misses "$name: supply shapes on $layers, [llength $absent] of the database's missing"
        }
        dict lappend rows $name [list $name [llength $shapes] "[llength $shapes] on $layers" [$mterm getIoType] 0 0]
        continue
      }
      if {$shapes ne $expected} {
        lappend misses "$name: shapes $shapes against $expected"
      }
      set sides [lsort -unique [lmap shape $shapes {edge $shape $width $height}]]
      set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]

      # in_* west, out_* east, the rest south; Metal3 on the side edges, Metal2 on the south
      set planned [switch -glob $name {in_* {list west} out_* {list east} default {list south}}]
      set planned_layer [expr {$planned eq "south" ? "Metal2" : "Metal3"}]
      if {$sides ne $planned || $layers ne $planned_layer} {
        lappend misses "$name: on $sides $layers, planned $planned $planned_layer"
      }

      set gate 0.0
      set diff 0.0
      set net [$bterm getNet]
      foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
        set key [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
        if {[dict exists $cell_areas [list {*}$key GATE]]} {
          set gate [expr {$gate + [dict get $cell_areas [list {*}$key GATE]]}]
        }
        if {[dict exists $cell_areas [list {*}$key DIFF]]} {
          set diff [expr {$diff + [dict get $cell_areas [list {*}$key DIFF]]}]
        }
      }
      foreach kind {GATE DIFF} value [list $gate $diff] {
        set written [expr {[dict exists $pin_areas [list $design $name $kind]] ? [dict get $pin_areas [list $design $name $kind]] : 0.0}]
        if {abs($written - $value) > 0.00005} {
          lappend misses "$name: ANTENNA${kind}AREA $written against [format %.4f $value] from its net"
        }
      }
      set group [regsub {\[\d+\]$} $name {[*]}]
      dict lappend rows $group [list $name 1 "$sides $layers" [$mterm getIoType] $gate $diff]
    }
    foreach mterm [$abstract getMTerms] {
      if {[$block findBTerm [$mterm getName]] eq "NULL"} {
        lappend misses "[$mterm getName]: not in the database"
      }
    }

    # obstructions on every layer from Metal1 to TopMetal1 over the core and the
    # power grid, and nothing at all on TopMetal2
    set core [$block getCoreArea]
    set obstructed {}
    foreach box [$abstract getObstructions] {
      set layer [[$box getTechLayer] getName]
      set covered [expr {[dict exists $obstructed $layer] ? [dict get $obstructed $layer] : [list 1e12 1e12 -1e12 -1e12]}]
      lassign $covered xmin ymin xmax ymax
      dict set obstructed $layer [list [expr {min($xmin, [$box xMin])}] [expr {min($ymin, [$box yMin])}] \
        [expr {max($xmax, [$box xMax])}] [expr {max($ymax, [$box yMax])}]]
    }
    set tech [$db getTech]
    set top [$tech findLayer TopMetal2]
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING"} continue
      set name [$layer getName]
      if {[$layer getRoutingLevel] >= [$top getRoutingLevel]} {
        if {[dict exists $obstructed $name]} {
          lappend misses "$name: obstructed"
        }
        continue
      }
      set need [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
        [expr {[$core xMax] - [$die xMin]}] [expr {[$core yMax] - [$die yMin]}]]
      foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
          foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            lassign $need xmin ymin xmax ymax
            set need [list [expr {min($xmin, [$box xMin] - [$die xMin])}] [expr {min($ymin, [$box yMin] - [$die yMin])}] \
              [expr {max($xmax, [$box xMax] - [$die xMin])}] [expr {max($ymax, [$box yMax] - [$die yMin])}]]
          }
        }
      }
      if {![dict exists $obstructed $name]} {
        lappend misses "$name: no obstruction"
        continue
      }
      lassign [dict get $obstructed $name] xmin ymin xmax ymax
      lassign $need need_xmin need_ymin need_xmax need_ymax
      if {$xmin > $need_xmin || $ymin > $need_ymin || $xmax < $need_xmax || $ymax < $need_ymax} {
        lappend misses "$name: obstruction [lmap value [dict get $obstructed $name] {microns $value}] short of\
          [lmap value $need {microns $value}]"
      }
    }
    foreach mterm [$abstract getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $top} {
            lappend misses "[$mterm getName]: shape on TopMetal2"
          }
        }
      }
    }

    puts [format "%-14s %5s  %-20s %-7s %13s %13s" pins count "edge, layer" dir gate_um2 diff_um2]
    dict for {group members} $rows {
      set places [lsort -unique [lmap row $members {lindex $row 2}]]
      set gates [lsort -real [lmap row $members {lindex $row 4}]]
      set diffs [lsort -real [lmap row $members {lindex $row 5}]]
      puts [format "%-14s %5d  %-20s %-7s %13s %13s" $group [llength $members] [join $places {; }] \
        [lindex $members 0 3] [format "%.4f-%.4f" [lindex $gates 0] [lindex $gates end]] \
        [format "%.4f-%.4f" [lindex $diffs 0] [lindex $diffs end]]]
    }
    puts "obstructed: [lsort [dict keys $obstructed]]"
    report_misses "LEF $lef against $final.odb" $misses
  }

  netlist {
    set kind $::env(NETLIST)
    set file [expr {$kind eq "power" ? "$view_dir/${design}_pg.v" : $netlist}]
    require $file
    read_cells

    # the Liberty cells have no supply pins, so the power netlist links to the
    # LEF alone, which leaves every master without its Liberty cell
    if {$kind eq "power"} {
      suppress_message ORD 2011
    } else {
      read_libraries
    }
    without_warnings {
      read_verilog $file
      link_design $design
    }
    set block [ord::get_db_block]
    set reference [final_block]
    set misses {}

    # ports, the supply ones only in the power netlist
    foreach bterm [$reference getBTerms] {
      set name [$bterm getName]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      set found [$block findBTerm $name]
      if {$supply && $kind ne "power"} {
        if {$found ne "NULL"} {
          lappend misses "$name: supply port in the logic netlist"
        }
      } elseif {$found eq "NULL"} {
        lappend misses "$name: port missing"
      } elseif {[$found getIoType] ne [$bterm getIoType]} {
        lappend misses "$name: [$found getIoType] against [$bterm getIoType]"
      }
    }
    set supplies [llength [lmap bterm [$reference getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? 1 : [continue]}}]]
    set expected [expr {[llength [$reference getBTerms]] - ($kind eq "power" ? 0 : $supplies)}]
    if {[llength [$block getBTerms]] != $expected} {
      lappend misses "[llength [$block getBTerms]] ports, not $expected"
    }

    # every cell with a signal pin (every cell in the power netlist), its master
    # and each pin's net, named after the port where a port is on it
    set kept 0
    set left {}
    foreach inst [$reference getInsts] {
      set master [$inst getMaster]
      set signal [llength [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {^(POWER|GROUND)$}]]
      set found [$block findInst [$inst getName]]
      if {!$signal && $kind ne "power"} {
        dict incr left [$master getName]
        if {$found ne "NULL"} {
          lappend misses "[$inst getName]: physical cell in the logic netlist"
        }
        continue
      }
      incr kept
      if {$found eq "NULL"} {
        lappend misses "[$inst getName]: missing"
        continue
      }
      if {[[$found getMaster] getName] ne [$master getName]} {
        lappend misses "[$inst getName]: [[$found getMaster] getName] against [$master getName]"
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} && $kind ne "power"} continue
        set pin [$found findITerm [$mterm getName]]
        set nets {}
        foreach term [list $iterm $pin] {
          set net [$term getNet]
          if {$net eq "NULL"} {
            lappend nets -
          } elseif {[llength [$net getBTerms]]} {
            lappend nets "port [[lindex [$net getBTerms] 0] getName]"
          } else {
            lappend nets [$net getName]
          }
        }
        if {[lindex $nets 0] ne [lindex $nets 1]} {
          lappend misses "[$inst getName]/[$mterm getName]: on [lindex $nets 1] against [lindex $nets 0]"
        }
      }
    }
    if {[llength [$block getInsts]] != $kept} {
      lappend misses "[llength [$block getInsts]] cells against the database's $kept"
    }
    puts "$file: [llength [$block getBTerms]] ports, $kept cells with their connections"
    dict for {master count} $left {
      puts "  left out: $count $master"
    }
    report_misses "netlist $file against $final.odb" $misses
  }

  spef {
    # every corner's parasitics on the hand-off netlist, each on every net that
    # a cell reads
    set spefs [lmap corner $corner_names {format %s/%s_%s.spef $view_dir $design $corner}]
    require $netlist {*}$spefs
    read_hand_off $spefs
    set misses {}
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set log [sta::redirect_string_end]
    foreach name [regexp -all -line -inline {^ \S+$} $log] {
      if {[llength [get_pins -quiet -of_objects [get_nets [string trim $name]]]]} {
        lappend misses "[string trim $name]: no parasitics"
      }
    }
    set totals {}
    foreach corner $corner_names {
      set scene [sta::find_scene $corner]
      set total 0.0
      foreach net [get_nets *] {
        set total [expr {$total + [$net wire_capacitance $scene max]}]
      }
      dict set totals $corner $total
      puts [format "%-5s wire capacitance %.1f pF over [llength [get_nets *]] nets" $corner [expr {$total * 1e12}]]
    }

    # the capacitance 12% above the typical one at the slow corner, 12% below at the fast one
    foreach {corner factor} {slow 1.12 fast 0.88} {
      set ratio [expr {[dict get $totals $corner] / [dict get $totals typ]}]
      if {abs($ratio - $factor) > 0.002} {
        lappend misses [format "%s: %.4f times the typical wire capacitance, not %.2f" $corner $ratio $factor]
      }
    }
    report_misses "SPEF [join $spefs {, }]" $misses
  }

  block_timing {
    # the block as the model must see it: the corner's libraries and SPEF, mode
    # func without port drivers, and neither derates, uncertainty nor port
    # delays, which the chip adds itself
    set corner $::env(CORNER)
    set mode $::env(MODE)
    set spef $view_dir/${design}_$corner.spef
    set figures_file $work/block_${mode}_$corner.txt
    file delete $figures_file
    require $netlist $spef
    read_cells
    read_one_corner $netlist $corner
    set ::clock_tree_built 1
    set ::views 1
    read_constraints $mode
    foreach type {-cell_delay -net_delay} {
      set_timing_derate -early $type 1.0
      set_timing_derate -late $type 1.0
    }
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    set clock_ports [clock_ports]
    set data_inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
    unset_input_delay $data_inputs
    unset_output_delay [all_outputs]

    # the model holds plain setup arcs, so the bound on the reset wire goes
    unset_path_exceptions -setup -from $data_inputs
    set clock [lindex [all_clocks] 0]
    set_input_delay 0 -clock $clock $data_inputs
    set_output_delay 0 -clock $clock [all_outputs]

    set period [get_property $clock period]
    set lines [list "period $period"]
    foreach port $clock_ports {
      lappend lines "clock $port"
    }

    # input pins without the loads that the constraints put on them, outputs at
    # those loads; the SPEF comes after the loads, since a net keeps its reduced
    # parasitics with the port load that they were first reduced with
    foreach port [all_outputs] {
      lappend lines "load [get_full_name $port] [expr {[sta::port_ext_pin_cap $port max] * 1e12}]"
    }
    set_load -pin_load 0 [all_inputs]
    set_load -wire_load 0 [all_inputs]
    without_warnings {
      read_spef $spef
    }
    dict for {name values} [port_figures $period] {
      lappend lines "port $name [join $values]"
    }
    foreach port [all_inputs] {
      lappend lines "pin [get_full_name $port] [net_load [get_full_name $port]]"
    }
    write_lines $figures_file $lines
    puts "mode $mode, $corner corner: figures of [llength [all_inputs]] inputs and [llength [all_outputs]] outputs in $figures_file"
  }

  model_timing {
    set corner $::env(CORNER)
    set mode $::env(MODE)
    set name ${design}_${mode}_$corner
    set late $view_dir/${name}_late.lib
    set early $view_dir/${name}_early.lib
    set figures_file $work/block_${mode}_$corner.txt
    require $late $early $netlist $figures_file
    set block {}
    set loads {}
    set pins {}
    foreach line [split [string trim [file_text $figures_file]] \n] {
      switch [lindex $line 0] {
        period {set period [lindex $line 1]}
        clock {set clock_name [lindex $line 1]}
        pin {dict set pins [lindex $line 1] [lindex $line 2]}
        load {dict set loads [lindex $line 1] [lindex $line 2]}
        port {dict set block [lindex $line 1] [lrange $line 2 end]}
        default {utl::error FLW 120 "Unread line in $figures_file: $line"}
      }
    }
    if {![info exists period] || ![info exists clock_name] || ![dict size $pins] || ![dict size $block]} {
      utl::error FLW 121 "$figures_file is incomplete."
    }

    # as the chip reads them: the late model for max paths, the early one for min
    read_cells
    define_corners $corner
    without_warnings {
      read_lef $view_dir/$design.lef
      read_liberty -corner $corner -max $late
      read_liberty -corner $corner -min $early
    }
    set libraries {}
    foreach lib [list $late $early] {
      set library [lindex [regexp -inline -line {^library \(([^)]+)\)} [file_text $lib]] 1]
      if {[llength [get_lib_cells -quiet $library/$design]] != 1} {
        utl::error FLW 122 "$lib has no cell $design."
      }
      lappend libraries $library
    }

    # the model in a wrapper with the netlist's ports, against the same clock and loads
    set text [file_text $netlist]
    set ports [lmap {line direction range name} [regexp -all -inline -line \
      {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\w+)\s*;} [string range $text 0 [string first "\n\n" $text]]] {
      list $direction $range $name
    }]
    set wrapper [file tempfile wrapper_file views_check.v]
    puts $wrapper "module views_check ([join [lmap port $ports {lindex $port 2}] {, }]);"
    foreach port $ports {
      puts $wrapper "  [join $port { }];"
    }
    puts $wrapper "  $design block ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    without_warnings {
      read_verilog $wrapper_file
      link_design views_check
    }
    file delete $wrapper_file

    create_clock -name model_clock -period $period [get_ports $clock_name]
    set_propagated_clock [all_clocks]
    set data_inputs [lmap port [all_inputs] {expr {[get_full_name $port] eq $clock_name ? [continue] : $port}}]
    set_input_delay 0 -clock model_clock $data_inputs
    set_output_delay 0 -clock model_clock [all_outputs]
    dict for {name load} $loads {
      set_load $load [get_ports $name]
    }
    set model [port_figures $period]

    # every netlist port in the model with its direction, the clock a clock pin
    set misses {}
    foreach library $libraries {
      foreach port $ports {
        lassign $port direction range name
        set pin [lindex [get_lib_pins -quiet $library/$design/$name] 0]
        if {$pin eq "" || [get_property $pin direction] ne $direction} {
          lappend misses "$name: [expr {$pin eq "" ? "missing" : [get_property $pin direction]}] in $library"
        }
      }
      if {![get_property [get_lib_pins $library/$design/$clock_name] is_clock]} {
        lappend misses "$clock_name: no clock pin in $library"
      }
    }

    # input pin capacitances of both models, then every port bit with its arcs
    set worst_load {0 -}
    foreach library $libraries {
      dict for {name block_load} $pins {
        set model_load [get_property [get_lib_pins $library/$design/$name] capacitance]
        set difference [expr {$model_load - $block_load}]
        if {abs($difference) > $load_tolerance} {
          lappend misses "$name: pin capacitance $model_load pF in $library, $block_load in the block"
        }
        if {abs($difference) >= abs([lindex $worst_load 0])} {
          set worst_load [list $difference $name]
        }
      }
    }
    set worst {}
    dict for {name values} $block {
      set group [regsub {\[\d+\]$} $name {[*]}]
      if {![dict exists $model $name]} {
        lappend misses "$name: not in the model"
        continue
      }
      set model_values [dict get $model $name]
      if {[lindex $model_values 0] ne [lindex $values 0]} {
        lappend misses "$name: [lindex $model_values 0] in the model"
        continue
      }
      foreach index {1 2} label [expr {[lindex $values 0] eq "input" ? {setup hold} : {latest earliest}}] {
        set expected [lindex $values $index]
        set found [lindex $model_values $index]
        if {$expected eq "-" || $found eq "-"} {
          if {$expected ne $found} {
            lappend misses "$name: $label $found in the model, $expected in the block"
          }
          continue
        }
        set difference [expr {$found - $expected}]
        set key [list $group $label]
        if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 2])} {
          dict set worst $key [list $expected $found $difference $name]
        }
        if {abs($difference) > $time_tolerance} {
          lappend misses [format "%s: %s %.4f ns in the model, %.4f in the block" $name $label $found $expected]
        } elseif {$label eq "earliest" && $difference > 0} {
          lappend misses [format "%s: earliest %.4f ns in the model, after the block's %.4f" $name $found $expected]
        }
      }
    }

    set clock_load [dict get $pins $clock_name]
    puts [format "mode %s, %s corner: %s %.4f pF in the block, %+.2f fF in the models; input pins within %.2f fF (%s)" \
      $mode $corner $clock_name $clock_load \
      [expr {([get_property [get_lib_pins [lindex $libraries 0]/$design/$clock_name] capacitance] - $clock_load) * 1000}] \
      [expr {abs([lindex $worst_load 0]) * 1000}] [lindex $worst_load 1]]
    puts [format "%-12s %-9s %10s %10s %10s  %s" ports figure block_ns model_ns diff_ps worst_bit]
    dict for {key values} $worst {
      lassign $values expected found difference name
      puts [format "%-12s %-9s %10.4f %10.4f %10.1f  %s" {*}$key $expected $found [expr {$difference * 1000}] $name]
    }
    report_misses "Liberty $late and $early against the block in mode $mode at the $corner corner" $misses
  }

  sdc_block -
  sdc {
    # the hand-off constraints alone on the hand-off netlist and SPEF, against
    # the block's own constraints read the same way
    set mode $::env(MODE)
    set sdc $view_dir/${design}_$mode.sdc
    set spefs [lmap corner $corner_names {format %s/%s_%s.spef $view_dir $design $corner}]
    set figures_file $work/sdc_block_$mode.txt
    require $netlist {*}$spefs
    if {$check eq "sdc_block"} {
      file delete $figures_file
    } else {
      require $sdc $figures_file
    }
    read_hand_off $spefs

    set misses {}
    if {$check eq "sdc_block"} {
      set ::clock_tree_built 1
      read_constraints $mode
    } else {
      set commands [lsort -unique [regexp -all -inline -line {^\s*[a-z_]+} [file_text $sdc]]]
      foreach command $commands {
        if {[string trim $command] in {source read_sdc include open exec file glob cd}} {
          lappend misses "$sdc: $command reads a file of its own"
        }
      }
      sta::redirect_string_begin
      read_sdc $sdc
      check_setup -verbose
      set log [string trim [sta::redirect_string_end]]
      if {$log ne ""} {
        lappend misses "$sdc: [lindex [split $log \n] 0]"
      }
    }

    # worst slack of every path and of the port paths, by corner
    group_path -name input_paths -from [all_inputs]
    group_path -name output_paths -to [all_outputs]
    set lines {}
    foreach corner $corner_names {
      foreach side {max min} {
        set options [list -corner $corner -path_delay $side -group_path_count 1]
        lappend lines "$corner $side all [worst_slack {*}$options]"
        foreach group {input_paths output_paths} {
          lappend lines "$corner $side $group [worst_slack {*}$options -path_group $group]"
        }
      }
    }
    if {$check eq "sdc_block"} {
      write_lines $figures_file $lines
      puts "mode $mode: the block's constraints timed, [llength $lines] figures in $figures_file"
    } else {
      set expected [split [string trim [file_text $figures_file]] \n]
      if {[llength $expected] != [llength $lines]} {
        lappend misses "$figures_file holds [llength $expected] figures, not [llength $lines]"
      }
      puts [format "%-5s %-4s %-8s %10s %10s" corner path ports block_ns handoff_ns]
      foreach line $lines block_line $expected {
        lassign $line corner side group slack
        puts [format "%-5s %-4s %-8s %10s %10s" $corner $side $group [lindex $block_line 3] $slack]
        if {[lrange $block_line 0 2] ne [lrange $line 0 2]
            || ([lindex $block_line 3] ne $slack && ($slack eq "-" || [lindex $block_line 3] eq "-"
            || abs([lindex $block_line 3] - $slack) > 0.0005))} {
          lappend misses "$corner $side $group: slack $slack against $block_line"
        }
      }
      report_misses "SDC $sdc against the constraints in mode $mode" $misses
    }
  }

  default {
    utl::error FLW 105 "Unknown check $check."
  }
}

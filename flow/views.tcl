source [file join [file dirname [info script]] setup.tcl]

set view $::env(VIEW)
set final $build/final/$design
set out_dir $build/views
set netlist $out_dir/$design.v

switch $view {
  gds {
    require $final.gds $final.odb
    if {[file mtime $final.gds] < [file mtime $final.odb]} {
      utl::error FLW 68 "$final.gds is older than the final database."
    }

    # the final GDS holds every cell of the kit's libraries, and those that the
    # design never places stand beside it as top cells; the copy keeps the
    # design's own tree alone
    set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
    set select_script {
import sys
import klayout.db as db
source, top, out = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
options = db.SaveLayoutOptions()
options.select_cell(layout.cell(top).cell_index())
layout.write(out, options)
}
    set gds $out_dir/$design.gds
    exec $python -c $select_script $final.gds $design $gds
    utl::report "Wrote $gds with the cell tree of $design."
  }

  lef {
    require $final.odb
    read_db $final.odb
    set block [ord::get_db_block]
    set abstract [file tempfile abstract_file views.lef]
    close $abstract
    without_warnings {
      write_abstract_lef -bloat_occupied_layers $abstract_file
    }

    # gate and diffusion areas of every cell pin from the kit's LEF; a pin that
    # repeats its area for several layers counts it once
    set areas {}
    foreach file [concat [list $cell_lef] $macro_lefs] {
      set master ""
      set pin ""
      foreach line [split [file_text $file] \n] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> master] || [regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
        if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
          set key [list $master $pin $kind]
          if {![dict exists $areas $key] || $value > [dict get $areas $key]} {
            dict set areas $key $value
          }
        }
      }
    }

    # per port: the gate area of every cell input on its net, and the diffusion
    # of its drivers and diodes
    set antenna {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set gate 0.0
      set diff 0.0
      set net [$bterm getNet]
      foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
        set master [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $areas [list $master $pin GATE]]} {
          set gate [expr {$gate + [dict get $areas [list $master $pin GATE]]}]
        } elseif {[$iterm isInputSignal] && ![dict exists $areas [list $master $pin DIFF]]} {
          utl::error FLW 62 "$master/$pin on port [$bterm getName] has no antenna area in the LEF."
        }
        if {[dict exists $areas [list $master $pin DIFF]]} {
          set diff [expr {$diff + [dict get $areas [list $master $pin DIFF]]}]
        } elseif {[$iterm isOutputSignal]} {
          utl::error FLW 63 "$master/$pin on port [$bterm getName] has no diffusion area in the LEF."
        }
      }
      dict set antenna [$bterm getName] [list $gate $diff]
    }

    # the areas go without LAYER, so that a chip router counts them for the
    # pin's whole antenna, whatever layer it reaches the pin on
    set lines {}
    set pin ""
    set annotated 0
    foreach line [split [string trimright [file_text $abstract_file]] \n] {
      lappend lines $line
      if {[regexp {^MACRO } $line]} {
        lappend lines "  # the antenna areas carry no LAYER, so each holds for the pin's whole antenna"
      }
      regexp {^\s*PIN\s+(\S+)} $line -> pin
      if {[regexp {^\s*USE SIGNAL ;} $line] && [dict exists $antenna $pin]} {
        lassign [dict get $antenna $pin] gate diff
        if {$diff > 0} {
          lappend lines [format "    ANTENNADIFFAREA %.4f ;" $diff]
        }
        if {$gate > 0} {
          lappend lines "    ANTENNAMODEL OXIDE1 ;" [format "    ANTENNAGATEAREA %.4f ;" $gate]
        }
        incr annotated
      }
    }
    file delete $abstract_file
    if {$annotated != [dict size $antenna]} {
      utl::error FLW 64 "$annotated of [dict size $antenna] signal pins found in the abstract."
    }
    set lef $out_dir/$design.lef
    set stream [open $lef w]
    puts $stream [join $lines \n]
    close $stream
    utl::report "Wrote $lef with antenna areas on $annotated signal pins."
  }

  netlist {
    require $final.odb
    read_db $final.odb

    # cells without a signal pin (fill, decap, tap) carry no logic; antenna
    # diodes stay, since their pin loads the net in the Liberty and the SPEF
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set types [lmap mterm [$master getMTerms] {$mterm getSigType}]
        if {[llength [lsearch -all -inline -not -regexp $types {^(POWER|GROUND)$}]]} continue
        lappend physical [$master getName]
      }
    }
    without_warnings {
      write_verilog -remove_cells $physical $netlist
      write_verilog -include_pwr_gnd $out_dir/${design}_pg.v
    }
    utl::report "Wrote $netlist without [join $physical {, }], and ${design}_pg.v with every cell and its supply."
  }

  spef {
    set corner $::env(CORNER)
    set spef $out_dir/${design}_$corner.spef
    require $final.odb
    read_db $final.odb

    # the kit's extraction rules are nominal; the slow corner takes the
    # capacitance 12% above them and the fast one 12% below. adjust_rc scales by
    # the ratio to the factor of an earlier call, so that a second corner in one
    # session would get 0.88 / 1.12, and each corner has a session of its own
    set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    without_warnings {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $orfs_platform/rcx_patterns.rules
      if {$factor != 1.0} {
        adjust_rc -cc_factor $factor -gndc_factor $factor
      }
      write_spef $spef
    }
    utl::report "Wrote $spef with the capacitance of the rules times $factor."
  }

  liberty {
    set corner $::env(CORNER)
    set mode $::env(MODE)
    set spef $out_dir/${design}_$corner.spef
    require $netlist $spef

    # the gate netlist rather than the database, so that the model has the
    # netlist's ports and no supply pins as signal inputs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
      read_lef $lef
    }

    # this corner alone: with several, each arc takes its worst over all of them
    read_one_corner $netlist $corner

    # the chip drives the ports itself; write_timing_model would count a driving
    # cell into every arc, the clock port's into every setup, hold and output arc
    set ::clock_tree_built 1
    set ::views 1
    read_constraints $mode

    # it would also count the constraints' port loads into the input pin
    # capacitances, and into every clock to output on top of the table's own
    # load. The SPEF comes after the loads are gone, since a net keeps its reduced
    # parasitics with the port load that they were first reduced with
    set_load -pin_load 0 [concat [all_inputs] [all_outputs]]
    set_load -wire_load 0 [concat [all_inputs] [all_outputs]]
    without_warnings {
      read_spef $spef
    }

    # only port bits that nothing reads may go without parasitics
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set log [utl::teeStringEnd]
    foreach name [regexp -all -line -inline {^ \S+$} $log] {
      if {[llength [get_pins -quiet -of_objects [get_nets [string trim $name]]]]} {
        utl::error FLW 66 "[string trim $name] has no parasitics."
      }
    }

    set probe [file tempfile probe_file views.sdc]
    close $probe
    write_sdc -no_timestamp $probe_file
    set kept {}
    foreach line [split [file_text $probe_file] \n] {
      if {[regexp {^set_driving_cell } $line] || ([regexp {^set_load (?:-\S+ )*([0-9.]+) } $line -> load] && $load != 0)} {
        lappend kept $line
      }
    }
    file delete $probe_file
    if {[llength $kept]} {
      utl::error FLW 67 "The constraints keep [llength $kept] port drivers or loads, the first: [lindex $kept 0]"
    }

    # late model for setup at the chip
    set name ${design}_${mode}_$corner
    set late $out_dir/${name}_late.lib
    without_warnings {
      write_timing_model -library_name ${name}_late -cell_name $design $late
    }

    # write_timing_model puts the latest arrival into every clock to output
    # table. The early model moves each table by the lead of the earliest
    # arrival over the latest, per port bit and output edge, measured here
    # without the derates, which the model leaves out as well
    foreach type {-cell_delay -net_delay} {
      set_timing_derate -early $type 1.0
      set_timing_derate -late $type 1.0
    }
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    unset_input_delay [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
    set shifts {}
    foreach port [all_outputs] {
      foreach edge {rise fall} {
        set arrivals {}
        foreach side {min max} {
          set path [lindex [find_timing_paths -${edge}_to $port -path_delay $side] 0]
          if {$path ne ""} {
            lappend arrivals [get_property [lindex [get_property $path points] end] arrival]
          }
        }
        if {[llength $arrivals] == 2} {
          dict set shifts [get_full_name $port] $edge [expr {[lindex $arrivals 0] - [lindex $arrivals 1]}]
        } elseif {[llength $arrivals]} {
          utl::error FLW 69 "[get_full_name $port] has only one of its min and max paths for its $edge edge."
        }
      }
    }

    # early model for hold at the chip
    set lines {}
    set pin ""
    set arc ""
    set table ""
    set moved {}
    foreach line [split [string trimright [file_text $late]] \n] {
      if {[regexp {^library \(} $line]} {
        set line "library (${name}_early) \{"
      }
      regexp {^\s*pin\("([^"]+)"\)} $line -> pin
      regexp {^\s*timing_type : (\S+);} $line -> arc
      regexp {^\s*timing\(\)} $line -> arc
      regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|\w+_constraint)\(} $line -> table
      if {$arc eq "rising_edge" && $table in {cell_rise cell_fall}
          && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
        set edge [string range $table 5 end]
        if {![dict exists $shifts $pin $edge]} {
          utl::error FLW 70 "$late: $pin has a $table table but no measured arrival."
        }
        set shift [dict get $shifts $pin $edge]
        set values [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}]
        set line "$head[join $values ,]$tail"
        dict set moved $pin $edge 1
      }
      lappend lines $line
    }
    dict for {port edges} $shifts {
      foreach edge [dict keys $edges] {
        if {![dict exists $moved $port $edge]} {
          utl::error FLW 71 "$late has no $edge table of a clock to output at $port."
        }
      }
    }
    set early $out_dir/${name}_early.lib
    set stream [open $early w]
    puts $stream [join $lines \n]
    close $stream
    set leads [concat {*}[lmap {port edges} $shifts {dict values $edges}]]
    utl::report [format "Wrote %s and %s, whose %d clock to output tables lead the late ones by %.1f to %.1f ps." \
      $late $early [llength $leads] [expr {-1000 * [tcl::mathfunc::max {*}$leads]}] \
      [expr {-1000 * [tcl::mathfunc::min {*}$leads]}]]
  }

  sdc {
    set mode $::env(MODE)
    set spefs [lmap corner $corner_names {format %s/%s_%s.spef $out_dir $design $corner}]
    require $final.odb {*}$spefs
    read_stage final
    without_warnings {
      foreach corner $corner_names spef $spefs {
        read_spef -corner $corner $spef
      }
    }

    # the budgets count from the register nearest the mean arrival at every corner
    set ::clock_tree_built 1
    read_constraints $mode
    set sdc $out_dir/${design}_$mode.sdc
    without_warnings {
      write_sdc -no_timestamp -digits 4 $sdc
    }
    utl::report "Wrote $sdc."
  }

  default {
    utl::error FLW 65 "Unknown view $view."
  }
}

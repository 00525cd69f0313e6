source [file join [file dirname [info script]] setup.tcl]

set view $::env(VIEW)
set final $build/final/$design
set out_dir $build/views
set spef $out_dir/$design.spef

# the liberty check runs in sta, which has no utl
proc fail {id message} {
  if {[info commands utl::error] ne ""} {
    utl::error FLW $id $message
  }
  error $message
}

proc require {args} {
  foreach file $args {
    if {![file exists $file]} {
      fail 60 "$file is missing."
    }
  }
}

# a warning from any of these steps stops the view, since each one points at a
# mismatch between the views
proc without_warnings {script} {
  utl::teeStringBegin
  uplevel 1 $script
  set log [utl::teeStringEnd]
  set warnings [regexp -all -line -inline {^\[WARNING .*$} $log]
  if {[llength $warnings]} {
    fail 61 "[llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

proc file_text {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  return $text
}

# the gate netlist's ports as {direction range name}, from its module header
proc netlist_ports {header} {
  lmap {line direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\w+)\s*;} $header] {
    list $direction $range $name
  }
}

switch $view {
  lef {
    require $final.odb
    read_db $final.odb
    set lef $out_dir/$design.lef
    without_warnings {
      write_abstract_lef -bloat_occupied_layers $lef
    }

    # every block pin in the abstract, nothing on TopMetal2
    set text [file_text $lef]
    set pins [llength [regexp -all -inline -line {^\s*PIN \S+$} $text]]
    set bterms [llength [[ord::get_db_block] getBTerms]]
    if {$pins != $bterms} {
      fail 62 "The abstract has $pins pins, the database $bterms."
    }
    if {[regexp {LAYER TopMetal2 } $text]} {
      fail 63 "The abstract uses TopMetal2, which is the chip's."
    }
    utl::report "Wrote $lef with $pins pins."
  }

  spef {
    require $final.odb
    read_db $final.odb
    without_warnings {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $orfs_platform/rcx_patterns.rules
      write_spef $spef
    }
  }

  liberty {
    set corner $::env(CORNER)
    require $final.v $spef

    # the gate netlist rather than the database, so that the model has the
    # netlist's ports and no supply pins as signal inputs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
      read_lef $lef
    }

    # this corner alone: with several, each arc takes its worst over all of them
    define_corners $corner
    foreach lib [dict get $corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
    without_warnings {
      read_verilog $final.v
      link_design $design
      read_spef $spef
    }

    # only port bits that nothing reads may go without parasitics
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set log [utl::teeStringEnd]
    foreach name [regexp -all -line -inline {^ \S+$} $log] {
      if {[llength [get_pins -quiet -of_objects [get_nets [string trim $name]]]]} {
        fail 66 "[string trim $name] has no parasitics."
      }
    }

    # the chip drives the ports itself; write_timing_model would count a driving
    # cell into every arc, the clock port's into every setup, hold and output arc
    set ::clock_tree_built 1
    set ::views 1
    read_constraints func
    set probe [file tempfile probe_file views.sdc]
    close $probe
    write_sdc -no_timestamp $probe_file
    set drivers [regexp -all -line -inline {^set_driving_cell .*$} [file_text $probe_file]]
    file delete $probe_file
    if {[llength $drivers]} {
      fail 64 "The constraints set [llength $drivers] driving cells in spite of ::views."
    }

    set lib $out_dir/${design}_$corner.lib
    without_warnings {
      write_timing_model -library_name ${design}_$corner -cell_name $design $lib
    }
    utl::report "Wrote $lib."
  }

  liberty_check {
    set corner $::env(CORNER)
    set lib $out_dir/${design}_$corner.lib
    require $lib $final.v
    read_liberty $lib
    if {[llength [get_lib_cells -quiet */$design]] != 1} {
      fail 70 "$lib has no cell $design."
    }

    # the netlist's port bits, and the bus bits that its cells read or drive
    set text [file_text $final.v]
    set split [string first "\n\n" $text]
    set ports [netlist_ports [string range $text 0 $split]]
    set bits {}
    foreach port $ports {
      lassign $port direction range name
      if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
        for {set bit $low} {$bit <= $high} {incr bit} {
          dict set bits "$name\[$bit\]" $direction
        }
      } else {
        dict set bits $name $direction
      }
    }
    set connected {}
    foreach name [regexp -all -inline {\m\w+\[\d+\]} [string range $text $split end]] {
      dict set connected $name 1
    }

    # the same ports in the model, clk its clock
    set found 0
    foreach pin [get_lib_pins */$design/*] {
      set name [get_name $pin]
      if {![dict exists $bits $name]} continue
      incr found
      if {[get_property $pin direction] ne [dict get $bits $name]} {
        fail 71 "$name is [get_property $pin direction] in the model."
      }
    }
    if {$found != [dict size $bits]} {
      fail 72 "The model has $found of the netlist's [dict size $bits] port bits."
    }
    if {![get_property [get_lib_pins */$design/clk] is_clock]} {
      fail 73 "clk is no clock pin in the model."
    }
    set tree {}
    foreach {match side value} [regexp -all -inline {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)} [file_text $lib]] {
      dict set tree $side $value
    }
    if {[dict size $tree] != 2} {
      fail 74 "The model has no clock tree arcs."
    }

    # the model in a wrapper with the same ports, timed against an edge at clk with
    # the loads of the block's constraints
    set wrapper [file tempfile wrapper_file views_check.v]
    puts $wrapper "module views_check ([join [lmap port $ports {lindex $port 2}] {, }]);"
    foreach port $ports {
      puts $wrapper "  [join $port { }];"
    }
    puts $wrapper "  $design block ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $wrapper_file
    file delete $wrapper_file
    link_design views_check

    # func period
    set period 7.14
    create_clock -name clk -period $period [get_ports clk]
    set_propagated_clock [get_clocks clk]
    set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
    set_output_delay 0 -clock clk [all_outputs]
    set_load 0.010 [get_ports in_ready]
    set_load 0.020 [get_ports {out_* scan_out*}]

    # a path end is gone at the next search, so its slack is read at once
    proc worst_slack {args} {
      set paths [find_timing_paths {*}$args]
      if {![llength $paths]} {
        return ""
      }
      get_property [lindex $paths 0] slack
    }

    # per port bit: setup and hold, or the clock to output at its latest and
    # earliest; bus bits that nothing reads have no arcs, nor have the ports that
    # func holds constant
    set figures {}
    set missing {}
    set implausible {}
    dict for {name direction} $bits {
      set group [regsub {\[\d+\]} $name {[*]}]
      if {$name eq "clk" || $group in {scan_en test_mode scan_out[*]}} continue
      if {$group ne $name && ![dict exists $connected $name]} continue
      if {$direction eq "input"} {
        set late [worst_slack -from [get_ports $name] -path_delay max]
        set early [worst_slack -from [get_ports $name] -path_delay min]
        # the synchronizer takes rst_n without a hold check
        if {$late eq "" || ($early eq "" && $name ne "rst_n")} {
          lappend missing $name
          continue
        }
        set setup [expr {$period - $late}]
        set hold [expr {$early eq "" ? "" : -$early}]
        set row [list $name $setup $hold "" ""]
        if {abs($setup) >= $period || ($hold ne "" && (abs($hold) >= $period || $setup + $hold <= 0))} {
          lappend implausible $name
        }
      } else {
        set late [worst_slack -to [get_ports $name] -path_delay max]
        set early [worst_slack -to [get_ports $name] -path_delay min]
        if {$late eq "" || $early eq ""} {
          lappend missing $name
          continue
        }
        set latest [expr {$period - $late}]
        set row [list $name "" "" $latest $early]
        if {$early <= 0 || $early > $latest || $latest >= $period} {
          lappend implausible $name
        }
      }
      dict lappend figures $group $row
    }
    dict with tree {
      if {$min <= 0 || $min > $max || $max >= $period} {
        lappend implausible clk
      }
    }

    # the largest or smallest figure of a group and its bit
    proc extreme {rows index order} {
      set rows [lsearch -all -inline -not -index $index $rows {}]
      if {![llength $rows]} {
        return {- -}
      }
      set row [lindex [lsort -real $order -index $index $rows] 0]
      list [format %.3f [lindex $row $index]] [lindex $row 0]
    }

    puts [format "%s corner, clock insertion %.3f to %.3f ns" $corner [dict get $tree min] [dict get $tree max]]
    puts [format "%-12s %5s %9s %9s %10s %10s  %s" ports bits setup_ns hold_ns c2q_max_ns c2q_min_ns worst_bit]
    dict for {group rows} $figures {
      lassign [extreme $rows 1 -decreasing] setup setup_bit
      lassign [extreme $rows 2 -decreasing] hold
      lassign [extreme $rows 3 -decreasing] latest latest_bit
      lassign [extreme $rows 4 -increasing] earliest
      puts [format "%-12s %5d %9s %9s %10s %10s  %s" $group [llength $rows] $setup $hold $latest $earliest \
        [expr {$setup ne "-" ? $setup_bit : $latest_bit}]]
    }
    if {[llength $missing]} {
      fail 75 "[llength $missing] ports have no arc, among them [lrange $missing 0 7]."
    }
    if {[llength $implausible]} {
      fail 76 "[llength $implausible] ports have implausible arcs, among them [lrange $implausible 0 7]."
    }
    puts "$lib: every port present, arcs plausible."
  }

  sdc {
    set mode $::env(MODE)
    require $final.odb $spef
    read_stage final
    without_warnings {
      foreach corner $corner_names {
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

  sdc_check {
    set mode $::env(MODE)
    set sdc $out_dir/${design}_$mode.sdc
    require $sdc $final.v

    # the written constraints alone on the gate netlist: every name found, every
    # endpoint constrained
    foreach lib [dict get $corner_libs slow] {
      read_liberty $lib
    }
    read_verilog $final.v
    link_design $design
    sta::redirect_string_begin
    read_sdc $sdc
    check_setup -verbose
    set log [string trim [sta::redirect_string_end]]
    if {$log ne ""} {
      puts $log
      fail 80 "$sdc does not read cleanly on the netlist."
    }
    puts "$sdc: read on the netlist without a warning, every endpoint constrained."
  }

  default {
    fail 65 "Unknown view $view."
  }
}

set design crystal_processor
set flow_dir [file normalize [file dirname [info script]]]
set root [file dirname $flow_dir]

# kit
set pdk [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2
set cell_dir $pdk/libs.ref/sg13g2_stdcell
set sram_dir $pdk/libs.ref/sg13g2_sram
set orfs_platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2

set tech_lef $cell_dir/lef/sg13g2_tech.lef
set cell_lef $cell_dir/lef/sg13g2_stdcell.lef
set macro RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_lefs [list $sram_dir/lef/$macro.lef]

set corner_names {slow typ fast}
dict set corner_libs slow [list $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${macro}_slow_1p08V_125C.lib]
dict set corner_libs typ [list $cell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${macro}_typ_1p20V_25C.lib]
dict set corner_libs fast [list $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${macro}_fast_1p32V_m55C.lib]
set slow_lib [lindex [dict get $corner_libs slow] 0]
set macro_slow_libs [lrange [dict get $corner_libs slow] 1 end]

# placement, the tree, repair and the reports time the standard cells with the flow
# platform's Liberty (revision 0.1.3), as the sign-off does; the kit's own (0.1.4) gives
# each pin capacitance a range, about 10% either way, which read setup 0.17 ns and hold
# up to 0.04 ns worse than the sign-off on the same SPEF. Synthesis keeps the kit's
dict for {corner libs} $corner_libs {
  dict set corner_libs $corner [lmap lib $libs {
    if {[string match sg13g2_stdcell_* [file tail $lib]]} {
      set lib $orfs_platform/lib/[file tail $lib]
    }
    set lib
  }]
}

# cells kept out of repair: clock gates come from the RTL only, and the second
# drive of the flop is left out so that every flop has one scan twin
set dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
}

# synthesis also leaves scan flops, delay cells, ties and physical cells alone
set synth_dont_use [concat {*}[lmap cell [concat $dont_use {
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_antennanp sg13g2_decap_4 sg13g2_decap_8 sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
  sg13g2_tiehi sg13g2_tielo
}] {list -dont_use $cell}]]

# ABC's delay target; below the period, since it sees neither wires nor the flops' own times
set abc_delay_ps [expr {[info exists ::env(ABC_DELAY_PS)] ? $::env(ABC_DELAY_PS) : 5000}]

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "$root/build/$design"}]

if {[info commands read_lef] eq ""} return

# openroad session
set_thread_count $threads

proc read_libraries {} {
  global corner_names corner_libs
  define_corners {*}$corner_names
  foreach corner $corner_names {
    foreach lib [dict get $corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_netlist {netlist} {
  global tech_lef cell_lef macro_lefs design
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_libraries
  read_verilog $netlist
  link_design $design
  set_dont_use $::dont_use
  set_layer_resistances
}

proc read_stage {stage {name ""}} {
  global build design
  if {$name eq ""} {
    set name $design
  }
  read_db $build/$stage/$name.odb
  read_libraries
  set_dont_use $::dont_use
  set_layer_resistances
}

proc set_layer_resistances {} {
  global orfs_platform
  source $orfs_platform/setRC.tcl
}

# modes: func and shift as signed off, implementation is func with scan_en left free
# so that shift paths get hold repair
# a name in the SDC that matches nothing stops the flow
proc read_constraints {{mode implementation}} {
  global root
  set ::MODE $mode
  utl::teeStringBegin
  read_sdc $root/constraints/crystal_processor.sdc
  set log [utl::teeStringEnd]
  set unmatched [regexp -all -line -inline {^.*WARNING STA-\d+.*not found.*$} $log]
  if {[llength $unmatched]} {
    utl::error FLW 30 "[llength $unmatched] names in the constraints match nothing."
  }
  # the kit's fanout limit, which repair keeps only where the constraints name it
  if {$mode eq "implementation"} {
    set_max_fanout 8 [current_design]
  }
}

# the kit allows 2.5 ns of slew, which repair leaves on long nets driven by the
# weakest buffers; repair after global placement works to a tighter limit of its own
set max_slew 0.75

# unclocked registers, unconstrained endpoints, ports without delays and loops stop the flow
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  if {[string trim $log] ne ""} {
    utl::error FLW 31 "The constraints leave paths unchecked."
  }
  utl::report "Every endpoint is constrained."
}

# worst setup paths by group: ports, SRAM reads and writes, and register to register
proc report_timing_groups {file corner} {
  global macro
  set srams [get_cells -filter "ref_name == $macro" *]
  group_path -name sram_read -from $srams
  group_path -name sram_write -to $srams
  group_path -name input_to_reg -from [all_inputs]
  group_path -name reg_to_output -to [all_outputs]

  set summary [format "%-16s %9s %10s %10s" group wns_ns tns_ns endpoints]
  foreach group [lsort [sta::path_group_names]] {
    set worst ""
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_delay max -corner $corner -path_group [list $group] \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
      set slack [get_property $path slack]
      set total [expr {$total + $slack}]
      incr count
    }
    set paths [find_timing_paths -path_delay max -corner $corner -path_group [list $group] -group_path_count 1]
    if {[llength $paths]} {
      set worst [format %.3f [get_property [lindex $paths 0] slack]]
    }
    append summary \n [format "%-16s %9s %10.3f %10d" $group $worst $total $count]
  }
  utl::report $summary

  sta::redirect_file_begin $file
  puts "corner $corner, mode $::MODE\n\n$summary\n"
  report_tns -digits 3
  report_wns -digits 3
  report_worst_slack -min -digits 3
  foreach group [lsort [sta::path_group_names]] {
    puts "\n==== $group"
    report_checks -path_delay max -corner $corner -path_group [list $group] -group_path_count 3 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end

  # failing endpoints by register, bit indices dropped
  set registers {}
  foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0] {
    set name [regsub -all {\[\d+\]} [get_full_name [get_property $path endpoint]] {[*]}]
    set slack [get_property $path slack]
    if {[dict exists $registers $name]} {
      lassign [dict get $registers $name] count worst
      dict set registers $name [list [incr count] [expr {min($worst, $slack)}]]
    } else {
      dict set registers $name [list 1 $slack]
    }
  }
  set stream [open [file rootname $file]_endpoints.rpt w]
  puts $stream [format "%-56s %6s %9s" endpoint count wns_ns]
  foreach item [lsort -real -index {1 1} [lmap {name value} $registers {list $name $value}]] {
    lassign $item name value
    puts $stream [format "%-56s %6d %9.3f" $name {*}$value]
  }
  close $stream
}

proc write_stage {stage {name ""}} {
  global build design
  if {$name eq ""} {
    set name $design
  }
  file mkdir $build/$stage
  write_db $build/$stage/$name.odb
}

# repair_timing strings rebuffer cells one after another on some paths; place-4 had 25
# in a row (3 ns) on a divider path, so every rebuffer that drives or is driven by
# another goes, and later passes repair without buffering
proc remove_rebuffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set chained 0
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        set chained 1
      }
    }
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        set chained 1
      }
    }
    if {$chained} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  utl::report "Removed [llength $names] rebuffer cells in chains."
  return [llength $names]
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc block_macros {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }
}

# the logic band is the widest gap between SRAM rows, in um
proc logic_band {} {
  set spans [lsort -unique -real -index 0 [lmap inst [block_macros] {
    set box [$inst getBBox]
    list [microns [$box yMin]] [microns [$box yMax]]
  }]]
  set best {0 0}
  foreach lower [lrange $spans 0 end-1] upper [lrange $spans 1 end] {
    if {[lindex $upper 0] - [lindex $lower 1] > [lindex $best 1] - [lindex $best 0]} {
      set best [list [lindex $lower 1] [lindex $upper 0]]
    }
  }
  return $best
}

# the middle gap between the west and east SRAM columns, in um
proc middle_gap {} {
  set die [[ord::get_db_block] getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set low [$die xMin]
  set high [$die xMax]
  foreach inst [block_macros] {
    set box [$inst getBBox]
    if {[$box xMax] <= $middle} {
      set low [expr {max($low, [$box xMax])}]
    } elseif {[$box xMin] >= $middle} {
      set high [expr {min($high, [$box xMin])}]
    }
  }
  list [microns $low] [microns $high]
}

# signal pins where release 1.1 has them, from its pin table, so that nothing
# changes for the chip; the supply pins come from the power grid
proc place_kept_pins {table} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set stream [open $table]
  set lines [split [read $stream] \n]
  close $stream
  set bterm ""
  set placed {}
  foreach line $lines {
    if {[regexp {^pin (\S+) (\S+) (\S+)$} $line -> name direction use]} {
      set bterm ""
      if {$use in {POWER GROUND}} continue
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        utl::error FLW 50 "Pin $name of the pin table is not a port of the netlist."
      }
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      set bpin [odb::dbBPin_create $bterm]
      dict set placed $name 1
    } elseif {[regexp {^  port \d+ (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> layer x0 y0 x1 y1]} {
      if {$bterm eq ""} continue
      set shape [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
      odb::dbBox_create $bpin [$tech findLayer $layer] {*}$shape
      $bpin setPlacementStatus FIRM
    } elseif {![regexp {^(#|macro |class |foreign |origin |size |symmetry |$)} $line]} {
      utl::error FLW 51 "Unread line in the pin table: $line"
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [dict exists $placed [$bterm getName]]} continue
    utl::error FLW 52 "Port [$bterm getName] has no place in the pin table."
  }
  utl::report "Placed [dict size $placed] signal pins from the pin table."
}

# every SRAM inside the core, on the placement grid, fixed and apart from the others
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [lindex [$block getRows] 0]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set errors 0
  set macros [block_macros]
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::warn FLW 20 "$name lies outside the core."
      incr errors
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      utl::warn FLW 21 "$name is off the placement grid."
      incr errors
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::warn FLW 22 "$name is not fixed."
      incr errors
    }
    foreach other $macros {
      if {$other eq $inst} break
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::warn FLW 23 "$name overlaps [$other getName]."
        incr errors
      }
    }
  }
  if {$errors} {
    utl::error FLW 24 "$errors illegal SRAM placements."
  }
  utl::report "Placement of [llength $macros] SRAMs is legal."
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_box {rect} {
  format {[%.3f, %.3f, %.3f, %.3f]} [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]
}

# the floorplan and scan facts that scripts/check_floorplan.py holds to the plan,
# read back from the database
proc write_floorplan_report {file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set lines {}
  lappend lines "\"design\": [json_string [$block getName]]"
  lappend lines "\"die\": [json_box [$block getDieArea]]"
  lappend lines "\"core\": [json_box [$block getCoreArea]]"
  foreach property {synth_cell_area macro_area core_utilization} {
    set found [odb::dbDoubleProperty_find $block $property]
    lappend lines "\"$property\": [expr {$found eq "NULL" ? "null" : [$found getValue]}]"
  }
  lappend lines "\"logic_band\": \[[join [logic_band] {, }]\]"
  lappend lines "\"middle_gap\": \[[join [middle_gap] {, }]\]"

  set items {}
  foreach inst [block_macros] {
    lappend items "{\"name\": [json_string [$inst getName]], \"master\": [json_string [[$inst getMaster] getName]], \"box\": [json_box [$inst getBBox]], \"orient\": [json_string [$inst getOrient]], \"status\": [json_string [$inst getPlacementStatus]]}"
  }
  lappend lines "\"macros\": \[\n    [join $items ",\n    "]\]"

  # nearest row and nearest placed cell to any SRAM
  set macros [block_macros]
  set row_gap 1e9
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst $macros {
      set row_gap [expr {min($row_gap, [box_distance $box [$inst getBBox]])}]
    }
  }
  set cell_gap 1e9
  set placed 0
  set unplaced 0
  set cells 0
  set flops 0
  set scan_flops {}
  set plain_flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    if {[$inst isPlaced]} {
      incr placed
      set box [$inst getBBox]
      foreach macro $macros {
        set cell_gap [expr {min($cell_gap, [box_distance $box [$macro getBBox]])}]
      }
    } else {
      incr unplaced
    }
    if {[regexp {^sg13g2_s?df} [$master getName]]} {
      incr flops
      if {[$inst findITerm SCD] ne "NULL"} {
        lappend scan_flops $inst
      } else {
        lappend plain_flops [json_string [$inst getName]]
      }
    }
  }
  lappend lines "\"row_to_macro_um\": [format %.3f [microns $row_gap]]"
  lappend lines "\"cell_to_macro_um\": [expr {$placed ? [format %.3f [microns $cell_gap]] : "null"}]"
  lappend lines "\"cells\": $cells"
  lappend lines "\"placed_cells\": $placed"
  lappend lines "\"flops\": $flops"
  lappend lines "\"scan_flops\": [llength $scan_flops]"
  lappend lines "\"plain_flops\": \[[join $plain_flops {, }]\]"

  set items {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set members 0
    set outside 0
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        incr members
        if {![$inst isPlaced]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] < [$box xMin] || [$cell yMin] < [$box yMin] || [$cell xMax] > [$box xMax] || [$cell yMax] > [$box yMax]} {
          incr outside
        }
      }
    }
    lappend items "{\"name\": [json_string [$region getName]], \"type\": [json_string [$region getRegionType]], \"box\": [json_box $box], \"cells\": $members, \"outside\": $outside}"
  }
  lappend lines "\"regions\": \[\n    [join $items ",\n    "]\]"

  set items {}
  foreach blockage [$block getBlockages] {
    lappend items "{\"box\": [json_box [$blockage getBBox]], \"soft\": [expr {[$blockage isSoft] ? "true" : "false"}]}"
  }
  lappend lines "\"blockages\": \[\n    [join $items ",\n    "]\]"

  set items {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend items "{\"name\": [json_string [$bterm getName]], \"use\": [json_string [$bterm getSigType]], \"layer\": [json_string [[$box getTechLayer] getName]], \"box\": [json_box $box]}"
      }
    }
  }
  lappend lines "\"pins\": \[\n    [join $items ",\n    "]\]"

  set layers {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [[$box getBlockVia] getBottomLayer]
            lappend layers [$via getName] [[[$box getBlockVia] getTopLayer] getName]
          } else {
            lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
          }
        } else {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  lappend lines "\"grid_layers\": \[[join [lmap layer [lsort -unique $layers] {json_string $layer}] {, }]\]"
  set min_layer [$tech findRoutingLayer [$block getMinRoutingLayer]]
  set max_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
  lappend lines "\"routing_layers\": \[[json_string [$min_layer getName]], [json_string [$max_layer getName]]\]"

  # chains, traced from scan_in through SCD pins to the gate on scan_out, across
  # the buffers that repair put on the way
  set items {}
  for {set chain 0} {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
    set net [$scan_in getNet]
    set length 0
    set end ""
    while {$net ne "NULL" && $length <= [llength $scan_flops]} {
      set next ""
      foreach reached [buffered_nets $net] {
        foreach iterm [$reached getITerms] {
          if {[[$iterm getMTerm] getName] eq "SCD"} {
            set next [$iterm getInst]
          } elseif {[[$iterm getInst] getName] eq "scan_chain${chain}_gate" && ![$iterm isOutputSignal]} {
            foreach output [buffered_nets [[[$iterm getInst] findITerm X] getNet]] {
              foreach bterm [$output getBTerms] {
                set end [$bterm getName]
              }
            }
          }
        }
      }
      if {$next eq ""} break
      incr length
      set net [[$next findITerm Q] getNet]
    }
    lappend items "{\"in\": [json_string [$scan_in getName]], \"out\": [json_string $end], \"length\": $length}"
  }
  lappend lines "\"chains\": \[\n    [join $items ",\n    "]\]"

  set stream [open $file w]
  puts $stream "{\n  [join $lines ",\n  "]\n}"
  close $stream
}

# a net and every net behind the buffers and delay cells that it drives
proc buffered_nets {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {$current eq "NULL" || $current in $found} continue
    lappend found $current
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

proc box_distance {first second} {
  set dx [expr {max(0, max([$first xMin] - [$second xMax], [$second xMin] - [$first xMax]))}]
  set dy [expr {max(0, max([$first yMin] - [$second yMax], [$second yMin] - [$first yMax]))}]
  expr {max($dx, $dy)}
}

# hand-off views and their checks
proc require {args} {
  foreach file $args {
    if {![file exists $file]} {
      utl::error FLW 60 "$file is missing."
    }
  }
}

# a warning while a view is written or read back stops it, since each one points
# at a mismatch between the views
proc without_warnings {script} {
  utl::teeStringBegin
  uplevel 1 $script
  set log [utl::teeStringEnd]
  set warnings [regexp -all -line -inline {^\[WARNING .*$} $log]
  if {[llength $warnings]} {
    utl::error FLW 61 "[llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

proc file_text {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  return $text
}

# a gate netlist with the libraries of one corner alone
proc read_one_corner {netlist corner} {
  global corner_libs design
  define_corners $corner
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
  without_warnings {
    read_verilog $netlist
    link_design $design
  }
}

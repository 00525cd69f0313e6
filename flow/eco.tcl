source [file join [file dirname [info script]] setup.tcl]

read_stage route
set ::clock_tree_built 1
read_constraints
set_max_transition $max_slew [current_design]

# parasitics of the routed wires
set spef $build/eco/$design.spef
file mkdir $build/eco
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $orfs_platform/rcx_patterns.rules
write_spef $spef
foreach corner $corner_names {
  read_spef -corner $corner $spef
}
report_timing_groups $build/eco/timing_routed.rpt slow

# a round of repair only where the routed design misses setup or hold
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::report [format "Routed worst slack: setup %.3f ns, hold %.3f ns" $setup $hold]
if {$setup < 0 || $hold < 0} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  if {$setup < 0} {
    repair_timing -setup -skip_last_gasp
  }
  if {$hold < 0} {
    repair_timing -hold -hold_margin 0.03
  }
  detailed_placement

  # nets of every new, resized or moved cell are routed afresh
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  utl::report "Rerouting $touched nets."
  global_route -end_incremental
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $build/eco/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1
}

write_stage eco

source [file join [file dirname [info script]] setup.tcl]

read_stage route
set ::clock_tree_built 1
read_constraints
set_max_transition $max_slew [current_design]

# written ahead of extraction, which drops the router's patches
write_stage eco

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

# slack and antennas are reported only: repair_timing on the routed database stops
# with RSZ-0074 after global_route -start_incremental, and buffer removal crashes it;
# repair_antennas moves cells under their wires, and detailed_route then stops with DRT-1010
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set antennas [check_antennas -report_file $build/eco/antenna_routed.rpt]
utl::report [format "Routed worst slack: setup %.3f ns, hold %.3f ns, %d antenna violations" $setup $hold $antennas]

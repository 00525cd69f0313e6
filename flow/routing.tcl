source [file join [file dirname [info script]] setup.tcl]

# the router's final congestion table, and the total overflow from its last line
proc report_overflow {log file} {
  set lines [split $log \n]
  set first [lsearch -regexp $lines {Final congestion report:}]
  set last [lsearch -start $first -regexp $lines {^Total\s}]
  set overflow [lindex [lindex $lines $last] end]
  set stream [open $file w]
  puts $stream [join [lrange $lines $first $last] \n]
  close $stream
  utl::report "Global routing overflow: $overflow"
  return $overflow
}

set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "global"}]

if {$step eq "global"} {
  read_stage cts
  set ::clock_tree_built 1
  read_constraints

  # Metal2 and Metal3 keep room for pin access; Metal1 carries little more than that
  set_global_routing_layer_adjustment Metal1 0.80
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.50
  set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

  utl::teeStringBegin
  global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $build/route/congestion.rpt
  set log [utl::teeStringEnd]
  report_overflow $log $build/route/overflow.rpt

  estimate_parasitics -global_routing
  report_timing_groups $build/route/timing_global_before_repair.rpt slow

  # repair with the router's parasitics, since route-1 read 0.45 ns worse after
  # routing than the estimate at the tree; the moved cells are legalized and
  # their nets routed again after each step
  set_max_transition $max_slew [current_design]
  repair_design -slew_margin 10 -cap_margin 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  # buffer removal with global routes in place crashes in the router's net removal
  # (signal 11 in GlobalRouter::removeNet), so this pass keeps every buffer
  repair_timing -setup -skip_last_gasp -setup_margin 0.05 -skip_buffer_removal
  repair_timing -hold -hold_margin 0.05 -skip_buffer_removal
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  check_placement -verbose
  estimate_parasitics -global_routing

  write_stage route global
  report_timing_groups $build/route/timing_global.rpt slow
  exit
}

read_stage route global
set ::clock_tree_built 1
read_constraints

# diodes first, since they are legalized among the cells and fill would leave them no room;
# with a margin, since the router's layers differ from the global route's
repair_antennas -iterations 5 -ratio_margin 30

# fill goes in ahead of the router, which then sees it; no decap, whose Metal1 breaks spacing
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# layers Metal1 to TopMetal1, as set in the floorplan
detailed_route -output_drc $build/route/drc.rpt -output_maze $build/route/maze.log -verbose 1
check_antennas -report_file $build/route/antenna.rpt

write_stage route

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

set density 0.60
set step [expr {[info exists ::env(PLACE_STEP)] ? $::env(PLACE_STEP) : "global"}]

if {$step eq "global"} {
  read_stage floorplan
  read_constraints

  # pins follow the cells, then the cells follow the pins; timing only weights the
  # nets here, since buffers that the resizer would add join no fence and pile up
  global_placement -skip_io -density $density
  constrain_pins
  place_pins -hor_layers Metal3 -ver_layers Metal2
  global_placement -timing_driven -keep_resize_below_overflow 0 -routability_driven -density $density
  stitch_scan_chains 8

  # checks
  check_macros
  foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
  }
  check_constraints

  write_stage place global
  write_floorplan_report $build/place/global.json
  exit
}

read_stage place global
read_constraints
set_max_transition $max_slew [current_design]

# the fences go: repair buffers join no group
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
# a buffer at every port but the clock, which the electrical sign-off asks for and
# which keeps the chip's wire apart from the block's logic
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_last_gasp
if {[remove_rebuffer_chains]} {
  estimate_parasitics -placement
  repair_timing -setup -skip_last_gasp -skip_buffering
}
detailed_placement
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_constraints

write_stage place
write_floorplan_report $build/place/place.json

# slow corner, functional mode, ideal clock
read_constraints func
estimate_parasitics -placement
report_timing_groups $build/place/timing.rpt slow
report_power -corner typ > $build/place/power.rpt

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/ties.tcl

set density 0.60
set step [expr {[info exists ::env(PLACE_STEP)] ? $::env(PLACE_STEP) : "global"}]

if {$step eq "global"} {
  read_stage floorplan
  read_constraints

  # timing only weights the nets here, since buffers that the resizer would add
  # join no fence and pile up
  global_placement -timing_driven -keep_resize_below_overflow 0 -routability_driven -density $density
  stitch_scan_chains 8
  share_ties $build/place/global_ties.rpt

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

# read registers at their SRAM pins
# an SRAM output drives at most 64 fF, about 350 um of wire, and the placer draws some
# read registers towards the multipliers; one more than 100 um from its pin goes back
# to it, just outside the SRAM's pin edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach sram [block_macros] {
  set box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
      set y [expr {[$box yMin] - 8 * $dbu}]
    } else {
      set y [expr {[$box yMax] + 4 * $dbu}]
    }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set register [$sink getInst]
      lassign [$register getLocation] x0 y0
      if {abs($x0 - $pin_x) + abs($y0 - $y) > 100 * $dbu} {
        $register setLocation $pin_x $y
        incr moved
      }
    }
  }
}
utl::report "Moved $moved read registers back to their SRAM pins."
rejoin_ties $build/place/ties.rpt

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

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

# each round repairs the database of the round before, the first that of the routing
# or of the stage named by ECO_FROM
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
if {$round == 1} {
  read_stage [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
} else {
  read_stage eco round[expr {$round - 1}]
}
set stem $build/eco/round$round
file mkdir $build/eco
define_process_corner -ext_model_index 0 X

# extraction drops the router's patches from the database, so the routed database is
# extracted in a session of its own and read again for the repair
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "repair"}]
if {$step eq "extract"} {
  extract_corners ${stem}_routed
} else {
  read_corners ${stem}_routed
}

# the constraints pick the register nearest the mean clock arrival as the reference of
# the port delays, so they are read on the extracted parasitics as in the sign-off;
# read before them, the reference moved port slacks by up to 0.03 ns. The SPEFs are
# read again after them, since set_load does not reach a net that was timed before
set ::clock_tree_built 1
read_constraints
set_max_transition $max_slew [current_design]
read_corners ${stem}_routed

if {$step eq "extract"} {
  report_timing_groups ${stem}_timing_routed.rpt slow
  report_slack "Round $round, routed"
  exit
}

# cells as routed
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set placed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# repair on the extracted parasitics, with the changed nets estimated on their global
# routes; setup repair only sizes and swaps, since rebuffering stopped on a net that
# the global router could not rebuild (RSZ-0074)
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10

# the nets that repair_design makes have no parasitics until they are routed, so its
# buffers are sized by the span of their loads; in route-4 a sg13g2_buf_1 that it
# added to split eight loads drove 0.34 pF after routing (1.56 ns)
foreach inst [$block getInsts] {
  if {[info exists placed([$inst getName])]} continue
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master]} continue
  set box [[[$inst findITerm X] getNet] getTermBBox]
  set span [microns [expr {[$box dx] + [$box dy]}]]
  set cell [expr {$span > 300 ? "sg13g2_buf_8" : ($span > 100 ? "sg13g2_buf_4" : "")}]
  if {$cell ne "" && $cell ne $master && [string range $master end-1 end] ni {_8 16}} {
    replace_cell [get_cells [$inst getName]] $cell
  }
}

# the setup margin is the extraction's agreement with the sign-off (0.03 ns) and what the
# reroute after repair takes back, up to 0.13 ns in route-7 and extract-1, so that 0.03 ns
# ended at -0.064 ns. Hold keeps 0.04 ns, since repair stops short of its own margin (0.02
# ns left +0.009 ns in route-7) and release 1.1's worst hold at sign-off was +0.042 ns
repair_timing -setup -skip_last_gasp -skip_buffering -skip_buffer_removal -setup_margin 0.16
repair_timing -hold -hold_margin 0.04 -skip_buffer_removal
detailed_placement

# nets to route again: those of changed or moved cells, and every net at an SRAM or a
# port pin, whose off-grid jogs the router cannot read back (DRT-1010)
set nets [pin_nets]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[info exists placed($name)] && $placed($name) eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
clear_wires $nets
utl::report "Routing [dict size $nets] nets again."
global_route -end_incremental
detailed_route -output_drc ${stem}_drc.rpt -verbose 1

# antennas
# the rerouted nets had no antenna repair; diodes go in, the SRAM and port nets are
# cleared again for the reason above, and the router runs again, in the last round
if {$round == $rounds} {
  set violations [check_antennas]
  for {set pass 1} {$pass <= 3 && $violations > 0} {incr pass} {
    repair_antennas -ratio_margin 30
    clear_wires [pin_nets]
    detailed_route -output_drc ${stem}_drc_antenna_$pass.rpt -verbose 1
    set violations [check_antennas]
    utl::report "Antenna pass $pass: $violations nets over the ratio."
  }
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas -report_file ${stem}_antenna.rpt

write_stage eco round$round
if {$round == $rounds} {
  write_stage eco
}

extract_corners ${stem}_final
report_timing_groups ${stem}_timing.rpt slow
report_slack "Round $round, repaired"
report_sram_outputs
if {$round == $rounds} {
  file copy -force ${stem}_final_typ.spef $build/eco/$design.spef
  foreach corner {typ slow fast} {
    file copy -force ${stem}_final_$corner.spef $build/eco/${design}_$corner.spef
  }
}

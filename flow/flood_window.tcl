source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

# release 1.0's final database, after its repair rounds and fill
read_db $::env(ECO_START)
read_libraries
set_dont_use $::dont_use
set_layer_resistances
set ::clock_tree_built 1
read_constraints
foreach corner {typ slow fast} {
  read_spef -corner $corner [format $::env(ECO_SPEF) $corner]
}
file mkdir $build/edit
set report_file $build/edit/edit.json

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set placed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  set status([$inst getName]) [$inst getPlacementStatus]
}

proc fail {message} {
  utl::error FLW 60 $message
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  fail "Net [$net getName] has no driver."
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_diode {iterm} {
  string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]
}

# loads that count for fanout: input pins other than antenna diodes
proc sinks {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode $iterm]} {
      lappend result $iterm
    }
  }
  return $result
}

# an input port's logic hangs behind its port buffer, and any hold cells before it
proc port_net {bterm} {
  set net [$bterm getNet]
  while {1} {
    set loads [sinks $net]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm X] getNet]
  }
  if {$net eq [$bterm getNet]} {
    fail "Port [$bterm getName] has no port buffer."
  }
  return $net
}

# every net touched by the ECO is routed again
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}
proc connect {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

remove_fillers
global_route -start_incremental

# the cones, from scripts/eco_cones.py
source $::env(ECO_CONES)
set added {}

# nets where the cones end, found by their drivers' names
foreach leaf $eco_leaves {
  lassign $leaf key kind name pin
  switch $kind {
    inst {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail "No instance $name in the database."
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        fail "$name/$pin is not connected."
      }
      set net_of($key) $net
    }
    port {
      set net_of($key) [port_net [$block findBTerm $name]]
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        fail "No net $name in the database."
      }
      set net_of($key) $net
    }
    new {
      set new_leaf($name) $key
    }
    default {
      fail "Unknown leaf kind $kind."
    }
  }
}

# new flops, as scan flops like every other, with a tie on the reset pin as the flow gives each
set tie_master [$db findMaster sg13g2_tiehi]
foreach flop $eco_flops {
  lassign $flop name master d_key q_name gate gate_pin
  regsub {^sg13g2_dfrbpq_} $master sg13g2_sdfrbpq_ scan_master
  if {[$block findInst $name] ne "NULL" || [$block findNet $q_name] ne "NULL"} {
    fail "$name or $q_name is already in the database."
  }
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  set q_net [odb::dbNet_create $block $q_name]
  [$inst findITerm Q] connect $q_net
  touch $q_net
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_tie_net]
  [$tie findITerm L_HI] connect $tie_net
  [$inst findITerm RESET_B] connect $tie_net
  lappend added $inst $tie
  set flop_tie($name) $tie
  set flop_gate($name) $gate
  if {[info exists new_leaf($name)]} {
    set net_of($new_leaf($name)) $q_net
  }
}

# a changed net keeps its name and loads and gets the cone as its new driver
foreach root $eco_roots {
  lassign $root kind name key
  if {$kind ne "net"} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "No net $name in the database."
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old_driver([[$iterm getInst] getName]) 1
      $iterm disconnect
    }
  }
  touch $net
  set net_of($key) $net
}

# cone cells and their own nets
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    fail "Could not create $name ($master)."
  }
  lappend added $inst
  foreach {pin key} $pins {
    if {![info exists net_of($key)]} {
      if {[$block findNet $key] ne "NULL"} {
        fail "Net $key is already in the database."
      }
      set net_of($key) [odb::dbNet_create $block $key]
    }
    [$inst findITerm $pin] connect $net_of($key)
    touch $net_of($key)
  }
}

# the new and changed flops take their next state from the cones
foreach root $eco_roots {
  lassign $root kind name key
  if {$kind ne "flop"} continue
  set inst [$block findInst $name]
  set iterm [$inst findITerm D]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    foreach driver [$old_net getITerms] {
      if {[$driver isOutputSignal]} {
        set old_driver([[$driver getInst] getName]) 1
      }
    }
  }
  connect $iterm $net_of($key)
}

# every new net has one driver
foreach key [array names net_of] {
  set drivers 0
  foreach iterm [$net_of($key) getITerms] {
    incr drivers [$iterm isOutputSignal]
  }
  incr drivers [llength [$net_of($key) getBTerms]]
  if {$drivers != 1} {
    fail "Net [$net_of($key) getName] has $drivers drivers."
  }
}

# cells that now drive nothing go, with the diodes on their nets; a cell goes only
# when none of its outputs has a load left
set removed {}
set candidates [array names old_driver]
while {[llength $candidates]} {
  set name [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(s?dfrbp|sdfbbp|s?lgcp|fill|decap|antenna)} $master]} continue
  set dead 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [sinks $net]] || [llength [$net getBTerms]]} {
        set dead 0
      }
    }
  }
  if {!$dead} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    touch $net
    if {[$iterm isInputSignal]} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend candidates [[$driver getInst] getName]
        }
      }
    } else {
      foreach load [$net getITerms] {
        if {[is_diode $load]} {
          lappend removed [list [[$load getInst] getName] [[[$load getInst] getMaster] getName]]
          odb::dbInst_destroy [$load getInst]
        }
      }
    }
  }
  lappend removed [list $name $master]
  odb::dbInst_destroy $inst
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
utl::report "Added [llength $added] cells, removed [llength $removed]."

# first places: each new cell at the mean of the pins that it connects, the new
# cells' own places found by a few rounds of averaging
proc neighbours {inst} {
  global is_new
  set fixed {}
  set moving {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      set others [$net getITerms]
    } else {
      set others {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend others $other
        }
      }
      if {[llength $others] == 0} {
        lappend fixed [driver_point $net]
      }
    }
    foreach other $others {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [is_diode $other]} continue
      if {[info exists is_new([$neighbour getName])]} {
        lappend moving [$neighbour getName]
      } else {
        lappend fixed [center $neighbour]
      }
    }
  }
  list $fixed $moving
}

foreach inst $added {
  set is_new([$inst getName]) 1
}
set all_fixed {}
foreach inst $added {
  lassign [neighbours $inst] fixed moving
  set links([$inst getName]) [list $fixed $moving]
  lappend all_fixed {*}$fixed
}
set sum_x 0
set sum_y 0
foreach point $all_fixed {
  incr sum_x [lindex $point 0]
  incr sum_y [lindex $point 1]
}
set middle [list [expr {$sum_x / [llength $all_fixed]}] [expr {$sum_y / [llength $all_fixed]}]]
foreach inst $added {
  set where([$inst getName]) $middle
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $added {
    set name [$inst getName]
    lassign $links($name) fixed moving
    set points $fixed
    foreach other $moving {
      lappend points $where($other)
    }
    if {[llength $points] == 0} continue
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set where($name) [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

# each new flop's clock: the nearest leaf net of its bank's tree with fewer than
# eight sinks, never the gate's output, which would clock it about 1 ns early; the
# tree runs through buffers and the balancing delay cell below the gate
proc tree_nets {root} {
  set nets [list $root]
  set result {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend result $net
    foreach iterm [sinks $net] {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $result
}

set clock_report {}
foreach flop $eco_flops {
  lassign $flop name master d_key q_name gate gate_pin
  set gate_inst [$block findInst $gate]
  if {$gate_inst eq "NULL"} {
    fail "No clock gate $gate in the database."
  }
  set root [[$gate_inst findITerm $gate_pin] getNet]
  set best ""
  foreach net [lrange [tree_nets $root] 1 end] {
    set loads [sinks $net]
    set flops 0
    foreach iterm $loads {
      incr flops [string match CLK [[$iterm getMTerm] getName]]
    }
    if {$flops == 0 || [llength [$net getITerms]] - 1 >= 8} continue
    set span [distance [driver_point $net] $where($name)]
    if {$best eq "" || $span < [lindex $best 1]} {
      set best [list $net $span]
    }
  }
  if {$best eq ""} {
    fail "The tree of $gate has no leaf with fewer than eight sinks."
  }
  set leaf [lindex $best 0]
  set inst [$block findInst $name]
  connect [$inst findITerm CLK] $leaf
  set where($name) [list [expr {([lindex $where($name) 0] + [lindex [driver_point $leaf] 0]) / 2}] \
                         [expr {([lindex $where($name) 1] + [lindex [driver_point $leaf] 1]) / 2}]]
  lappend clock_report [dict create flop $name gate $gate leaf [$leaf getName] \
    sinks_before [expr {[llength [sinks $leaf]] - 1}]]
  utl::report "$name clocked from [$leaf getName] ([expr {[llength [sinks $leaf]] - 1}] sinks before)."
}

# scan chains as built: from each scan input, through scan flops and the buffers and
# hold cells on their scan paths, to the gate that ends the chain. A scan flop's
# output also feeds its logic, so the next scan pin is searched through buffers,
# and there must be exactly one
proc next_scan_pin {net index} {
  set nets [list $net]
  set found {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[lsearch -exact $seen $net] >= 0} continue
    lappend seen $net
    foreach iterm [sinks $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst $iterm]
      } elseif {[$inst getName] eq "scan_chain${index}_gate"} {
        lappend found [list end $inst $iterm]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 61 "Chain $index has [llength $found] next scan pins after net [[lindex $seen 0] getName]."
  }
  lindex $found 0
}

proc trace_chain {index} {
  global block
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set members {}
  while {1} {
    lassign [next_scan_pin $net $index] kind inst iterm
    if {$kind eq "end"} {
      lappend members [list "" $iterm]
      return $members
    }
    lappend members [list $inst $iterm]
    set net [[$inst findITerm Q] getNet]
    if {[llength $members] > 100000} {
      utl::error FLW 62 "Chain $index does not end."
    }
  }
}

set chain_count 8
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chains($chain) [trace_chain $chain]
}
proc nearest_member {chain point} {
  global chains
  set best ""
  set index 0
  foreach member [lrange $chains($chain) 0 end-1] {
    set span [distance [center [lindex $member 0]] $point]
    if {$best eq "" || $span < [lindex $best 1]} {
      set best [list $index $span]
    }
    incr index
  }
  return $best
}

# balance first: chains 4 to 7 are one flop shorter, so four new flops go one to
# each of them, and the fifth to its nearest chain; of those choices the one with
# the least total distance is taken
set names [lmap flop $eco_flops {lindex $flop 0}]
foreach name $names {
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set near($name,$chain) [nearest_member $chain $where($name)]
  }
}
proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    set rest [lsearch -all -inline -exact -not $items $item]
    foreach tail [permutations $rest] {
      lappend result [concat [list $item] $tail]
    }
  }
  return $result
}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {[llength $chains($chain)] - 1}]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set short_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[lindex $lengths $chain] == $shortest} {
    lappend short_chains $chain
  }
}
if {[llength $short_chains] != [llength $names] - 1} {
  fail "Chains of $lengths flops: the balance rule expects [expr {[llength $names] - 1}] short ones."
}
set best ""
foreach fifth $names {
  set others [lsearch -all -inline -exact -not $names $fifth]
  set fifth_chain ""
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$fifth_chain eq "" || [lindex $near($fifth,$chain) 1] < [lindex $near($fifth,$fifth_chain) 1]} {
      set fifth_chain $chain
    }
  }
  foreach order [permutations $others] {
    set total [lindex $near($fifth,$fifth_chain) 1]
    set choice [list $fifth $fifth_chain]
    foreach name $order chain $short_chains {
      set total [expr {$total + [lindex $near($name,$chain) 1]}]
      lappend choice $name $chain
    }
    if {$best eq "" || $total < [lindex $best 0]} {
      set best [list $total $choice]
    }
  }
}

# each flop goes in after the nearest member of its chain, so that the scan path
# from that member, with any hold cells on it, now ends at the new flop
set scan_report {}
foreach {name chain} [lindex $best 1] {
  set index [lindex [nearest_member $chain $where($name)] 0]
  set member [lindex [lindex $chains($chain) $index] 0]
  set next_input [lindex [lindex $chains($chain) [expr {$index + 1}]] 1]
  set inst [$block findInst $name]
  set scan_net [$next_input getNet]
  connect $next_input [[$inst findITerm Q] getNet]
  connect [$inst findITerm SCD] $scan_net
  connect [$inst findITerm SCE] [[$member findITerm SCE] getNet]
  set chains($chain) [trace_chain $chain]
  lappend scan_report [dict create flop $name chain $chain after [$member getName]]
  utl::report "$name joins chain $chain after [$member getName]."
}
set chain_report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chain_report [dict create in "scan_in\[$chain\]" out "scan_out\[$chain\]" \
    length [expr {[llength $chains($chain)] - 1}]]
}

# places: the ties beside their flops, then the new cells legalized with every other
# cell locked, so that nothing else moves
foreach name $names {
  set where(${name}_tie) $where($name)
}
foreach inst $added {
  lassign $where([$inst getName]) x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {![info exists is_new([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists status($name)]} {
    $inst setPlacementStatus $status($name)
  }
}
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists placed($name)] && $placed($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved} {
  fail "$moved cells of the start database moved in legalization."
}

# route as the repair rounds do: the touched nets, and every net at an SRAM or a
# port pin, whose off-grid jogs the router cannot read back (DRT-1010)
set nets [pin_nets]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
dict for {name net} $touched {
  dict set nets $name $net
}
clear_wires $nets
utl::report "Routing [dict size $nets] nets again, [dict size $touched] of them touched by the change."
global_route -end_incremental
detailed_route -output_drc $build/edit/drc.rpt -verbose 1

# the clock tree's cells are held in place, so that the legalization of the repair
# rounds that follow moves none of them; in a trial they shifted by up to 4 um
proc clock_tree_cells {} {
  global block
  set nets [list [[$block findBTerm clk] getNet]]
  set cells {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [sinks $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[regexp {^sg13g2_s?lgcp} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      lappend cells $inst
    }
  }
  return $cells
}
set tree_cells [clock_tree_cells]
foreach inst $tree_cells {
  $inst setPlacementStatus FIRM
}
utl::report "Held [llength $tree_cells] clock tree cells in place."

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_stage edit

# report and chain lengths for the scan shift check
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
proc json_object {pairs} {
  set fields {}
  foreach {name value} $pairs {
    lappend fields "[json_string $name]: $value"
  }
  return "{[join $fields {, }]}"
}
set added_json [lmap inst $added {format {[%s, %s]} [json_string [$inst getName]] [json_string [[$inst getMaster] getName]]}]
set removed_json [lmap cell $removed {format {[%s, %s]} [json_string [lindex $cell 0]] [json_string [lindex $cell 1]]}]
set clock_json [lmap entry $clock_report {json_object [list flop [json_string [dict get $entry flop]] \
  gate [json_string [dict get $entry gate]] leaf [json_string [dict get $entry leaf]] \
  sinks_before [dict get $entry sinks_before]]}]
set scan_json [lmap entry $scan_report {json_object [list flop [json_string [dict get $entry flop]] \
  chain [dict get $entry chain] after [json_string [dict get $entry after]]]}]
set chain_json [lmap entry $chain_report {json_object [list in [json_string [dict get $entry in]] \
  out [json_string [dict get $entry out]] length [dict get $entry length]]}]
set file [open $report_file w]
puts $file [json_object [list added "\[[join $added_json {, }]\]" removed "\[[join $removed_json {, }]\]" \
  touched_nets [dict size $touched] routed_nets [dict size $nets] clock "\[[join $clock_json {, }]\]" \
  scan "\[[join $scan_json {, }]\]" chains "\[[join $chain_json {, }]\]"]]
close $file
utl::report "Wrote $report_file"

source [file join [file dirname [info script]] setup.tcl]

# the latest rising clock arrival at a pin; enables reach the gated clock pins as
# data through the clock gates, so only clock paths count
proc clock_arrival {pin} {
  set worst ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![string match "*(clock *" [$path tag]]} continue
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$worst eq "" || $arrival > $worst} {
      set worst $arrival
    }
  }
  $paths finish
  return $worst
}

# clock arrival at every register and SRAM clock pin, late at the given corner
proc report_clock_tree {file corner} {
  global macro
  sta::worst_slack_cmd max
  set arrivals {}
  set sram_arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro} continue
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }

  # an SRAM's clock pin is timed through its arcs to A_DOUT, so its arrival is
  # taken at the gate that drives it
  foreach pin [get_pins -quiet */A_CLK] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set arrival [clock_arrival $driver]
    if {$arrival ne ""} {
      lappend sram_arrivals [list [get_full_name $pin] $arrival]
    }
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  if {!$count} {
    utl::error FLW 40 "No clock arrival found at any register."
  }
  set low [lindex $arrivals 0]
  set high [lindex $arrivals end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
      incr buffers
    }
  }
  set lines [list "clock tree, late arrivals at the $corner corner (ns)" \
    [format "registers %d, insertion %.3f to %.3f, mean %.3f, skew %.3f" $count $low $high $mean [expr {$high - $low}]] \
    "tree buffers $buffers"]
  foreach item [lsort -index 0 $sram_arrivals] {
    lappend lines [format "%-40s %.3f" {*}$item]
  }
  utl::report [join $lines \n]
  set stream [open $file w]
  puts $stream [join $lines \n]
  close $stream
  sta::redirect_file_append_begin $file
  report_clock_latency -clock clk -digits 3
  sta::redirect_file_end
}

read_stage place
read_constraints
set_max_transition $max_slew [current_design]

# clock gates to the centre of their sinks
# the placer leaves a gate near its enable logic, often far from its bank, and the
# builder then starts the gated tree with a long trunk of its own that sets the
# insertion delay of the whole clock after balancing
set block [ord::get_db_block]
set gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
foreach gate $gates {
  set inst [sta::sta_to_db_inst $gate]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} continue
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}
detailed_placement
utl::report "Moved [llength $gates] clock gates to their sinks."
estimate_parasitics -placement

# the fanout limit of 8 holds on clock nets too, so leaf clusters take 8 sinks at most;
# the trunk from the pin in the south middle gap and the legs into the flood
# channels get the large buffers; the builder's dummy loads have no layout here
# the gates count as macro sinks, which the builder would otherwise hang in fours
# on leaf wires across the whole core
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 250 \
  -sink_clustering_buffer sg13g2_buf_4 -distance_between_buffers 250 \
  -dont_use_dummy_load -repair_clock_nets

# tree buffers over the fanout limit
# in a compact bank the upper levels of a gated tree get no buffer, so that its root
# drives 16 or 32 buffers; each group of 8 of them, by position, gets a buffer of its own
set split 0
foreach buffer [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" clkbuf_*] {
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]] \
    -filter "direction == input"]
  if {[llength $loads] <= 8} continue
  set places [lsort -real -index 1 [lmap pin $loads {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    list $pin $x $y
  }]]
  set groups [expr {int(ceil([llength $places] / 8.0))}]
  set size [expr {int(ceil([llength $places] / double($groups)))}]
  for {set first 0} {$first < [llength $places]} {incr first $size} {
    set group [lrange $places $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap item $group {lindex $item 0}] \
      -location [list [microns $x] [microns $y]] -buffer_name clkbuf_split_$split
    incr split
  }
}
utl::report "Split the loads of tree buffers over the fanout limit with $split buffers."

# leaf buffers with registers far apart
# the free-running registers are few and spread over the core, and the builder hangs
# them in eights on leaf wires up to 650 um long, whose slew broke the clock-pin limit
# in route-1; each group of registers beyond reach of its buffer gets a buffer at the
# group's centre, and the registers within reach stay on the buffer. Other loads are
# the tree's own branches, which are far apart by design
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set reach [expr {150.0 * $dbu}]
set span [expr {100.0 * $dbu}]
set far 0
foreach buffer [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" {clkbuf_* delaybuf_*}] {
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  lassign [[sta::sta_to_db_pin $output] getAvgXY] found x0 y0
  set remote {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    if {![string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance > $reach} {
      lappend remote [list $pin $x $y $distance]
    }
  }
  set remote [lsort -real -decreasing -index 3 $remote]
  while {[llength $remote]} {
    lassign [lindex $remote 0] seed sx sy
    set group {}
    set rest {}
    foreach item $remote {
      lassign $item pin x y
      if {abs($x - $sx) + abs($y - $sy) <= $span && [llength $group] < 8} {
        lappend group $item
      } else {
        lappend rest $item
      }
    }
    set remote $rest
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap item $group {lindex $item 0}] \
      -location [list [microns $x] [microns $y]] -buffer_name clkbuf_far_$far
    incr far
  }
}
utl::report "Gave registers beyond 150 um of their leaf buffer $far buffers of their own."
set_propagated_clock [all_clocks]

# port budgets now count from the mean arrival of the tree
set ::clock_tree_built 1
read_constraints
set_max_transition $max_slew [current_design]
estimate_parasitics -placement
detailed_placement

report_clock_tree $build/cts/clock_tree.rpt slow
report_timing_groups $build/cts/timing_before_repair.rpt slow

# repair at the slow and fast corners together
# with a margin, since routing read 0.45 ns worse than this estimate in route-1
repair_timing -setup -skip_last_gasp -setup_margin 0.1
if {[remove_rebuffer_chains]} {
  estimate_parasitics -placement
  repair_timing -setup -skip_last_gasp -setup_margin 0.1 -skip_buffering
}
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement -verbose

write_stage cts
report_timing_groups $build/cts/timing.rpt slow

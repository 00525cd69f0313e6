source [file join [file dirname [info script]] .. flow setup.tcl]

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)

# one corner per session, since the latencies of several loaded corners mix
read_db $::env(CLOCK_ODB)
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
  read_liberty -corner $corner $lib
}
set ::clock_tree_built 1
read_constraints $mode

# a placed database before routing has its wires estimated from the placement
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef eq ""} {
  set_layer_resistances
  estimate_parasitics -placement
  puts "parasitics estimated from the placement"
} else {
  read_spef $spef
}

set stream [open $::env(CLOCK_REPORT) w]
puts $stream "corner $corner"
puts $stream "mode $mode"

# drivers without parasitics
if {$spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set log [sta::redirect_string_end]
  foreach line [split $log \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set kind [expr {[llength [get_ports -quiet $name]] ? "port" : "pin"}]
    puts $stream "unannotated $kind $name"
  }
}

# latest rising clock arrival at a pin; enables reach the gated clock pins as
# data through the clock gates, so only propagated clock paths count
proc clock_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![string match "*(clock prop)*" [$path tag]]} continue
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}

# register and SRAM clock pins, the clock gates left out
sta::worst_slack_cmd max
foreach pin [sta::all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match sg13g2_*lgcp_* $cell]} continue
  set kind [expr {$cell eq $macro ? "sram" : "register"}]
  set name [get_full_name $pin]
  set arrival [clock_arrival $pin]
  if {$arrival eq ""} {
    puts $stream "unclocked $kind $name"
    continue
  }
  puts $stream [format "sink %s %s %.4f %.4f" $kind $name $arrival [get_property $pin slew_max]]
}
puts $stream end
close $stream

# setup at every clock-gate enable and hold at every SRAM input, when asked for
if {[info exists ::env(CLOCK_CHECKS)] && $::env(CLOCK_CHECKS) ne ""} {
  set stream [open $::env(CLOCK_CHECKS) w]
  puts $stream "corner $corner"
  puts $stream "mode $mode"
  foreach gate [get_cells -filter "ref_name =~ sg13g2_*lgcp_*" *] {
    set name [get_full_name $gate]
    set paths [find_timing_paths -path_delay max -to [get_pins $name/GATE] -group_path_count 1]
    if {[llength $paths]} {
      puts $stream [format "enable %s %.4f" $name [get_property [lindex $paths 0] slack]]
    } else {
      puts $stream "enable $name unconstrained"
    }
  }
  foreach sram [get_cells -filter "ref_name == $macro" *] {
    set pins [get_pins -of_objects $sram -filter "direction == input"]
    set paths [find_timing_paths -path_delay min -to $pins -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    set worst [find_timing_paths -path_delay min -to $pins -group_path_count 1]
    if {[llength $worst]} {
      puts $stream [format "sram_hold %s %.4f %d" [get_full_name $sram] [get_property [lindex $worst 0] slack] [llength $paths]]
    } else {
      puts $stream "sram_hold [get_full_name $sram] unconstrained 0"
    }
  }
  puts $stream end
  close $stream
}

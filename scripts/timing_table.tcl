source [file join [file dirname [info script]] .. flow setup.tcl]

set table $::env(TABLE_OUT)

# one mode and corner, with that corner's libraries alone
# the SPEF is read again after the constraints, since the timer keeps the reduced model
# of each port net from before set_load once the constraints have asked for an arrival
if {[info exists ::env(TABLE_CORNER)]} {
  set mode $::env(TABLE_MODE)
  set corner $::env(TABLE_CORNER)
  set spef [string map [list "{corner}" $corner] $::env(TABLE_SPEF)]
  read_db $::env(TABLE_ODB)
  define_corners $corner
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
  read_spef -corner $corner $spef
  set ::clock_tree_built 1
  read_constraints $mode
  read_spef -corner $corner $spef

  set scene [sta::find_scene $corner]
  set row [list $mode $corner]
  foreach min_max {max min} {
    lappend row [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
    lappend row [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
  }
  set stream [open $table a]
  puts $stream [format "%-6s %-5s %10.3f %10.3f %10.3f %10.3f" {*}$row]
  close $stream
  exit
}

# the rows of every mode and corner
set rows {}
foreach line [split [string trim [file_text $table]] \n] {
  if {![regexp {^(\w+)\s+(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> mode corner setup setup_total hold hold_total]
      || ![string is double -strict $setup] || ![string is double -strict $hold]} {
    utl::error FLW 130 "Unread line in $table: $line"
  }
  dict set rows $mode $corner [list $setup $setup_total $hold $hold_total]
}
foreach mode {func shift} {
  foreach corner $corner_names {
    if {![dict exists $rows $mode $corner]} {
      utl::error FLW 131 "$table has no row for mode $mode at the $corner corner."
    }
  }
}

if {![info exists ::env(TABLE_SIGNOFF)] || $::env(TABLE_SIGNOFF) eq ""} {
  puts [format "%-6s %-6s %10s %10s %10s %10s" mode corner setup_wns setup_tns hold_wns hold_tns]
  foreach mode {func shift} {
    foreach corner $corner_names {
      puts [format "%-6s %-6s %10.3f %10.3f %10.3f %10.3f" $mode $corner {*}[dict get $rows $mode $corner]]
    }
  }
  exit
}

# beside the sign-off's figures of the same database
package require json
set signoff $::env(TABLE_SIGNOFF)
set report [json::json2dict [file_text $signoff/report.json]]
set digest [lindex [exec sha256sum $::env(TABLE_ODB)] 0]
if {$digest ni [dict values [dict get $report inputs]]} {
  utl::error FLW 132 "The sign-off run in $signoff did not read $::env(TABLE_ODB)."
}
set figures [dict get $report figures]
set tolerance 0.03
set failures {}
puts [format "%-6s %-6s %10s %10s %10s %10s %10s %10s" mode corner setup_flow signoff difference hold_flow signoff difference]
foreach mode {func shift} {
  foreach corner $corner_names {
    # the sign-off names a corner after its standard-cell Liberty
    if {![regexp {sg13g2_stdcell_(\w+)\.lib} [lindex [dict get $corner_libs $corner] 0] -> signoff_corner]} {
      utl::error FLW 134 "No standard-cell Liberty names the $corner corner."
    }
    lassign [dict get $rows $mode $corner] setup setup_total hold
    set line [format "%-6s %-6s" $mode $corner]
    foreach {check flow} [list setup $setup hold $hold] {
      set name ${check}_slack_${mode}_${signoff_corner}_ns
      if {![dict exists $figures $name] || ![string is double -strict [dict get $figures $name]]} {
        append line [format " %10.3f %10s %10s" $flow missing ""]
        lappend failures "$name is missing"
        continue
      }
      set judged [dict get $figures $name]
      set difference [expr {$flow - $judged}]
      append line [format " %10.3f %10.3f %+10.3f" $flow $judged $difference]
      if {abs($difference) > $tolerance} {
        lappend failures [format "%s %s %s: flow %.3f ns, sign-off %.3f ns" $check $mode $corner $flow $judged]
      }
    }
    puts $line
  }
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  utl::error FLW 133 "[llength $failures] figures differ from the sign-off's by more than $tolerance ns or are missing."
}
puts "PASS setup and hold within $tolerance ns of the sign-off's in $signoff at every corner in both modes"

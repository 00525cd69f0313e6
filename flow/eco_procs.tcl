# one SPEF per corner; the kit's extraction rules are nominal, and the sign-off takes
# the capacitance 12% above them at the slow corner and 12% below at the fast one.
# adjust_rc scales against its previous factor, so every corner comes from one
# extraction; a new extraction after a factor of 1.12 had left the fast SPEF at 0.786
proc extract_corners {stem} {
  global orfs_platform
  extract_parasitics -ext_model_file $orfs_platform/rcx_patterns.rules
  foreach {corner factor} {typ 1.0 slow 1.12 fast 0.88} {
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef ${stem}_$corner.spef
  }
  read_corners $stem
}

proc read_corners {stem} {
  foreach corner {typ slow fast} {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# nets at SRAM and port pins
proc pin_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [block_macros] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

proc clear_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# the largest load on an SRAM read output, at the slow corner
proc report_sram_outputs {} {
  set worst {0 ""}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::macro" *] -filter "direction == output"] {
    set load [expr {1e15 * [[get_nets -of_objects $pin] capacitance [sta::find_scene slow] max]}]
    if {$load > [lindex $worst 0]} {
      set worst [list $load [get_full_name $pin]]
    }
  }
  utl::report [format "Largest SRAM output load at the slow corner: %.2f fF at %s" {*}$worst]
}

proc report_slack {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::report [format "%s worst slack: setup %.3f ns, hold %.3f ns" $label $setup $hold]
}

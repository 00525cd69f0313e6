source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

read_netlist $build/synth/$design.v
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# synthesized area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
odb::dbDoubleProperty_create $block synth_cell_area $cell_area
odb::dbDoubleProperty_create $block macro_area $macro_area

# outline, fixed at RTL freeze: width to height 1.2, with the cells and SRAMs of the
# frozen netlist at 53% of the core; the margins are whole tracks and rows
set die_width 1782.72
set die_height 1485.54
set margin_x 10.08
set margin_y 11.34
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
odb::dbDoubleProperty_create $block core_utilization $utilization
utl::report [format "Outline %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2, SRAMs %.0f um2, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area [expr {100.0 * $utilization}]]

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# TopMetal2 is left to the chip
set_routing_layers -signal Metal1-TopMetal1 -clock Metal2-TopMetal1

# netlist clean-up and scan flops, ahead of the fences and the power grid
remove_buffers
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  repair_tie_fanout [get_lib_pins */$tie]
}
replace_scan_flops

# SRAMs: four rows of two, north to south flood R0, table R0, table MX, flood MX,
# so that every row's pins face its flood channel or the logic band
set middle_gap 100.0
set channel 80.0
set rows {flood_ram0 1 flood_ram1 1 table_ram0 2 table_ram1 2 table_ram2 3 table_ram3 3 flood_ram2 4 flood_ram3 4}
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set core_x [expr {$margin_x + $core_width / 2.0}]
set west_x [expr {$margin_x + floor(($core_x - $middle_gap / 2 - $macro_width - $margin_x) / $site_width) * $site_width}]
set east_x [expr {$margin_x + ceil(($core_x + $middle_gap / 2 - $margin_x) / $site_width) * $site_width}]
set pitch [expr {ceil(($macro_height + $channel) / $row_height) * $row_height}]
set top_y [expr {$margin_y + floor(($core_height - $macro_height) / $row_height) * $row_height}]
dict set row_y 1 $top_y
dict set row_y 2 [expr {$top_y - $pitch}]
dict set row_y 3 [expr {$margin_y + $pitch}]
dict set row_y 4 $margin_y
if {$west_x < $margin_x || [dict get $row_y 2] - [dict get $row_y 3] < 2 * $macro_height} {
  utl::error FLW 1 "The SRAM rows do not fit a core of $core_width x $core_height um."
}

set placed 0
foreach inst $macros {
  if {![regexp {(table|flood)_ram\d} [$inst getName] wrapper] || ![dict exists $rows $wrapper]} {
    utl::error FLW 2 "No place planned for SRAM [$inst getName]."
  }
  set row [dict get $rows $wrapper]
  set x [expr {[string index $wrapper end] % 2 ? $east_x : $west_x}]
  set orientation [expr {$row <= 2 ? "R0" : "MX"}]
  place_macro -macro_name [$inst getName] -location [list $x [dict get $row_y $row]] -orientation $orientation -exact
  incr placed
}
if {$placed != 8} {
  utl::error FLW 3 "Found $placed SRAMs, not 8."
}

# keep-out around the SRAMs
set halo 4.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# fences: each flood unit and its SRAM wrapper in the channel under its SRAM's pins,
# every other cell in the logic band, so that the middle gaps and the strips beside
# the rows stay free for the clock and repair buffers
lassign [logic_band] band_low band_high
set fences {}
foreach inst $macros {
  if {![regexp {flood_ram(\d)} [$inst getName] wrapper index]} continue
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] / double($dbu)}]
  set x_high [expr {[$box xMax] / double($dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set y_low [expr {$band_high + $macro_height + $halo}]
    set y_high [expr {[$box yMin] / double($dbu) - $halo}]
  } else {
    set y_low [expr {[$box yMax] / double($dbu) + $halo}]
    set y_high [expr {$band_low - $macro_height - $halo}]
  }
  lappend fences flood_unit$index [list $x_low $y_low $x_high $y_high] "(^|\\.)(flood_unit$index|$wrapper)\\."
}
set core [$block getCoreArea]
lappend fences logic_band [list [expr {[$core xMin] / double($dbu)}] [expr {$band_low + $halo}] \
  [expr {[$core xMax] / double($dbu)}] [expr {$band_high - $halo}]] {}

foreach {name box pattern} $fences {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || [$cell getGroup] ne "NULL" || ![regexp $pattern [$cell getName]]} continue
    $group addInst $cell
    incr members
  }
  if {!$members} {
    utl::error FLW 4 "No cells found for the fence $name."
  }
  utl::report "Fence $name: $members cells."
}

# pins
place_kept_pins $root/doc/release_1.1_pins.txt

# power grid: Metal1 rails and TopMetal1 straps, which are the block's supply pins;
# Metal5 straps over each SRAM cross its Metal4 supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -spacing 5.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

define_pdn_grid -macro -name sram -cells $macro -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 12.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen

# checks
check_macros
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage floorplan
write_floorplan_report $build/floorplan/floorplan.json

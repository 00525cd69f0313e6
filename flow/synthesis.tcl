yosys -import
source [file join [file dirname [info script]] setup.tcl]

set out $::env(STAGE_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $out $report_dir

# cells
read_liberty -lib $slow_lib
foreach macro_lib $macro_slow_libs {
  read_liberty -lib $macro_lib
}

# design
yosys read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions \
  --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# generic synthesis, one module at a time; adder trees and Kogge-Stone carries,
# since ripple carries in the lane sums missed the period by 1.7 ns before wires
synth -top $design -noabc -arith_tree -extra-map +/choices/kogge-stone.v
opt_clean -purge

# flop names
splitnets
yosys rename -wire -suffix _reg t:*DFF*

dfflibmap -liberty $slow_lib {*}$synth_dont_use
opt -purge

# the default script maps for area, which misses the period at the slow corner
abc -D $abc_delay_ps -liberty $slow_lib {*}$synth_dont_use
opt_clean -purge
setundef -zero
splitnets

hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
check -assert

# per-unit report
set stat_libs [concat {*}[lmap lib [list $slow_lib {*}$macro_slow_libs] {list -liberty $lib}]]
tee -q -o $report_dir/synth_hierarchy.txt stat -hierarchy -top $design {*}$stat_libs

# public names, so that every cell keeps its unit's prefix once flattened
set units [lmap path [tee -q -s result.string select -list $design/c:* $design/t:sg13g2_* %d] {
  lindex [split $path /] 1
}]
yosys rename -enumerate -pattern n%
flatten
opt_clean -purge
splitnets
check -assert -mapped

# cells and area by unit, macros aside
proc count_cells {selection} {
  global stat_libs
  set cells 0
  set area 0.0
  foreach line [split [tee -q -s result.string stat {*}$stat_libs {*}$selection] \n] {
    regexp {^\s*(\d+)\s+\S+\s+cells$} $line -> cells
    regexp {Chip area for module .*: ([0-9.]+)} $line -> area
  }
  list $cells $area
}
set report [open $report_dir/synth_units.txt w]
puts $report [format "%-22s %8s %8s %12s" unit cells flops area_um2]
set rest "t:sg13g2_*"
foreach unit [concat [lsort -dictionary $units] top total] {
  switch $unit {
    top {set cells $rest}
    total {set cells "t:sg13g2_*"}
    default {
      set cells "c:$unit.* t:sg13g2_* %i"
      append rest " c:$unit.* %d"
    }
  }
  lassign [count_cells $cells] count area
  lassign [count_cells "$cells t:sg13g2_dfrbp* %i"] flops
  puts $report [format "%-22s %8d %8d %12.1f" $unit $count $flops $area]
}
close $report
tee -q -o $report_dir/synth_stat.txt stat {*}$stat_libs

# the numbers of the generated names differ from run to run; make renumbers them
# in a fixed order (scripts/canonical_names.py) into $design.v
write_verilog -noattr -noexpr -nohex -nodec $out/${design}_yosys.v

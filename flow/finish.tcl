source [file join [file dirname [info script]] setup.tcl]

read_stage eco
set ::clock_tree_built 1
read_constraints

check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_antennas -report_file $build/final/antenna.rpt

set final $build/final/$design
write_stage final
write_def $final.def
write_verilog $final.v

# GDS: the DEF streamed with the kit's layer map, cells from the kit's GDS; the
# LEF paths are given in full, since the technology file counts them from the DEF
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set stream_script {
import sys
import klayout.db as db
platform, tech_lef, lefs, gds_files, def_file, out = sys.argv[1:7]
tech = db.Technology()
tech.load(platform + "/sg13g2.lyt")
options = tech.load_layout_options
config = options.lefdef_config
config.map_file = platform + "/sg13g2.map"
config.lef_files = [tech_lef] + lefs.split()
options.lefdef_config = config
layout = db.Layout()
layout.read(def_file, options)
cells = db.LoadLayoutOptions()
cells.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in gds_files.split():
    layout.read(gds, cells)
layout.write(out)
}
exec $python -c $stream_script $orfs_platform $tech_lef "$cell_lef [join $macro_lefs]" \
  "$cell_dir/gds/sg13g2_stdcell.gds $sram_dir/gds/$macro.gds" $final.def $final.gds
utl::report "Wrote $final.gds"

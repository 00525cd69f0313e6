source [file join [file dirname [info script]] .. flow setup.tcl]

read_netlist $::env(NETLIST)

# constraints
read_constraints func
puts "POWER constraints_loaded"

if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}

# activity
read_vcd -scope $::env(SCOPE) $::env(VCD)
sta::redirect_file_begin $::env(REPORT_DIR)/annotation.txt
report_activity_annotation
sta::redirect_file_end

sta::redirect_file_begin $::env(REPORT_DIR)/power.txt
report_power -scene typ
sta::redirect_file_end

sta::redirect_file_begin $::env(REPORT_DIR)/power.json
report_power -scene typ -format json -digits 5
sta::redirect_file_end

# leakage at the slow corner (125 C), which no activity changes
sta::redirect_file_begin $::env(REPORT_DIR)/power_slow.json
report_power -scene slow -format json -digits 5
sta::redirect_file_end

set cells [get_cells *]
puts "POWER cells [llength $cells]"
sta::redirect_file_begin $::env(REPORT_DIR)/instances.txt
report_power -instances $cells -scene typ -digits 6
sta::redirect_file_end

# flops and SRAMs
set stream [open $::env(REPORT_DIR)/cell_classes.txt w]
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  set name [get_full_name $cell]
  if {[get_property $cell ref_name] eq $macro} {
    puts $stream "sram $name"
  } else {
    puts $stream "flop $name"
    dict set flops $name 1
  }
}

# clock network
# buffers and inverters from the clk port down to the clock gates are always on,
# and those below a gate are gated
set visited {}
set queue [list [list [get_nets clk] always_on]]
for {set index 0} {$index < [llength $queue]} {incr index} {
  lassign [lindex $queue $index] net side
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $visited $name]} continue
    dict set visited $name 1
    set ref [get_property $cell ref_name]
    set lib_cell [get_lib_cells -of_objects $cell]
    set output [get_pins -quiet -of_objects $cell -filter "direction==output"]
    if {$ref eq "sg13g2_slgcp_1"} {
      puts $stream "gate $name"
      foreach next [get_nets -quiet -of_objects $output] {
        lappend queue [list $next gated]
      }
    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      puts $stream "${side}_buffer $name"
      foreach next [get_nets -quiet -of_objects $output] {
        lappend queue [list $next $side]
      }
    } elseif {[dict exists $flops $name]} {
      puts $stream "${side}_flop $name"
    } elseif {$ref eq $macro} {
      puts $stream "${side}_sram $name"
    } elseif {$ref eq "sg13g2_antennanp"} {
      # a diode that antenna repair put on a clock net: a load, no switching cell
      puts $stream "${side}_diode $name"
    } else {
      puts $stream "${side}_other $name"
    }
  }
}
close $stream

source [file join [file dirname [info script]] .. flow setup.tcl]

read_netlist $::env(NETLIST)

# constraints
# the clock is all that read_vcd needs, so a file that does not load falls
# back to it alone, and the script says so
if {[catch {read_constraints func} message]} {
  puts "POWER constraints_failed $message"
  create_clock -name clk -period 7.14 [get_ports clk]
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  puts "POWER constraints_loaded"
}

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

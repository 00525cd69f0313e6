source /opt/signoff/sdc.tcl

# func and shift are signed off; implementation is func with scan_en left free,
# so that the flow also repairs the shift paths
if {![info exists ::MODE]} {
  set ::MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
}
set mode $::MODE
if {$mode ni {func shift implementation}} {
  error "unknown mode $mode"
}

# clk
set period [expr {$mode eq "shift" ? 40.0 : 7.14}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.215 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# test control
# func holds scan and test low, shift holds both high; the flow's own mode leaves
# test_mode free as well, so that repair buffers its net to the eight memories and
# the reset bypass, which a constant would leave to the port's driver alone
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# the Liberty views leave the ports' drivers to the chip
if {!([info exists ::views] && $::views)} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.010 [get_ports in_*]
set_load 0.020 [get_ports out_*]
set_load 0.020 [get_ports scan_out*]

set outside [at_mean_arrival clk]

# port budgets; in shift the tester drives every input and strobes every output
# at 40% of the period, and the scan ports keep that share at 7.14 ns; the flow's
# own mode leaves scan_en nothing to meet at speed, only the shift hold
set tester [expr {$mode eq "implementation" ? 0.0 : 0.4 * $period}]
set event_budget [expr {$mode eq "shift" ? $tester : 3.2}]
set result_budget [expr {$mode eq "shift" ? $tester : 3.6}]

# event stream, west
set_input_delay {*}$outside -max $event_budget [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$outside -max $event_budget [get_ports in_ready]
set_output_delay {*}$outside -min 0.0 [get_ports in_ready]

# result stream, east
set_input_delay {*}$outside -max $result_budget [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]
set_output_delay {*}$outside -max $result_budget [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_valid out_data[*]}]

# scan, south
set_input_delay {*}$outside -max $tester [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$outside -max $tester [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# reset
if {$mode ne "func"} {
  # in shift the tester drives rst_n through the bypass to every register; the flow's
  # own mode leaves test_mode free and times rst_n the same way, so that the hold of
  # the synchronizer's first stage is repaired against the tester's timing
  set_input_delay {*}$outside -max $tester [get_ports rst_n]
  set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
} else {
  # counted from the clock source, since the bound below covers the wire alone and
  # the mean arrival of the tree is no part of it
  set_input_delay -clock clk 0.0 [get_ports rst_n]
  # rst_n changes at any time and only enters reset_synchronizer/first_stage; the bound
  # keeps the wire from the pin short, so that the synchronizer keeps its resolution time
  set_max_delay -ignore_clock_latency -from [get_ports rst_n] 2.0
  # a first stage that samples a changing rst_n has no hold to keep
  set_false_path -hold -from [get_ports rst_n]
}

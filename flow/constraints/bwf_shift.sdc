# Scan shift mode of bwf

# One test clock on every clock port
create_clock -name scan_clk -period 10000 [get_ports {core_clk rx_clk apb_clk}]

# Propagate the clock once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift holds scan_en high, and test_mode bypasses the reset synchronizers so that the tester
# drives every reset directly
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers, loads, derates and uncertainty
source [file join [file dirname [info script]] bwf_ports.sdc]
source /opt/signoff/sdc.tcl

# Every port against the mean scan_clk arrival
set tester [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$tester -max 4000 $inputs
set_input_delay {*}$tester -min 0 $inputs
set_output_delay {*}$tester -max 4000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]

# Flow constraints of bwf

source [file join [file dirname [info script]] bwf_func.sdc]

# Free the test controls and scan inputs
# Repair then buffers scan_en and test_mode like any other net, and hold repair sees the scan paths.
# The controls are static in every mode, so their own paths are cut, and the enable pins they reach
# are left out of the flow's count of unconstrained endpoints. Sign-off holds them by case analysis.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
unset_case_analysis [get_ports {scan_in*}]
set_false_path -from $test_controls

# Scan inputs, each against the clock of its chain, as the scan outputs are timed
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set_input_delay {*}$core_arrival -max 236 $core_scan_inputs
set_input_delay {*}$core_arrival -min 0 $core_scan_inputs
set_input_delay {*}$apb_arrival -max 2500 [get_ports {scan_in[14]}]
set_input_delay {*}$apb_arrival -min 0 [get_ports {scan_in[14]}]
set_input_delay {*}$rx_arrival -max 236 [get_ports {scan_in[15]}]
set_input_delay {*}$rx_arrival -min 0 [get_ports {scan_in[15]}]


# Flow constraints of bwf in scan shift

source [file join [file dirname [info script]] bwf_shift.sdc]

# Free the scan enable
# With scan_en held at 1 the timer passes no clock edge through the clock gates, so the scan
# flops behind them would have no shift hold check in the flow, while sign-off times them. The
# enable is static in shift, so its own paths are cut, and its pins are left out of the flow's
# count of unconstrained endpoints.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

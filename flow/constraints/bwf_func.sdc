# Functional mode of bwf

# Core clock
create_clock -name core_clk -period 941 [get_ports core_clk]

# Forwarded TX clocks, core_clk at the output pins
create_generated_clock -name tx_fclk0 -source [get_ports core_clk] -divide_by 1 [get_ports tx_fclk0]
create_generated_clock -name tx_fclk1 -source [get_ports core_clk] -divide_by 1 [get_ports tx_fclk1]

# Loopback ADC clock, same frequency as core_clk at an unknown phase
create_clock -name rx_clk -period 941 [get_ports rx_clk]

# Register clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# Propagate every clock once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional operation holds the test controls low, which selects the synchronized resets and the
# functional flop inputs
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The scan inputs are tied low outside test, and with scan_en low they reach no register
set_case_analysis 0 [get_ports {scan_in*}]

# Drivers, loads, derates and uncertainty
source [file join [file dirname [info script]] bwf_ports.sdc]
source /opt/signoff/sdc.tcl

# Layer stream and front-end timing, against the mean core_clk arrival
set core_arrival [at_mean_arrival core_clk]
set stream_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid dfe_sym_strobe dfe_tdd_guard}]
set_input_delay {*}$core_arrival -max 376 $stream_inputs
set_input_delay {*}$core_arrival -min 0 $stream_inputs
set_output_delay {*}$core_arrival -max 423 [get_ports s_axis_tready]
set_output_delay {*}$core_arrival -min 0 [get_ports s_axis_tready]

# TX lanes, counted at the pins against their own forwarded clock
set group0_lanes [get_ports {tx0_data* tx0_frame}]
set group1_lanes [get_ports {tx1_data* tx1_frame}]
set_output_delay -clock tx_fclk0 -max -40 $group0_lanes
set_output_delay -clock tx_fclk0 -min 40 $group0_lanes
set_output_delay -clock tx_fclk1 -max -40 $group1_lanes
set_output_delay -clock tx_fclk1 -min 40 $group1_lanes

# A lane and its forwarded clock leave on the same core_clk edge, so the setup check is moved back
# onto the launch edge and the hold check forward onto it: both then bound the lane to within
# 40 ps of the clock's rising edge at the pins. The testbench fails on any lane change away from a
# rising edge of the group's forwarded clock, and on any word other than the one launched at that edge.
set_multicycle_path 0 -setup -from [get_clocks core_clk] -to $group0_lanes
set_multicycle_path -1 -hold -from [get_clocks core_clk] -to $group0_lanes
set_multicycle_path 0 -setup -from [get_clocks core_clk] -to $group1_lanes
set_multicycle_path -1 -hold -from [get_clocks core_clk] -to $group1_lanes

# RX loopback, center-aligned at the pins
set_input_delay -clock rx_clk -max 741 [get_ports {rx_data*}]
set_input_delay -clock rx_clk -min 200 [get_ports {rx_data*}]

# APB, against the mean apb_clk arrival
set apb_arrival [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_arrival -max 5000 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set_output_delay {*}$apb_arrival -max 5000 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs

# Scan outputs, each against the clock of its chain
# Chains 0 to 13 hold core_clk flops, chain 14 apb_clk flops and chain 15 rx_clk flops, and the
# last flop of a chain drives its scan output in functional mode too. A quarter of the period is
# left outside for the integration, which has no use for these outputs in that mode.
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_output_delay {*}$core_arrival -max 236 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0 $core_scan_outputs
set rx_arrival [at_mean_arrival rx_clk]
set_output_delay {*}$apb_arrival -max 2500 [get_ports {scan_out[14]}]
set_output_delay {*}$apb_arrival -min 0 [get_ports {scan_out[14]}]
set_output_delay {*}$rx_arrival -max 236 [get_ports {scan_out[15]}]
set_output_delay {*}$rx_arrival -min 0 [get_ports {scan_out[15]}]

# Asynchronous reset inputs

# The resets are asserted at any time and reach only the asynchronous clears of the reset
# synchronizers, so they are bounded by one core period and their hold check is cut
set reset_ports [get_ports {core_rst_n rx_rst_n apb_rst_n}]
set reset_clears [get_pins {*_reset_sync.meta*/RESETN *_reset_sync.held*/RESETN}]
set_max_delay 941 -ignore_clock_latency -from $reset_ports -to $reset_clears
set_false_path -hold -from $reset_ports -to $reset_clears

# RX FIFO, rx_clk to core_clk

# The write pointer is Gray coded and changes one bit a write, so one core period of skew between
# its bits still gives the synchronizer a pointer that is either old or new
set write_pointer [get_cells {rx.write_gray*}]
set write_pointer_meta [get_pins {rx.write_pointer_sync.meta*/D}]
set_max_delay 941 -ignore_clock_latency -from $write_pointer -to $write_pointer_meta
set_false_path -hold -from $write_pointer -to $write_pointer_meta

# A FIFO word is written at least two rx_clk cycles before the synchronized pointer lets the core
# read it, so the word is stable whenever it is taken
set fifo_words [get_cells {rx.entry*}]
set fifo_read [get_pins {rx.rx_word*/D}]
set_max_delay 941 -ignore_clock_latency -from $fifo_words -to $fifo_read
set_false_path -hold -from $fifo_words -to $fifo_read

# APB handshake, apb_clk and core_clk

# The request is a level that changes only after the acknowledge has answered it, and it enters the
# core through a two-stage synchronizer
set request [get_cells {apb.request$*}]
set request_meta [get_pins {apb.request_sync.meta*/D}]
set_max_delay 941 -ignore_clock_latency -from $request -to $request_meta
set_false_path -hold -from $request -to $request_meta

# The acknowledge is a level that returns to the APB side through a two-stage synchronizer
set acknowledge [get_cells {apb.acknowledge$*}]
set acknowledge_meta [get_pins {apb.acknowledge_sync.meta*/D}]
set_max_delay 941 -ignore_clock_latency -from $acknowledge -to $acknowledge_meta
set_false_path -hold -from $acknowledge -to $acknowledge_meta

# The interrupt is a level that reaches apb_irq through a two-stage synchronizer
set irq_level [get_cells {apb.irq_level*}]
set irq_meta [get_pins {apb.irq_sync.meta*/D}]
set_max_delay 941 -ignore_clock_latency -from $irq_level -to $irq_meta
set_false_path -hold -from $irq_level -to $irq_meta

# The access is held from before the request rises until after the acknowledge falls, and the core
# samples it, and the decode of it, only once the synchronized request is high
set access_held [get_cells {apb.request_write* apb.request_address* apb.request_data*}]
set access_capture [get_pins {apb.access_write*/D apb.access_fault*/D apb.access_performs*/D apb.access_select*/D apb.access_index*/D apb.access_data*/D}]
set_max_delay 941 -ignore_clock_latency -from $access_held -to $access_capture
set_false_path -hold -from $access_held -to $access_capture

# The read data and error are written only in the core's execute cycle, before the acknowledge rises,
# and keep their values until the next access executes, which needs a new request; a core reset
# leaves them alone. The APB side samples them only once the synchronized acknowledge is high.
set response_held [get_cells {apb.read_data* apb.access_error*}]
set response_capture [get_pins {apb.apb_prdata*/D apb.error_held*/D}]
set_max_delay 941 -ignore_clock_latency -from $response_held -to $response_capture
set_false_path -hold -from $response_held -to $response_capture

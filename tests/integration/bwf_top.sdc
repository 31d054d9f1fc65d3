# Top constraints of bwf with its DAC and ADC

# Core clock at the top pin
create_clock -name core_clk -period 941 [get_ports core_clk]

# Forwarded clocks at the block pins, as the integration guide gives them
create_generated_clock -name tx_fclk0 -source [get_ports core_clk] -divide_by 1 [get_pins u_bwf/tx_fclk0]
create_generated_clock -name tx_fclk1 -source [get_ports core_clk] -divide_by 1 [get_pins u_bwf/tx_fclk1]

# Loopback clock at the ADC pin, unrelated in phase to core_clk
create_clock -name rx_clk -period 941 [get_pins u_adc/rx_clk]
set_clock_groups -asynchronous -group {core_clk tx_fclk0 tx_fclk1} -group rx_clk

set_propagated_clock [all_clocks]

# Kalymnos-BWF beam-weight and link-calibration block: limits from the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[power]
macro_mw = { fakeram_256x64 = 3.0 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.941

# Clocks, functional mode
[[timing.clock]]
name = "core_clk"
period_ns = 0.941
modes = ["func"]

[[timing.clock]]
name = "tx_fclk*"
period_ns = 0.941
modes = ["func"]

[[timing.clock]]
name = "rx_clk"
period_ns = 0.941
modes = ["func"]

[[timing.clock]]
name = "apb_clk"
period_ns = 10.0
modes = ["func"]

# Clock, scan shift: every domain on one test clock
[[timing.clock]]
name = "scan_clk"
period_ns = 10.0
modes = ["shift"]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# Stream and front-end timing, west edge
[[timing.port]]
name = "s_axis_*"
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.423]
modes = ["func"]

[[timing.port]]
name = "dfe_*"
input_ns = [0.0, 0.376]
modes = ["func"]

# TX lanes against their forwarded clocks at the pins
[[timing.port]]
name = "tx0_*"
output_ns = [0.040, -0.040]
against = "pin"
modes = ["func"]

[[timing.port]]
name = "tx1_*"
output_ns = [0.040, -0.040]
against = "pin"
modes = ["func"]

# RX loopback, center-aligned at the pins
[[timing.port]]
name = "rx_data*"
input_ns = [0.200, 0.741]
against = "pin"
modes = ["func"]

# APB
[[timing.port]]
name = "apb_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
modes = ["func"]

# Every port in scan shift
[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
modes = ["shift"]

# Drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_subcarrier_msps"
min = 265.6

[[goal]]
figure = "bench_latency_cycles"
max = 9

# Outline at RTL freeze: a 2:1 rectangle at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 41888

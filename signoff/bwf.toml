# Kalymnos-BWF sign-off configuration
include = "signoff/bwf.limits.toml"
design = "design.json"
patience = 4

[vars]
results = "build/bwf"

[files]
synth = "$results/1_synth.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/bwf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/bwf_shift.sdc"]

# Scan outputs in functional mode carry the last flop of each chain, timed against that chain's clock
[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 25.0]
modes = ["func"]

[[macro]]
name = "fakeram_256x64"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at word-aligned addresses, so the two byte-address bits select nothing"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains at global placement"

# RX FIFO
[[crossing]]
scheme = "synchroniser"
from = ["rx.write_gray"]
to = ["rx.write_pointer_sync.meta"]
reason = "Gray-coded write pointer into a two-stage synchronizer in the core domain"

[[crossing]]
scheme = "qualified"
from = ["rx.entry"]
to = ["rx.rx_word"]
reason = "FIFO words are read only after the synchronized write pointer shows them written"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["apb.request"]
to = ["apb.request_sync.meta"]
reason = "four-phase request level into a two-stage synchronizer in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["apb.acknowledge"]
to = ["apb.acknowledge_sync.meta"]
reason = "four-phase acknowledge level into a two-stage synchronizer in the APB domain"

[[crossing]]
scheme = "synchroniser"
from = ["apb.irq_level"]
to = ["apb.irq_sync.meta"]
reason = "interrupt level into a two-stage synchronizer in the APB domain"

[[crossing]]
scheme = "qualified"
from = ["apb.request_write", "apb.request_address", "apb.request_data"]
reason = "access held stable while the request is high, sampled once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["apb.read_data", "apb.access_error"]
reason = "response written only in the execute cycle before the acknowledge rises and held, through a core reset too, until the next access executes on a new request; sampled once the synchronized acknowledge is seen"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a reset synchronizer in every domain it clears"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset in step with scan_clk"

# Feed points stand for the bumps of each rail, about 50 um apart, on the M9 straps of that rail
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 11.520, 25.0],
  ["M9", 11.520, 75.0],
  ["M9", 11.520, 125.0],
  ["M9", 59.648, 25.0],
  ["M9", 59.648, 75.0],
  ["M9", 59.648, 125.0],
  ["M9", 107.776, 25.0],
  ["M9", 107.776, 75.0],
  ["M9", 107.776, 125.0],
  ["M9", 155.904, 25.0],
  ["M9", 155.904, 75.0],
  ["M9", 155.904, 125.0],
  ["M9", 204.032, 25.0],
  ["M9", 204.032, 75.0],
  ["M9", 204.032, 125.0],
  ["M9", 252.160, 25.0],
  ["M9", 252.160, 75.0],
  ["M9", 252.160, 125.0],
]
sources.VSS = [
  ["M9", 32.384, 50.0],
  ["M9", 32.384, 100.0],
  ["M9", 80.512, 50.0],
  ["M9", 80.512, 100.0],
  ["M9", 128.640, 50.0],
  ["M9", 128.640, 100.0],
  ["M9", 176.768, 50.0],
  ["M9", 176.768, 100.0],
  ["M9", 224.896, 50.0],
  ["M9", 224.896, 100.0],
  ["M9", 273.024, 50.0],
  ["M9", 273.024, 100.0],
]

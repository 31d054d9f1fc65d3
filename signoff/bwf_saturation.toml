# Kalymnos-BWF release 1.3: release 1.2 with the TX saturation count
include = "signoff/bwf.limits.toml"
design = "eco/saturation/design.json"
patience = 4

[vars]
results = "build/bwf_saturation"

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
reason = "response held stable while the acknowledge is high, sampled once the synchronized acknowledge is seen"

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

# Release 1.2's final database, which make rebuilds from the frozen sources.
# except: the ECO's new flops, which join the clock tree as sinks of its existing leaf buffers,
# and the gates that the ECO swept because the patch left them driving nothing (the ECO record,
# section Frozen layout, gives why these go under except). Names as the check prints them.
[frozen]
start = "build/bwf/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "Release 1.3 adds 23 flops (the SATURATIONS counter, its select flag, IRQ bit 7 and the clip flags), each a new sink of the clock tree, and sweeps the 240 gates of the replaced fan-in cones that no longer drive anything; no other start cell is moved or removed"
except = [
  "apb.access_select[18]$_DFFE_PP_",  # new flop: select flag of SATURATIONS (0x0A8) in the APB access pipeline
  "apb.irq_enable[7]$_SDFFE_PP0P_",  # new flop: IRQ_ENABLE bit 7 (SATURATION)
  "apb.irq_status[7]$_SDFF_PP0_",  # new flop: IRQ_STATUS bit 7 (SATURATION)
  "apb.saturation_count[0]$_SDFF_PP0_",  # new flop: SATURATIONS bit 0
  "apb.saturation_count[10]$_SDFF_PP0_",  # new flop: SATURATIONS bit 10
  "apb.saturation_count[11]$_SDFF_PP0_",  # new flop: SATURATIONS bit 11
  "apb.saturation_count[12]$_SDFF_PP0_",  # new flop: SATURATIONS bit 12
  "apb.saturation_count[13]$_SDFF_PP0_",  # new flop: SATURATIONS bit 13
  "apb.saturation_count[14]$_SDFF_PP0_",  # new flop: SATURATIONS bit 14
  "apb.saturation_count[15]$_SDFF_PP0_",  # new flop: SATURATIONS bit 15
  "apb.saturation_count[1]$_SDFF_PP0_",  # new flop: SATURATIONS bit 1
  "apb.saturation_count[2]$_SDFF_PP0_",  # new flop: SATURATIONS bit 2
  "apb.saturation_count[3]$_SDFF_PP0_",  # new flop: SATURATIONS bit 3
  "apb.saturation_count[4]$_SDFF_PP0_",  # new flop: SATURATIONS bit 4
  "apb.saturation_count[5]$_SDFF_PP0_",  # new flop: SATURATIONS bit 5
  "apb.saturation_count[6]$_SDFF_PP0_",  # new flop: SATURATIONS bit 6
  "apb.saturation_count[7]$_SDFF_PP0_",  # new flop: SATURATIONS bit 7
  "apb.saturation_count[8]$_SDFF_PP0_",  # new flop: SATURATIONS bit 8
  "apb.saturation_count[9]$_SDFF_PP0_",  # new flop: SATURATIONS bit 9
  "matrix.four.lane0_clip_q$_DFF_P_",  # new flop: clip flag registered beside lane word 0 of the fourth column
  "matrix.four.lane1_clip_q$_DFF_P_",  # new flop: clip flag registered beside lane word 1 of the fourth column
  "tx.clip_q[0]$_SDFF_PP0_",  # new flop: clip of TX lane 0, gated by word valid, pilot and reset
  "tx.clip_q[1]$_SDFF_PP0_",  # new flop: clip of TX lane 1, gated by word valid, pilot and reset
  # Swept dead gates: listed by the ECO stage under "cells swept" (reports/7_1_patch_changes.txt)
  "_66611_", "_66614_", "_66617_", "_66618_", "_66619_", "_66620_", "_66621_", "_66641_",
  "_66642_", "_66643_", "_66644_", "_66645_", "_66646_", "_66665_", "_66668_", "_66669_",
  "_66670_", "_66671_", "_66672_", "_66673_", "_66692_", "_66693_", "_66694_", "_66695_",
  "_66696_", "_66697_", "_66698_", "_66699_", "_66706_", "_66707_", "_66708_", "_66709_",
  "_66710_", "_66711_", "_66712_", "_66713_", "_66717_", "_66718_", "_66719_", "_66720_",
  "_66721_", "_66722_", "_66723_", "_66724_", "_66725_", "_66727_", "_66728_", "_66729_",
  "_66749_", "_66750_", "_66751_", "_66752_", "_66753_", "_66774_", "_66775_", "_66776_",
  "_66777_", "_66778_", "_66779_", "_66780_", "_66781_", "_66782_", "_66783_", "_66784_",
  "_66785_", "_66786_", "_66787_", "_66788_", "_66789_", "_66793_", "_66794_", "_66801_",
  "_66802_", "_66803_", "_66804_", "_66807_", "_66808_", "_66809_", "_66810_", "_66811_",
  "_66812_", "_66813_", "_66814_", "_66815_", "_66816_", "_66823_", "_66824_", "_66831_",
  "_66833_", "_66834_", "_66835_", "_66836_", "_66837_", "_66838_", "_66840_", "_66841_",
  "_66842_", "_66843_", "_66844_", "_66851_", "_66853_", "_66854_", "_66860_", "_66861_",
  "_66862_", "_66864_", "_66865_", "_66866_", "_66867_", "_66868_", "_66881_", "_66882_",
  "_66883_", "_66890_", "_66891_", "_66892_", "_66893_", "_66894_", "_66895_", "_66896_",
  "_66897_", "_66898_", "_66899_", "_66900_", "_66901_", "_66908_", "_66910_", "_66911_",
  "_66912_", "_66913_", "_66914_", "_66922_", "_66923_", "_66924_", "_66925_", "_66926_",
  "_66927_", "_66928_", "_66947_", "_66948_", "_66949_", "_66951_", "_66952_", "_66953_",
  "_66954_", "_66955_", "_66956_", "_66957_", "_66958_", "_66959_", "_66960_", "_66961_",
  "_66962_", "_66963_", "_66964_", "_66971_", "_66978_", "_66979_", "_66980_", "_66981_",
  "_66982_", "_66983_", "_66984_", "_66985_", "_66986_", "_66987_", "_66988_", "_66989_",
  "_66990_", "_66991_", "_66992_", "_66993_", "_66994_", "_66995_", "_66996_", "_66997_",
  "_66998_", "_67002_", "_67003_", "_67004_", "_67011_", "_67012_", "_67013_", "_67014_",
  "_67016_", "_67017_", "_67018_", "_67019_", "_67020_", "_67021_", "_67040_", "_67041_",
  "_67042_", "_67043_", "_67044_", "_67045_", "_67046_", "_67047_", "_67048_", "_67049_",
  "_67050_", "_67051_", "_67052_", "_98342_", "_98344_", "_98618_", "_98619_", "_98620_",
  "_98621_", "place4687", "place5074", "place5075", "place5076", "place6483", "place6554",
  "place6560", "place6566", "place6567", "place6569", "place6578", "place6579", "place6593",
  "place6594", "place6595", "place6760", "place6761", "place6762", "place6763", "place6764",
  "place6765", "place6766", "place6769", "place6775", "place6780", "place6781", "place6782",
  "place6783", "place6784", "place6785", "place6786",
]

# Targets of the ECO, derived in its record
[[goal]]
figure = "cells_moved"
max = 0

# Twice the synthesized difference (patched minus base synthesis, 490 cells)
[[goal]]
figure = "cells_added"
max = 980

# Three nets for each cell that the bound on added cells allows
[[goal]]
figure = "nets_rerouted"
max = 2940

# Kalymnos-BWF

`bwf` is the beam-weight and link-calibration block of one fiber of a
millimeter-wave radio-over-fiber central unit. It takes two transmit layers as
an AXI4-Stream, multiplies them by a 16-weight beam set chosen per symbol, and
sends eight subcarriers at 265.6 Msps to the DAC over two forwarded-clock lane
groups. During the TDD guard period it sends a stored chirp pilot on one
subcarrier, correlates the ADC loopback, and moves that subcarrier's gain and
phase correction, which is folded into the beam weights. The block is one flat
level in ASAP7 at 1.0625 GHz (941 ps), with about 61,000 cells and 20 SRAM
macros.

![Routed layout, metal layers M2 to M9, signoff-03](runs/route.png)

The specification is [doc/interface.rst](doc/interface.rst), the plan with
floorplan, clocking and budgets is [doc/plan.rst](doc/plan.rst), and the
review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/).

## Status

The design is **not signed off**. The last whole sign-off run, signoff-03,
ran on signoff-02's routed database after the new ECO (shift pass, then a
functional pass with slew, setup and hold repair, routed clean). Setup and
hold are met in func at SS, TT and FF, every slew and capacitance limit is
met, and 27 checks pass, including gate simulation, IR drop, clock slew, DRC
and LVS. Open is shift hold, −2.0 ps at FF on 2 scan inputs behind a clock
gate, which the flow's shift passes did not see until abb0bb2; the
integration check also fails at SS on the DAC's hold side (both in
`signoff/pending`). signoff-03 was not a clean `make signoff`: its ECO ran
by hand on signoff-02's routed database, and no clean run of the present
flow has been made yet.

The RTL is **frozen** at commit 615a05e (see the plan, section RTL freeze).
The outline, a die of 289.44 x 144.72 um (die_area_um2 41,888, core 280.80 x
140.40 um), is a goal of the limits, and the flow builds it from fixed
figures. Later RTL changes need a reason from a report, a review or a failing
test.

Each figure below names its run, described in [runs/](runs/). signoff-02 ran
from a clean checkout of c5199ab and recorded its figures in runs/signoff.csv.
signoff-03 ran on the same routed database with the ECO of 2df0157.

| target | limit | measured | run | state |
|---|---|---|---|---|
| subcarrier rate | at least 265.6 Msps | 265.67 Msps | signoff-02, workload | met |
| latency to the last word | at most 9, constant | 9, constant | signoff-02, workload | met |
| bench runs | all pass | 8 of 8 on RTL; gate level 8 tests from 3 random starts and all ones, both netlists | signoff-03 | met |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | signoff-03 | met |
| coverage | 90% of lines and branches | 99.7%, 98.5% | signoff-03 | met |
| three-column build | latency at most 11 | 11 | `tests/columns3/run.sh`, before the freeze | met |
| cells | about 50,000 | 54,172 synthesized, 61,286 routed without fill and taps | signoff-02, `design-report` | met |
| outline | die_area_um2 at most 41,888 | 289.44 x 144.72 um, 41,888 um² | signoff-03; `floorplan-check` on signoff-02's placement | met |
| setup at SS, TT, FF | WNS ≥ 0 | func +7.5 ps at SS (own report), met in sign-off at every corner and in shift | signoff-03 | met |
| hold | WNS ≥ 0 | func met at every corner (+7.8 ps at FF, own report); shift −0.8 SS, −0.9 TT, −2.0 ps FF on 2 endpoints | signoff-03 | open |
| TX lanes at the pins | ±40 ps of their clock | worst setup +2.0, hold +3.8 ps at SS | signoff-02, `tx-skew-report` | met |
| TX lane to lane skew | 50 ps | 5.2 ps SS, 3.0 ps FF | signoff-02, `tx-skew-report` | met |
| RX capture margin | positive | 113.8 ps SS, 136.4 ps FF | signoff-02, `tx-skew-report` | met |
| core_clk insertion, skew | 350 ps, 80 ps | 321.8, 48.0 ps SS; 219.4, 37.9 ps FF | signoff-02, `clock-report` | met |
| rx_clk insertion, skew | 350 ps, 80 ps | 88.2, 3.2 ps SS | signoff-02, `clock-report` | met |
| clock pin slew at TT | 60 ps | 50.1 ps | signoff-03 | met |
| slew, capacitance | Liberty and SDC limits | no miss in either mode; ports all buffered | signoff-03 | met |
| routing, DRC, LVS | clean | 0 router violations after the ECO, no new DRC class, LVS clean | signoff-03 | met |
| static IR drop | 3% per rail | 2.33% worst rail | signoff-03 | met |
| power | reported | 134.6 mW at TT on the workload (134.6 in signoff-02) | signoff-03 | - |
| SLVT share | at most 28% | 1.6% | signoff-02, `design-report` | met |
| M7 reservation | a third of the tracks | 34.5% of the core width | signoff-02, `design-report` | met |
| scan shift | every chain | 16 chains, 6,429 flops | signoff-02, `scan-shift` | met |
| four-state after reset | no unknown control output | at the specified minima, the synthesized and final netlists pass with the resets falling at three `apb_clk` phases, the RTL at one | signoff-03 database, `four-state` | met |

The TX lanes, clock and RX figures above are signoff-02's. The per-lane
report and the integration check (`make lane-report integration-check`) ran
on signoff-02's views: the model agrees with the block within 1 ps on every
lane and the abstract matches the GDS and the pin order, but at SS every TX
lane misses the DAC's hold side by 7 to 10 ps, because the forwarded clocks
are high for 508 of 941 ps at the pins. No document gives the DAC's window,
so its view asks for the whole word the ±40 ps budget leaves; see the
integration notes.

The block is one flat level, so flat timing across a hierarchy does not
apply. The memories have typical-only timing views, so their paths and the IR
drop are estimates.

## Use

You need the machine's OpenROAD, Yosys (with `read_slang`), Verilator,
Icarus, KLayout and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and the
`signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage on the RTL through `signoff`, the flow through global placement, `signoff --early` on the placed database, and the floorplan check with its negative test |
| `make signoff` | the flow to GDS and the hand-off views, the whole `signoff run`, and the own checks below; `SIGNOFF_RUN_ARGS=--record` renews runs/signoff.csv |
| `make gds` | the flow to the final database and GDS in `build/bwf/`; the ECO repairs the routed database, and `ECO_REPAIR=0` leaves it as routed |
| `make views` | abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC and pin order in `build/views/` ([doc/integration.rst](doc/integration.rst)) |
| `make clock-report tx-skew-report` | clock insertion and skew, TX lanes against their clocks and RX capture margin, at SS and FF |
| `make design-report four-state scan-shift` | utilization, SLVT share and M7 reservation; the four-state reset test; the scan shift through every chain |
| `make lane-report integration-check` | each TX lane against its forwarded clock and each RX lane's margin at SS and FF; the views timed with the DAC and ADC black boxes, and the abstract checked against the GDS and pin order |
| `make hold-buffers` | hold buffers by stage and path class, per mode and corner |
| `make design-report-test four-state-test scan-shift-test skew-report-test floorplan-check-test lane-report-test integration-check-test` | each own check on a damaged input, where it must fail |
| `bash tests/columns3/run.sh` | the three-column build against its schedule |
| `bash tests/strobe_gap/run.sh` | the strobe case of the specification's section Weights and beams |
| `bash tests/tx_launch/negative.sh` | the bench's TX launch check on a copy with the lane registers on the falling edge, where it must fail |
| `python3 model/bwf_model.py --selftest` | the reference model's own checks |

`make ci` runs the function checks beside the flow through global placement,
at 11 and 4 cores. On a clean clone of 5a8a312 with an empty HOME it passed
all 5 steps in 17 minutes 33 seconds on the 15 cores of an idle machine (22
minutes 23 seconds on 7 loaded cores for 93a3d78); the mutants check, most of
it one compile on one core, sets the time. The flow to GDS took 98
minutes at 8 threads (detailed routing 40, the ECO 33) and the whole sign-off
run 73 minutes, in signoff-02.

A stage reruns only when the content of one of its inputs changes. `THREADS`
(default 8) pins the thread count, so a run repeats exactly. `build/` may be a
link to a folder outside the checkout.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model |
| `tests/` | test cases written by the project (`tests/cases/`, generated by its script) and the three-column test |
| `flow/` | constraints by mode, flow settings by stage, one Tcl script per stage, and own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, plan, review |
| `runs/` | run table and records |

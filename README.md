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

![Routed layout, metal layers M2 to M9, signoff-06 (release 1.0)](runs/route.png)

The specification is [doc/interface.rst](doc/interface.rst), the plan with
floorplan, clocking and budgets is [doc/plan.rst](doc/plan.rst), the review
findings with their tests are in [doc/design_review.rst](doc/design_review.rst),
and what the top needs to close around the block is in
[doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/).

## Status

**Release 1.0** is the database of signoff-06, and its figures are in the
table below. signoff-06 is `make signoff` of a clean clone of bd2a8f8 with
an empty build folder, which stopped in the ECO (a setup repair by
rebuffering met RSZ-0074), continued in the same checkout at 3c4f41c, the
commit whose flow gives every figure: the stages up to detailed routing were
kept by the content of their inputs, and the ECO and every later step ran
again (see [runs/signoff-06.rst](runs/signoff-06.rst)). Its sign-off run
gave **SIGNOFF PASS** (28 checks), and the release run,
`signoff run signoff/bwf.toml --release` on the same database, gave
**SIGNOFF PASS** (29 checks) with the same figures
([runs/release-1.0.rst](runs/release-1.0.rst)). Later commits change only
records and documents.

Every setup and hold check is met in func and shift at SS, TT and FF, with
func setup +1.6 ps at SS on the TX lanes and func hold +3.8, +10.8 and
+8.2 ps. DRC, LVS, gate simulation, equivalence, IR drop (2.31%), clocks and
every slew and capacitance limit pass. Of the seven own checks, six pass. The
integration check fails at SS on the DAC's hold side (worst −16.4 ps from
the block's earliest arrivals, −10.6 ps on the model), because the forwarded
clocks are high 509 of 941 ps at the pins; at FF it passes with 17.9 ps. That
row stands in `signoff/pending` with three attempts and its cause, and
[doc/integration.rst](doc/integration.rst) gives the top's choices.
`make signoff` therefore ends with one failed step and exit status 1.

Since signoff-05, 3c4f41c repairs setup in the ECO by sizing only: the
incremental global route holds no route for a detail-routed net, and a
rebuffered net's tree is built from it. The ECO routes again the nets beside
every changed cell (99dd97e) and routes in a new session after DRT-1231
(96a25f7); in signoff-06 the shift pass needed three sessions.

The RTL is **frozen** at commit 615a05e (see the plan, section RTL freeze).
The outline, a die of 289.44 x 144.72 um (die_area_um2 41,888, core 280.80 x
140.40 um), is a goal of the limits, and the flow builds it from fixed
figures.

Each figure below names its run, described in [runs/](runs/). signoff-06
recorded its figures in runs/signoff.csv.

| target | limit | measured | run | state |
|---|---|---|---|---|
| subcarrier rate | at least 265.6 Msps | 265.67 Msps | signoff-06, workload | met |
| latency to the last word | at most 9, constant | 9, constant | signoff-06, workload | met |
| bench runs | all pass | 13 of 13 bench items; gate simulation 16 of 16 on both netlists | signoff-06 | met |
| mutants caught | 26 of 30, 14 of 20 in control | 96.7%, 80% in control | signoff-06 | met |
| coverage | 90% of lines and branches | 99.7%, 98.5% | signoff-06 | met |
| three-column build | latency at most 11 | 11 | `tests/columns3/run.sh`, before the freeze | met |
| cells | about 50,000 | 54,172 synthesized, 61,138 at the end | signoff-06, `design-report` | met |
| outline | die_area_um2 at most 41,888 | 289.44 x 144.72 um, 41,888 um² | signoff-06 | met |
| setup at SS, TT, FF | WNS ≥ 0 | func +1.6, +5.8, +7.3 ps (TX lanes against their clock); shift +797 ps at SS | signoff-06 | met |
| hold at SS, TT, FF | WNS ≥ 0 | func +3.8, +10.8, +8.2 ps; shift +17.6, +12.8, +7.6 ps | signoff-06 | met |
| TX lanes at the pins | ±40 ps of their clock | worst window slack 1.6 ps at SS, 7.3 ps at FF | signoff-06, `tx-skew-report`, `lane-report` | met |
| TX lane to lane skew | 50 ps | 5.2 ps SS, 3.0 ps FF | signoff-06, `lane-report` | met |
| RX capture margin | positive | 113.8 ps SS, 136.3 ps FF | signoff-06, `lane-report` | met |
| DAC window at the top | the DAC view's ±430.5 ps around the falling edge | FF 17.9 ps; SS −16.4 ps | signoff-06, `integration-check` | open |
| core_clk insertion, skew | 350 ps, 80 ps | 322.3, 49.4 ps SS; 221.8, 37.0 ps FF | signoff-06, `clock-report` | met |
| rx_clk insertion, skew | 350 ps, 80 ps | 88.5, 3.8 ps SS; 57.6, 4.0 ps FF | signoff-06, `clock-report` | met |
| clock pins, slew, capacitance | Liberty and SDC limits | no miss in either mode | signoff-06 | met |
| routing, DRC, LVS | clean | 0 router violations, no DRC marker outside the stock rules, LVS clean | signoff-06 | met |
| static IR drop | 3% per rail | 2.31% worst rail (16.2 mV, VSS), 1.87% VDD | signoff-06 | met |
| power | reported | 134.6 mW at TT on the workload, 119.8 mW of it in the memories | signoff-06 | - |
| SLVT share | at most 28% | 1.61% | signoff-06, `design-report` | met |
| M7 reservation | a third of the tracks | 34.46% of the core width | signoff-06, `design-report` | met |
| scan shift | every chain | all chains shift | signoff-06, `scan-shift` | met |
| four-state after reset | no unknown control output | 0 of 9 runs fail: RTL, synthesized and final netlist, three reset phases | signoff-06, `four-state` | met |

The block is one flat level, so flat timing across a hierarchy does not
apply. The memories have typical-only timing views, so their paths, their
power and the IR drop are estimates.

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
at 11 and 4 cores. On a clean clone of f14fc11 with an empty HOME, beside
the release run at 6 cores, it passed all 5 steps in 18 minutes 9 seconds
(bench, mutants and coverage 1,089 s, flow to global placement 462 s, early
sign-off 92 s); a clean clone of 96a25f7 took 19 minutes 2 seconds beside two
sign-off runs. The mutants check, most of it one compile on one core, sets
the time. On an idle machine a clean clone of
5a8a312 took 17 minutes 33 seconds.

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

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

![Routed layout, metal layers M2 to M9, signoff-07 (release 1.1)](runs/route.png)

The specification is [doc/interface.rst](doc/interface.rst), the plan with
floorplan, clocking and budgets is [doc/plan.rst](doc/plan.rst), the review
findings with their tests are in [doc/design_review.rst](doc/design_review.rst),
and what the top needs to close around the block is in
[doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/).

## Status

**Release 1.1** is commit cf3e12a. Its database is signoff-07: `make
signoff THREADS=12 SIGNOFF_RUN_ARGS="--record -j 12"` of a clean clone of
266fea8 with an empty build folder, run once from start to end with no stop
and no change
([runs/signoff-07.rst](runs/signoff-07.rst)). This is what a clean checkout
of 266fea8 gives on this machine: the flow step passed in 5,592 s, its
sign-off step gave **SIGNOFF PASS** (28 checks, 3,449 s), and of the own
checks all but the integration check passed, so `make signoff` ends with
"8 passed, 1 failed" and a non-zero exit status. The release run,
`signoff run signoff/bwf.toml --release` on the same database, gave
**SIGNOFF PASS** (29 checks, 5,950 s, record 20 of 20)
([runs/release-1.1.rst](runs/release-1.1.rst)). Later commits change only records, documents and the ECO check's
negative test.

**Release 1.0** (commit 36764a7) stays as it was. Its database came from
a continued run: signoff-06 stopped in the ECO at bd2a8f8 and went on in the
same checkout at 3c4f41c. A clean rebuild of 36764a7 on another machine of
the same kind gave SIGNOFF FAIL: setup at SS missed by 0.2 ps on
`apb.access_index[1]` to `apb.pilot_low_write`. Release 1.1 differs from it
in five changes:

- the register interface captures the decode of an access with the access,
  and the codebook decodes the staging index a cycle ahead of the write, an
  RTL change after the freeze (the plan, section RTL freeze); no access takes
  another cycle, and the locked testbench passes unchanged;
- repair before routing leaves 25 ps of setup margin and the ECO 15 ps, with
  the TX lanes left out (the plan, section Setup margin of the flow);
- `optimize_mirroring` is out of the flow, since it did not repeat
  ([runs/repeat-01.rst](runs/repeat-01.rst));
- each tie pin has its own tie cell (`repair_tie_fanout`), since the one
  TIEHI net of synthesis broke the slew limit in the first run of 99fac7d;
- the ECO's check fails the flow on any setup, hold, slew or capacitance
  miss ([runs/eco-check-01.rst](runs/eco-check-01.rst)).

Every setup and hold check is met in func and shift at SS, TT and FF. The
worst `core_clk` setup path at SS has +39.8 ps (signoff-06: +12.1 ps); the
tightest setup is still the TX lanes against their clock, +2.0 ps at SS.
DRC, LVS, gate simulation, equivalence, IR drop (2.58%), clocks and every
slew and capacitance limit pass. Some hold margins are smaller than in
signoff-06: shift hold at FF +2.9 ps (was +7.6), at TT +9.6 ps (was
+12.8), func hold at FF +6.2 ps (was +8.2), and the worst IR drop rose from
2.31% to 2.58%. The integration check fails at SS on the DAC's hold side
(worst −15.4 ps from the block's earliest arrivals, −9.6 ps on the model),
because the forwarded clocks are high 508 of 941 ps at the pins; at FF it
passes with 17.4 ps. That row stands in `signoff/pending` with three
attempts and its cause, and [doc/integration.rst](doc/integration.rst)
gives the top's choices.

The outline, a die of 289.44 x 144.72 um (die_area_um2 41,888, core 280.80 x
140.40 um), is a goal of the limits, and the flow builds it from fixed
figures.

Each figure below names its run, described in [runs/](runs/). signoff-07
recorded its figures in runs/signoff.csv.

| target | limit | measured | run | state |
|---|---|---|---|---|
| subcarrier rate | at least 265.6 Msps | 265.67 Msps | signoff-07, workload | met |
| latency to the last word | at most 9, constant | 9, constant | signoff-07, workload | met |
| bench runs | all pass | 13 of 13 bench items; gate simulation 16 of 16 on both netlists | signoff-07 | met |
| mutants caught | 26 of 30, 14 of 20 in control | 96.7% (29 of 30), 80% in control (16 of 20) | signoff-07 | met |
| coverage | 90% of lines and branches | 99.7%, 98.6% | signoff-07 | met |
| three-column build | latency at most 11 | 11 | `tests/columns3/run.sh`, before the freeze | met |
| cells | about 50,000 | 54,129 synthesized, 61,539 at the end | signoff-07, `design-report` | met |
| outline | die_area_um2 at most 41,888 | 289.44 x 144.72 um, 41,888 um² | signoff-07 | met |
| setup at SS, TT, FF | WNS ≥ 0 | func +2.0, +6.0, +7.4 ps (TX lanes against their clock), worst `core_clk` path +39.8 ps at SS; shift +787 ps at SS | signoff-07 | met |
| hold at SS, TT, FF | WNS ≥ 0 | func +3.6, +10.7, +6.2 ps; shift +17.0, +9.6, +2.9 ps | signoff-07 | met |
| TX lanes at the pins | ±40 ps of their clock | worst window slack 2.0 ps at SS, 7.4 ps at FF | signoff-07, `tx-skew-report`, `lane-report` | met |
| TX lane to lane skew | 50 ps | 4.6 ps SS, 3.1 ps FF | signoff-07, `lane-report` | met |
| RX capture margin | positive | 115.9 ps SS, 137.7 ps FF | signoff-07, `lane-report` | met |
| DAC window at the top | the DAC view's ±430.5 ps around the falling edge | FF 17.4 ps; SS −15.4 ps | signoff-07, `integration-check` | open |
| core_clk insertion, skew | 350 ps, 80 ps | 331.1, 50.7 ps SS; 225.0, 31.8 ps FF | signoff-07, `clock-report` | met |
| rx_clk insertion, skew | 350 ps, 80 ps | 87.5, 2.7 ps SS; 56.5, 2.9 ps FF | signoff-07, `clock-report` | met |
| clock pins, slew, capacitance | Liberty and SDC limits | no miss in either mode | signoff-07 | met |
| routing, DRC, LVS | clean | 0 router violations, no DRC marker outside the stock rules, LVS clean | signoff-07 | met |
| static IR drop | 3% per rail | 2.58% worst rail (18.1 mV, VSS), 1.92% VDD | signoff-07 | met |
| power | reported | 134.8 mW at TT on the workload | signoff-07 | - |
| SLVT share | at most 28% | 1.63% | signoff-07, `design-report` | met |
| M7 reservation | a third of the tracks | 34.46% of the core width | signoff-07, `design-report` | met |
| scan shift | every chain | 16 chains, 6,464 flops, all shift | signoff-07, `scan-shift` | met |
| four-state after reset | no unknown control output | 0 of 9 runs fail: RTL, synthesized and final netlist, three reset phases | signoff-07, `four-state` | met |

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
| `make hold-buffers` | hold buffers by stage and path class, per mode and corner, with each memory's input groups ([Hold buffers by path class](runs/hold-01.rst)); a stage database needs `REPORT_PARASITICS=placement` |
| `make design-report-test four-state-test scan-shift-test skew-report-test floorplan-check-test lane-report-test integration-check-test eco-check-test` | each own check on a damaged input, where it must fail |
| `make cone-report` | setup slack at SS of the register-write cone at placement, after the tree and at global route (`CONE_RESULTS`, `CONE_OUT`) |
| `bash tests/columns3/run.sh` | the three-column build against its schedule |
| `bash tests/strobe_gap/run.sh` | the strobe case of the specification's section Weights and beams |
| `bash tests/tx_launch/negative.sh` | the bench's TX launch check on a copy with the lane registers on the falling edge, where it must fail |
| `python3 model/bwf_model.py --selftest` | the reference model's own checks |

`make ci` runs the function checks beside the flow through global placement,
at 11 and 4 cores. On a clean clone of 99fac7d with an empty HOME and an
otherwise empty environment, beside the `make signoff` run of 99fac7d, it
passed all 5 steps in 22 minutes 5 seconds (bench, mutants and coverage
1,325 s, flow to global placement 613 s, early sign-off 152 s). 266fea8
changes only the placement stage, which `make ci` does not reach. A clean
clone of f14fc11 took 18 minutes 9 seconds beside the release run of 1.0;
on an idle machine a clean clone of 5a8a312 took 17 minutes 33 seconds. A
clean clone of f1a61dd (the records of signoff-07 on 266fea8) with an empty
HOME passed 5 of 5 in 1,281 s, beside the release run of 1.1. The
mutants check, most of it one compile on one core, sets the time.

A stage reruns only when the content of one of its inputs changes. `THREADS`
(default 8) pins the thread count. On this machine, a stage given
byte-identical inputs gave byte-identical results in every run compared, at
12 threads and, up to detailed routing, at 8 as well; the one step that did not
repeat, `optimize_mirroring`, is out of the flow since 99fac7d
([runs/repeat-01.rst](runs/repeat-01.rst)). No run on another machine was
compared database by database, so a repeat there is not claimed. `build/`
may be a link to a folder outside the checkout.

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

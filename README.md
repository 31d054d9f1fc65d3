# Kalymnos-BWF

`bwf` is the beam-weight and link-calibration block of one fiber of a
millimeter-wave radio-over-fiber central unit. It takes two transmit layers as
an AXI4-Stream, multiplies them by a 16-weight beam set chosen per symbol, and
sends eight subcarriers at 265.6 Msps to the DAC over two forwarded-clock lane
groups. During the TDD guard period it sends a stored chirp pilot on one
subcarrier, correlates the ADC loopback, and moves that subcarrier's gain and
phase correction, which is folded into the beam weights. The block is one flat
level in ASAP7 at 1.0625 GHz (941 ps), with about 56,000 cells and 20 SRAM
macros.

![Routed layout, metal layers M2 to M9, the ECO database of signoff-09 (release 1.3), drawn by flow/scripts/route_picture.py](runs/route.png)

The specification is [doc/interface.rst](doc/interface.rst), the plan with
floorplan, clocking and budgets is [doc/plan.rst](doc/plan.rst), the review
findings with their tests are in [doc/design_review.rst](doc/design_review.rst),
and what the top needs to close around the block is in
[doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/).

## Status

**Release 1.4** is under way and not yet signed off. The saturation count of
release 1.3 is now in the sources (rtl, model, testbench and test cases, the
testbench equal to the locked one), and the flow builds it from synthesis
on. Spare cells are designed into the base for a later metal-only change: 27
islands of 24 cells (648 spares, 1.16% of the function's cells) placed after
global placement by `flow/scripts/spares.tcl` and held to the plan's bounds
by `make spare-report` (the plan, section Spare cells). The development runs
are in [runs/spares-01.rst](runs/spares-01.rst). signoff-10, the clean `make
signoff` of 25b59af, is running; until its record lands, the table below is
release 1.3's.

**Release 1.3** is rebuilt from its own commit, 9ce8f71, whose `make
signoff` rebuilds release 1.2's database and applies the release 1.3 ECO;
its records are [runs/signoff-09.rst](runs/signoff-09.rst),
[runs/release-1.3.rst](runs/release-1.3.rst) and
[runs/eco-saturation-01.rst](runs/eco-saturation-01.rst). The paragraphs
below describe it as that commit built it. Release 1.3 is release 1.2's
routed database plus one functional ECO:
the TX saturation count and its interrupt (the specification's section TX
saturation count). Release 1.2's sources and flow stayed as they were, so
`make` rebuilt its database byte for byte. The change was a set of patches
in `eco/saturation/`, which `make saturation-copy` applied to a copy under
`build/saturation/`, and `make saturation-eco` applied it to the routed
database as a stage of its own, at 8 threads. `signoff/bwf_saturation.toml` signs the result off with the
same limits, a `[frozen]` table against release 1.2's database and the ECO's
own goals.

Its database is signoff-09: `make signoff THREADS=12 SIGNOFF_RUN_ARGS="--record
-j 6" SATURATION_SIGNOFF_ARGS="--record -j 7"` of a clean clone of 790fd36
with an empty build folder, run once from start to end with no stop and no
change ([runs/signoff-09.rst](runs/signoff-09.rst)). It rebuilt release 1.2's
database byte-identical to signoff-08's and signed it off (**SIGNOFF PASS**,
28 checks), applied the ECO, whose database is byte-identical to that of the
development run before it (MD5 dcfa2407…, both at 8 threads), and signed the
ECO database off with **SIGNOFF PASS** (29 checks, `frozen` and the ECO's goals among them). Of the own checks on the ECO database
all but the integration check passed (clock report, TX skew report, design
report, scan shift through all 16 chains with the 23 new flops, lane report,
four-state); the integration check fails at SS as in release 1.2, so `make
signoff` ends with "10 passed, 1 failed" and a non-zero exit status. The
release run, `signoff run signoff/bwf_saturation.toml --release` on the same
database, gave **SIGNOFF PASS** (30 checks, record 20 of 20). Release 1.3 is
signed off with the integration check's row still open, as in release 1.2.
The ECO record is [runs/eco-saturation-01.rst](runs/eco-saturation-01.rst),
the release record [runs/release-1.3.rst](runs/release-1.3.rst).

The ECO added 459 cells, resized 48 and swept 240 that the patch left driving
nothing, moved none, and routed 1,577 nets again; ports, pin shapes, pin
order, outline and the abstract LEF are release 1.2's. Its `[frozen]` table
lists the 23 new flops and the 240 swept gates under `except`, by name; the
ask for the ECO wanted only the new flops there, and the ECO record (section
Frozen layout) gives why the swept gates are listed too. Every setup and hold
check is met in func and shift at SS, TT and FF; the matrix's worst path went
from +39.2 to +37.8 ps at SS, and the worst `core_clk` path is now the APB
read path that gains 0x0A8, at +6.4 ps (+60.1 ps before). Power at TT on the
workload rose by 0.06 mW to 134.76 mW, and the worst IR drop from 2.52% to
2.53%.

**Release 1.2** is built from commit cf77e3d. Its database is signoff-08: `make
signoff THREADS=12 SIGNOFF_RUN_ARGS="--record -j 12"` of a clean clone of
cf77e3d with an empty build folder, run once from start to end with no stop
and no change ([runs/signoff-08.rst](runs/signoff-08.rst)). The flow step
passed in 7,541 s, its sign-off step gave **SIGNOFF PASS** (28 checks), and of
the own checks all but the integration check passed, so `make signoff` ends
with "8 passed, 1 failed" and a non-zero exit status. The release run, `signoff run signoff/bwf.toml --release`
on the same database, gave **SIGNOFF PASS** (29 checks, record 20 of 20)
([runs/release-1.2.rst](runs/release-1.2.rst)).

Release 1.2 cuts the hold buffers at their cause, with the function, the
testbench, every budget and every hold margin as in release 1.1
([runs/hold-01.rst](runs/hold-01.rst)). The final database holds 1,651 hold
buffers at FF in func mode, against 7,493 in release 1.1, 432 of them on
memory inputs (4,097), and 55,729 cells against 61,539:

- each memory's clock moves, once the tree is built and setup repaired, to
  the tree buffer that gives its inputs hold at FF, within its input setup
  and read hold (the plan, section Clocks and resets);
- the scan chains are ordered along the clock tree after it is built, so
  that 6,000 of 6,448 links stay within one leaf (2,968 before);
- ten buffers at the `apb_clk` port bring that tree to the `core_clk`
  insertion at SS, so that scan shift no longer buffers the APB side's paths
  into the core and its outputs;
- the ECO ends with a second shift pass, since the first run of these
  changes (677967c) ended with a reset input at −0.9 ps of shift hold at FF.

The RX FIFO's shift-mode paths from `rx_clk` into `core_clk` keep about 650
buffers, since the RX capture window at the pins leaves no room for a longer
`rx_clk` tree.

Every setup and hold check is met in func and shift at SS, TT and FF, and
every hold margin is at least release 1.1's except shift hold at SS (+16.4
ps, was +17.0). Shift hold at FF rose from +2.9 to +10.1 ps and func hold at
FF from +6.2 to +8.2 ps. The worst `core_clk` setup path at SS has +39.2 ps;
the tightest setup is still the TX lanes against their clock, +2.3 ps at SS.
Power at TT on the workload is 134.70 mW (release 1.1: 134.76 mW), 14.90 mW
of it outside the memories (14.96 mW), and the worst IR drop fell from 2.58%
to 2.52%. DRC, LVS, gate simulation, equivalence, clocks and every slew and
capacitance limit pass. The integration check still fails at SS on the DAC's
hold side (worst −14.8 ps from the block's earliest arrivals, −9.0 ps on the
model), because the forwarded clocks are high 507 of 941 ps at the pins; at
FF it passes with 19.0 ps. That row stands in `signoff/pending` with three
attempts and its cause, and [doc/integration.rst](doc/integration.rst)
gives the top's choices.

**Release 1.1** is commit cf3e12a, with signoff-07 as its database
([runs/signoff-07.rst](runs/signoff-07.rst),
[runs/release-1.1.rst](runs/release-1.1.rst)). **Release 1.0** is commit
36764a7. Its database came from a continued run (signoff-06), and a clean
rebuild of 36764a7 on another machine of the same kind missed setup at SS by
0.2 ps, which release 1.1 fixed with an RTL change after the freeze, a setup
margin in the flow, the removal of `optimize_mirroring`, one tie cell for
each tie pin and an ECO check that fails the flow on any miss.

The outline, a die of 289.44 x 144.72 um (die_area_um2 41,888, core 280.80 x
140.40 um), is a goal of the limits, and the flow builds it from fixed
figures.

Each figure below names its run, described in [runs/](runs/). The table is
release 1.3's: the ECO database of signoff-09 (`build/bwf_saturation/`),
signed off by `signoff run signoff/bwf_saturation.toml` in that run ("signoff-09
ECO"), and the own checks of `make signoff` on it. signoff-09 recorded its
figures for both configurations in runs/signoff.csv. Release 1.2's table is in
[runs/signoff-08.rst](runs/signoff-08.rst).

| target | limit | measured | run | state |
|---|---|---|---|---|
| subcarrier rate | at least 265.6 Msps | 265.67 Msps | signoff-09 ECO, workload | met |
| latency to the last word | at most 9, constant | 9, constant | signoff-09 ECO, workload | met |
| bench runs | all pass | 15 of 15 bench items (the locked runs and the saturation runs); gate simulation 20 of 20 on both netlists | signoff-09 ECO | met |
| mutants caught | 26 of 30, 14 of 20 in control | 96.7% (29 of 30), 80% in control (16 of 20), on the patched RTL | signoff-09 ECO | met |
| coverage | 90% of lines and branches | 99.7%, 98.6%, on the patched RTL | signoff-09 ECO | met |
| three-column build | latency at most 11 | 11, and the saturation count and interrupt checked | `build/saturation/tests/columns3/run.sh` on signoff-09's patched copy | met |
| cells | about 50,000 | 54,619 synthesized (release 1.2: 54,129), 55,948 at the end | signoff-09 ECO, `design-report` | met |
| outline | die_area_um2 at most 41,888 | 289.44 x 144.72 um, 41,888 um², release 1.2's | signoff-09 ECO, frozen | met |
| ECO: cells moved, added, nets routed again | 0; at most 980; at most 2,940 (goals of the ECO record) | 0; 459 (48 resized, 240 swept); 1,577 | signoff-09 ECO, frozen and goals | met |
| ports, pins, pin order, outline, placement, clock tree | release 1.2's, new flops and swept gates excepted | all pass; abstract LEF byte-identical to release 1.2's | signoff-09 ECO, frozen | met |
| setup at SS, TT, FF | WNS ≥ 0 | func +2.3, +6.3, +7.6 ps (TX lanes against their clock); worst `core_clk` path +6.4 ps at SS (APB read path), matrix +37.8 ps; shift +805 ps at SS | signoff-09 ECO | met |
| hold at SS, TT, FF | WNS ≥ 0 | func +3.6, +10.7, +8.3 ps; shift +17.6, +18.0, +10.1 ps | signoff-09 ECO | met |
| hold buffers | at most 3,700, at most 1,500 on memory inputs (release 1.2) | 1,651, 432 on memory inputs, in release 1.2's database; the ECO added 21 shift hold buffers and 16 hold and slew buffers; `make hold-buffers` was not run on the ECO database | signoff-08, `make hold-buffers`; eco-saturation-01 | met (release 1.2) |
| TX lanes at the pins | ±40 ps of their clock | worst window slack 2.3 ps at SS, 7.6 ps at FF | signoff-09 ECO, `tx-skew-report`, `lane-report` | met |
| TX lane to lane skew | 50 ps | 4.8 ps SS, 2.9 ps FF | signoff-09 ECO, `lane-report` | met |
| RX capture margin | positive | 112.9 ps SS, 135.7 ps FF | signoff-09 ECO, `lane-report` | met |
| DAC window at the top | the DAC view's ±430.5 ps around the falling edge | FF 18.9 ps; SS −14.8 ps | signoff-09 ECO, `integration-check` | open |
| core_clk insertion, skew | 350 ps, 80 ps | 329.8, 53.9 ps SS; 221.3, 33.8 ps FF | signoff-09 ECO, `clock-report` | met |
| rx_clk insertion, skew | 350 ps, 80 ps | 88.8, 4.0 ps SS; 57.9, 4.3 ps FF | signoff-09 ECO, `clock-report` | met |
| clock pins, slew, capacitance | Liberty and SDC limits | no miss in either mode | signoff-09 ECO | met |
| routing, DRC, LVS | clean | 0 router violations, no DRC marker outside the stock rules, LVS clean | signoff-09 ECO | met |
| static IR drop | 3% per rail | 2.53% worst rail (17.7 mV, VSS) | signoff-09 ECO | met |
| power | at most release 1.1's 134.8 mW, lower outside the memories (release 1.2) | 134.756 mW at TT on the workload, 14.957 mW outside the memories (release 1.1: 134.76 and 14.963 mW; release 1.2: 134.70 and 14.90 mW) | signoff-09 ECO | met |
| SLVT share | at most 28% | 1.96% | signoff-09 ECO, `design-report` | met |
| M7 reservation | a third of the tracks | 34.46% of the core width | signoff-09 ECO, `design-report` | met |
| scan shift | every chain | 16 chains, 6,487 flops (23 new), all shift | signoff-09 ECO, `scan-shift` | met |
| four-state after reset | no unknown control output | 0 of 9 runs fail: patched RTL, patched synthesized and ECO netlist, three reset phases | signoff-09 ECO, `four-state` | met |

The block is one flat level, so flat timing across a hierarchy does not
apply. The memories have typical-only timing views, so their paths, their
power and the IR drop are estimates.

## Use

You need the machine's OpenROAD, Yosys (with `read_slang`), Verilator,
Icarus, KLayout and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and the
`signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: bench (the saturation runs included), mutants and coverage on the RTL through `signoff`, the flow through global placement and the spare islands, `signoff --early` on the globally placed database, the floorplan check with its negative test |
| `make signoff` | the flow to GDS, the whole `signoff run signoff/bwf.toml`, the hand-off views and the own checks below on the final database; `SIGNOFF_RUN_ARGS` takes `--record`, which renews runs/signoff.csv |
| `make gds` | the flow to the final database and GDS in `build/bwf/`; the ECO repairs the routed database, and `ECO_REPAIR=0` leaves it as routed |
| `make views` | abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC and pin order in `build/views/` ([doc/integration.rst](doc/integration.rst)) |
| `make clock-report tx-skew-report` | clock insertion and skew, TX lanes against their clocks and RX capture margin, at SS and FF |
| `make design-report four-state scan-shift` | utilization, SLVT share and M7 reservation, spares counted apart; the four-state reset test; the scan shift through every chain |
| `make spare-report` | each spare island's cells, places and distances on the final database, held to the plan's bounds, written to `build/bwf/reports/spare_report.txt` and shipped as `build/views/bwf_spares.txt` |
| `make lane-report integration-check` | each TX lane against its forwarded clock and each RX lane's margin at SS and FF; the views timed with the DAC and ADC black boxes, and the abstract checked against the GDS and pin order |
| `make hold-buffers` | hold buffers by stage and path class, per mode and corner, with each memory's input groups ([Hold buffers by path class](runs/hold-01.rst)); a stage database needs `REPORT_PARASITICS=placement` |
| `make design-report-test four-state-test scan-shift-test skew-report-test floorplan-check-test lane-report-test integration-check-test eco-check-test spare-report-test` | each own check on a damaged input, where it must fail |
| `make cone-report` | setup slack at SS of the register-write cone at placement, after the tree and at global route (`CONE_RESULTS`, `CONE_OUT`) |
| `bash tests/columns3/run.sh` | the three-column build against its schedule, with the saturation count and interrupt |
| `bash tests/strobe_gap/run.sh` | the strobe case of the specification's section Weights and beams |
| `bash tests/tx_launch/negative.sh` | the bench's TX launch check on a copy with the lane registers on the falling edge, where it must fail |
| `python3 model/bwf_model.py --selftest` | the reference model's own checks |

`make ci` runs the function checks (11 cores) beside the flow through global
placement and the spare islands (4 cores). A clean clone of 25b59af (release
1.4's spares) with an empty HOME passed 5 of 5 in 1,124 s, beside the
detailed route of signoff-10 (bench, mutants and coverage 1,124 s, flow 480
s, early sign-off 97 s). Before release 1.4 the split was 11 and 4 cores
until release 1.3. On a clean clone of 99fac7d with an empty HOME and an
otherwise empty environment, beside the `make signoff` run of 99fac7d, it
passed all 5 steps in 22 minutes 5 seconds (bench, mutants and coverage
1,325 s, flow to global placement 613 s, early sign-off 152 s). 266fea8
changes only the placement stage, which `make ci` does not reach. A clean
clone of f14fc11 took 18 minutes 9 seconds beside the release run of 1.0;
on an idle machine a clean clone of 5a8a312 took 17 minutes 33 seconds. A
clean clone of f1a61dd (the records of signoff-07 on 266fea8) with an empty
HOME passed 5 of 5 in 1,281 s, beside the release run of 1.1. A clean clone
of de400c1 (release 1.2's flow with its records, before the release run's
record) with an empty HOME passed 5 of 5 in 1,145 s, beside the release run
of 1.2. The
mutants check, most of it one compile on one core, sets the time. Since the
release 1.3 patched bench joined, the function checks take 9 cores, the flow
4 and the patched bench 2, side by side: a clean clone of 88feb8f with an
empty HOME passed 6 of 6 in 1,101 s (bench, mutants and coverage
1,101 s, flow 546 s, patched bench 879 s). Run after the flow instead, the
patched bench had taken a clean clone of ab67657 to 1,539 s. A clean clone of
7f89ab5 (release 1.3's records) with an empty HOME passed 6 of 6 in 1,159
s, beside the release run of 1.3 (flow 552 s, patched bench 962 s).

A stage reruns only when the content of one of its inputs changes. `THREADS`
(default 8) pins the thread count. On this machine, a stage given
byte-identical inputs gave byte-identical results in every run compared, at
12 threads and, up to detailed routing, at 8 as well; the one step that did not
repeat, `optimize_mirroring`, is out of the flow since 99fac7d
([runs/repeat-01.rst](runs/repeat-01.rst)). In release 1.2 every ECO pass
gave byte-identical databases in signoff-08 and in the stopped run of
677967c before it, and its last shift pass at 3 and at 12 threads
([runs/signoff-08.rst](runs/signoff-08.rst)). No run on another machine was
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

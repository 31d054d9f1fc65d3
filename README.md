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

![Routed layout, metal layers M2 to M9, the final database of signoff-12, drawn by flow/scripts/route_picture.py](runs/route.png)

The specification is [doc/interface.rst](doc/interface.rst), the plan with
floorplan, clocking and budgets is [doc/plan.rst](doc/plan.rst), the review
findings with their tests are in [doc/design_review.rst](doc/design_review.rst),
and what the top needs to close around the block is in
[doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/).

## Status

The current design is release 1.4's: the saturation count of release 1.3
built from the sources, and 648 spare cells in 27 islands for a later
metal-only change. Each spare flop is a sink of an ungated clock leaf of its
island's clock, so a change that uses it needs no clock wire.

Across resets the block behaves as follows:

- The APB side is held in reset while the core reset is applied, and
  `apb_pready` and `apb_pslverr` are low from the cycle that ends with the
  edge that applies it. An access under way at the core reset, or started
  before the APB side has left the reset, completes with `apb_pslverr` once
  the APB side has left the reset, and a completion registered at the first
  two `apb_clk` edges after the fall returns the core's answer from before
  the reset. The error for an access started before the APB side has left
  the reset holds where `apb_rst_n` is high at the last `apb_clk`
  edge before `core_rst_n` rises. Where `apb_rst_n` rises after that edge,
  the APB reset governs: an access that the APB side takes once it has left
  both resets is performed normally.
- The read data and error of an access keep their values through a core
  reset.
- After an aborted calibration burst, `s_axis_tready` is high again in the
  slot that starts at the first frame boundary after the edge that samples
  the guard low.

The bench's `apb_reset` run holds every access across a core reset to the
specification's third-edge bound, with reads of known values swept across the
access, and its `guard` run checks the exact return of the stream after an
abort.

Its full run is signoff-12: `make signoff THREADS=8 SIGNOFF_RUN_ARGS="--record
-j 7"` of a clean clone of 27a4917 with an empty build folder, run once from
start to end with no stop and no change ([runs/signoff-12.rst](runs/signoff-12.rst)).
The flow step passed in 3,405 s, its sign-off step gave **SIGNOFF PASS** (28
checks) and renewed the `bwf` rows of runs/signoff.csv, and `make signoff`
ended with "11 passed, 1 failed": the integration check, open since release
1.1. The release run, `signoff run signoff/bwf.toml --release` on the same
database from cb7719a, whose bench holds the checks at the third `apb_clk`
edge, gave **SIGNOFF PASS** (29 checks, record 20 of 20) in 1,813 s.

The design is **not signed off at every target**: one row below stays open,
with its row in `signoff/pending`.

The outline, a die of 289.44 x 144.72 um (die_area_um2 41,888, core 280.80 x
140.40 um), is a goal of the limits, and the flow builds it from fixed
figures. Each figure below names its run, described in [runs/](runs/).
"signoff-12" is the `make signoff` run of 27a4917, and "release run" is the
release run of signoff-12's database from cb7719a.

| target | limit | measured | run | state |
|---|---|---|---|---|
| subcarrier rate | at least 265.6 Msps | 265.67 Msps | signoff-12, workload | met |
| latency to the last word | at most 9, constant | 9, constant | signoff-12, workload | met |
| bench runs | all pass | 15 of 15 bench items, with the checks at the third `apb_clk` edge; gate simulation 20 of 20 on the synthesized and the final netlist | release run | met |
| mutants caught | 26 of 30, 14 of 20 in control | 96.7% (29 of 30), 80% in control (16 of 20); five survivors, analysed in runs/mutants-01.rst | signoff-12, release run | met |
| coverage | 90% of lines and branches | 99.73%, 98.79% | signoff-12 | met |
| three-column build | latency at most 11, the saturation count checked | 11, count and interrupt checked | `tests/columns3/run.sh` on the sources of cb7719a, outside signoff-12 | met |
| cells | about 50,000 | 54,315 synthesized, 55,902 of the function at the end | signoff-12, `design-report` | met |
| spare cells | 1% to 2% of the function's cells, the plan's bounds | 648 (1.16%) in 27 islands; every cell within 37.15 um of a complete island (limit 40); every spare flop on an ungated leaf of its island's clock, within 29.78 um of it and of a leaf with room of its island's other clock (limit 60) | signoff-12, `spare-report` | met |
| outline | die_area_um2 at most 41,888 | 289.44 x 144.72 um, 41,888 um² | signoff-12 | met |
| setup at SS, TT, FF | WNS ≥ 0 | func +2.2, +6.2, +7.5 ps (TX lanes against their clock); worst `core_clk` path +37.6 ps at SS (calibration solver); shift +811.2 ps at SS | signoff-12 | met |
| hold at SS, TT, FF | WNS ≥ 0 | func +3.5, +10.7, +10.2 ps; shift +15.5, +13.2, +7.5 ps | signoff-12 | met |
| hold buffers | at most 1,900, at most 500 on memory inputs | 1,679, 407 on memory inputs (func, FF) | signoff-12, `make hold-buffers` | met |
| TX lanes at the pins | ±40 ps of their clock | worst window slack 2.2 ps at SS, 7.5 ps at FF | signoff-12, `tx-skew-report`, `lane-report` | met |
| TX lane to lane skew | 50 ps | 4.8 ps SS, 2.9 ps FF | signoff-12, `lane-report` | met |
| RX capture margin | positive | 115.9 ps SS, 138.7 ps FF | signoff-12, `lane-report` | met |
| DAC window at the top | the DAC view's ±430.5 ps around the falling edge | FF 17.8 ps; SS −11.7 ps | signoff-12, `integration-check` | open |
| core_clk insertion, skew | 350 ps, 80 ps | 334.1, 60.7 ps SS; 227.0, 40.3 ps FF | signoff-12, `clock-report` | met |
| rx_clk insertion, skew | 350 ps, 80 ps | 86.7, 2.5 ps SS; 56.0, 3.0 ps FF | signoff-12, `clock-report` | met |
| clock pins, slew, capacitance | Liberty and SDC limits | no miss in either mode | signoff-12 | met |
| routing, DRC, LVS | clean | 0 router violations, no DRC marker outside the stock rules, LVS clean | signoff-12 | met |
| static IR drop | 3% per rail | 2.71% worst rail (19.0 mV, VDD), VSS 2.71% | signoff-12 | met |
| power | within 1% of release 1.3's 134.76 mW at TT on the workload | 135.013 mW, 15.215 mW outside the memories | signoff-12 | met |
| SLVT share | at most 28% | 1.86% of the function, 1.83% with the spares | signoff-12, `design-report` | met |
| M7 reservation | a third of the tracks | 34.46% of the core width | signoff-12, `design-report` | met |
| scan shift | every chain, chains balanced | 16 chains, 6,487 flops, all shift: 14 core_clk chains of 435, apb_clk 98, rx_clk 299; 54 unused spare flops on none | signoff-12, `scan-shift` | met |
| four-state after reset | no unknown control output | 0 of 9 runs fail: RTL, synthesized and final netlist, three reset phases | signoff-12, `four-state` | met |

The block is one flat level, so flat timing across a hierarchy does not
apply. The memories have typical-only timing views, so their paths, their
power and the IR drop are estimates.

Known weaknesses: five mutants survive the bench, as in every run since
signoff-04. Side by side with the block, four change no port in the
four-column build and one moves the APB side's release within the
specification's two to four edges, so no check was added
([runs/mutants-01.rst](runs/mutants-01.rst)); one may be visible in the
three-column build, which was not tried. The bench's RX reset sweep after an abort checks the
stream's return only to the specification's five-edge allowance for the core's
RX reset, so a return up to that late passes; aborts by an RX FIFO error keep a
64-cycle bound. The APB reset monitors do not count an `apb_clk` edge at
the instant that a reset input falls, and no run of the bench produces
that case, so this handling is not exercised. The three-column build's
calibration is not simulated, and the specification's three-column range of
`t0` is derived from the RTL. The IR drop of 2.71% leaves the top 0.29% of
the 3% budget.

### Earlier releases

**signoff-11**, the run of 6b556f2 with the same RTL, gave SIGNOFF PASS but
left four spare flops 61.3 to 81.6 um from an ungated leaf with room
([runs/signoff-11.rst](runs/signoff-11.rst)). 27a4917 puts the spare flops on
the tree, and signoff-12 replaces it.

**Release 1.4** as first built, 25b59af, has signoff-10 as its database
([runs/signoff-10.rst](runs/signoff-10.rst),
[runs/release-1.4.rst](runs/release-1.4.rst)). It gave SIGNOFF PASS and met
the spare report, but missed the hold-buffer budget (2,225 and 1,140 on memory
inputs), which c35e18e fixed in the tree stage.

**Release 1.3** is rebuilt from its own commit, 9ce8f71, whose `make
signoff` rebuilds release 1.2's database and applies the release 1.3 ECO
(the TX saturation count as a functional ECO on release 1.2's routed
database, signed off with its own configuration and a `[frozen]` table). Its
records are [runs/signoff-09.rst](runs/signoff-09.rst),
[runs/release-1.3.rst](runs/release-1.3.rst) and
[runs/eco-saturation-01.rst](runs/eco-saturation-01.rst). The functional ECO
scripts (`flow/scripts/eco_functional.tcl` and the scripts it calls) stay in
the tree outside main's build and CI, and run at 9ce8f71, whose `make
signoff` applies them.

**Release 1.2** is commit cf77e3d, with signoff-08 as its database
([runs/signoff-08.rst](runs/signoff-08.rst),
[runs/release-1.2.rst](runs/release-1.2.rst)); it cut the hold buffers to
1,651 ([runs/hold-01.rst](runs/hold-01.rst)). **Release 1.1** is commit
cf3e12a, with signoff-07 as its database
([runs/signoff-07.rst](runs/signoff-07.rst),
[runs/release-1.1.rst](runs/release-1.1.rst)). **Release 1.0** is commit
36764a7; its database came from a continued run (signoff-06). Each of them
leaves the integration check's row open, as release 1.4 does.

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
| `make shift-port-report` | the worst shift hold between registers of different clock ports, at SS and FF, which bounds the skew a top may leave between the ports in shift |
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
placement and the spare islands (4 cores). A clean clone of a8aaae9
(signoff-12's records and sources, with the specification's reset-order
condition) with an empty HOME passed 5 of 5 in 615 s on an otherwise idle
machine (bench, mutants and coverage 615 s, flow 210 s, early sign-off 55 s).
Before it, a clean clone of e7f1d45 passed 5 of 5 in 627 s. Earlier, a clean clone of 47b15b9 passed 5 of 5 in 812 s beside the
sign-off step of signoff-11. A clean clone of 25b59af (release
1.4's spares) with an empty HOME passed 5 of 5 in 1,124 s, beside the
detailed route of signoff-10 (bench, mutants and coverage 1,124 s, flow 480
s, early sign-off 97 s). A clean clone of 7d0dbbe (signoff-10's records)
passed 5 of 5 in 1,472 s beside the release run of signoff-10, which took
cores from it (flow 661 s). Before release 1.4 the split was 9, 4 and 2
cores, the last for release 1.3's patched bench. On a clean clone of 99fac7d with an empty HOME and an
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

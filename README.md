# Kalymnos-BWF

`bwf` is the beam-weight and link-calibration block of one fiber of a
millimeter-wave radio-over-fiber central unit. It takes two transmit layers as
an AXI4-Stream, multiplies them by a 16-weight beam set chosen per symbol, and
sends eight subcarriers at 265.6 Msps to the DAC over two forwarded-clock lane
groups. During the TDD guard period it sends a stored chirp pilot on one
subcarrier, correlates the ADC loopback, and moves that subcarrier's gain and
phase correction, which is folded into the beam weights. The block is one flat
level in ASAP7 at 1.0625 GHz (941 ps), with about 59,000 cells and 20 SRAM
macros.

![Placed layout](runs/place.png)

The specification is [doc/interface.rst](doc/interface.rst), the plan with
floorplan, clocking and budgets is [doc/plan.rst](doc/plan.rst), and the
review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/).

## Status

The design is **not signed off**. The full-size design has been taken to GDS
once (route-01) and through one whole `signoff run` (signoff-01), which
failed on the items listed in `signoff/pending`: gate simulation, hold in
both modes, clock pin slew at TT, unbuffered scan nets and ports, and IR drop.
Its equivalence and structure failures came from a net name in the written
netlist, and passed once that was fixed. The RTL is **not frozen**: the bench
found a strobe case in which the RTL disagrees with the specification. The ECO stage's repair could not be
routed, so the final database is the routed one.

Each figure below names its run, described in [runs/](runs/). Bench, mutant
and coverage figures come from signoff-01 (commit 2c8d7aa, the RTL of
8b2fcce); route-01 and signoff-01 ran on the commits that record them. The
own checks ran on route-01's final database.

| target | limit | measured | run | state |
|---|---|---|---|---|
| subcarrier rate | at least 265.6 Msps | 265.67 Msps | signoff-01, workload | met |
| latency to the last word | at most 9, constant | 9, constant | signoff-01, workload | met |
| bench runs | all pass | 8 of 8 on RTL; every run fails at gate level | signoff-01 | open |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | signoff-01 | met |
| coverage | 90% of lines and branches | 99.7%, 98.5% | signoff-01 | met |
| three-column build | latency at most 11 | 11 | `tests/columns3/run.sh` | met |
| cells | about 50,000 | 54,138 synthesized, 58,957 routed without fill and taps | signoff-01, route-01 | met |
| outline | 2:1, 53% start | 289.44 x 144.72 um die, 54.6% at placement | route-01 | met |
| setup at SS, TT, FF | WNS ≥ 0 | met in func and shift | signoff-01 | met |
| hold | WNS ≥ 0 | func −7.1 ps at SS, −7.9 at FF; shift −172 ps | signoff-01 | open |
| TX lanes at the pins | ±40 ps of their clock | worst setup +1.6, hold +4.8 ps at SS | route-01, `tx-skew-report` | met |
| TX lane to lane skew | 50 ps | 5.4 ps SS, 3.3 ps FF | route-01, `tx-skew-report` | met |
| RX capture margin | positive | 94.6 ps SS, 127.3 ps FF | route-01, `tx-skew-report` | met |
| core_clk insertion, skew | 350 ps, 80 ps | 328.0, 53.3 ps SS; 229.6, 44.0 ps FF | route-01, `clock-report` | met |
| rx_clk insertion, skew | 350 ps, 80 ps | 87.0, 4.8 ps SS | route-01, `clock-report` | met |
| clock pin slew at TT | 60 ps | 114.7 ps, 113 pins over | signoff-01 | open |
| routing, DRC, LVS | clean | 0 violations, no new DRC class, LVS clean | signoff-01 | met |
| static IR drop | 3% per rail | VDD 3.40%, VSS 7.75% | signoff-01 | open |
| SLVT share | at most 28% | 1.6% | route-01, `design-report` | met |
| M7 reservation | a third of the tracks | 34.5% of the core width | route-01, `design-report` | met |
| scan shift | every chain | 16 chains, 6,429 flops | route-01, `scan-shift` | met |
| four-state after reset | no unknown control output | RTL passes; netlists 4 of 8 unknown at 20 ns resets | `four-state` | open |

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
| `make signoff` | the flow to GDS and the hand-off views, the whole `signoff run`, and the own checks below |
| `make gds` | the flow to the final database and GDS in `build/bwf/`; the ECO's repair is off until it routes, and `ECO_REPAIR=1` turns it on |
| `make views` | abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC and pin order in `build/views/` ([doc/integration.rst](doc/integration.rst)) |
| `make clock-report tx-skew-report` | clock insertion and skew, TX lanes against their clocks and RX capture margin, at SS and FF |
| `make design-report four-state scan-shift` | utilization, SLVT share and M7 reservation; the four-state reset test; the scan shift through every chain |
| `make design-report-test four-state-test scan-shift-test skew-report-test floorplan-check-test` | each own check on a damaged input, where it must fail |
| `bash tests/columns3/run.sh` | the three-column build against its schedule |
| `bash tests/strobe_gap/run.sh` | the strobe case that the RTL misses (a listed failure) |
| `python3 model/bwf_model.py --selftest` | the reference model's own checks |

`make ci` took 31 minutes on a clean clone of 24caa3e with an empty HOME (sign-off of bench, mutants and coverage 21 minutes), over the 20 minutes aimed at. The
flow to GDS takes about two hours at 8 threads (detailed routing 57 minutes)
and a whole sign-off run 45 minutes.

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

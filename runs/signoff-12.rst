signoff-12: make signoff of a clean clone of 27a4917
=====================================================

How it ran
----------

A clean clone of 27a4917 in a folder beside the lock, with an empty build
folder, ran ``make signoff THREADS=8 SIGNOFF_RUN_ARGS="--record -j 7"`` once
from start to end with no stop and no change, from 15:41 to 17:34 (6,748 s).
``make hold-buffers THREADS=2`` followed on the final database. 27a4917 is
signoff-11's design with one change to the flow: the spare insertion stage
puts each spare flop's clock pin on the port net of one of its island's
clocks instead of tying it low, so the tree builder makes every spare flop a
sink of an ungated leaf of that clock. The spare report and the scan shift
test take the new construction.

Cause of the miss
-----------------

In signoff-11 four spare flops lay 61.3 to 81.6 um from an ungated
``core_clk`` leaf with room, against the plan's 60 um. Only about one
``core_clk`` leaf in eight is ungated, and signoff-11's tree left none within
81.6 um of island west0, whose flops sit in the west strip at (17.8, 54.7)
um. The bound rested on where the tree builder happened to put those leaves.
With the spare flops on the tree from the start, the builder puts a leaf
within reach of every island, and a change that uses a spare flop on its own
clock needs no clock wire at all.

A development run of 27a4917 from signoff-11's global placement (same
inputs, 8 threads, to the tree stage) gave the same tree database as this
run, byte for byte (MD5 c8f0f1af).

Stage times: synthesis 46 s, floorplan and grid 81 s, global placement 116
s, spares 5 s, placement 38 s, tree 216 s, shift hold 44 s, global route 118
s, detailed route 946 s, ECO 1,773 s, GDS 17 s; the flow step took 3,405 s.
The final database's MD5 begins beb5305e, the GDS's 3a52c88b.

``make signoff``
----------------

::

   signoff: flow passed (3405 s)
   signoff: signoff-run passed (3343 s)
   signoff: clock-report passed (122 s)
   signoff: shift-port-report passed (108 s)
   signoff: tx-skew-report passed (138 s)
   signoff: design-report passed (6 s)
   signoff: scan-shift passed (294 s)
   signoff: lane-report passed (138 s)
   signoff: views passed (195 s)
   signoff: spare-report passed (16 s)
   signoff: integration-check FAILED (11 s)
   signoff: four-state passed (104 s)
   SIGNOFF PASS bwf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   11 passed, 1 failed

The sign-off step passed every check, among them bench 15 of 15, gate
simulation 20 of 20, equivalence 6 of 6, crossings 11 of 11, LVS, DRC,
routing, IR, power, coverage (99.73% of lines, 98.79% of branches) and
mutants (29 of 30, 16 of 20 in control, the same five survivors). With
``--record`` it renewed the ``bwf`` rows of runs/signoff.csv. Its bench was
27a4917's, without the third-edge checks of 80e706c; the release run below
ran them.

The integration check fails at SS as in every release since 1.1 (the row in
``signoff/pending``), by less than in signoff-11:

::

   summary tx_fclk0 at the DAC: worst lane tx0_frame with -11.7 ps, lane to lane skew 5.2 ps, clock high 504.1 ps
   FAIL: integration_check slow, 66 lanes or items fail or differ from the block by more than 2.0 ps
   summary tx_fclk0 at the DAC: worst lane tx0_frame with 17.8 ps, lane to lane skew 3.0 ps, clock high 481.0 ps
   PASS: integration_check fast, every lane meets the DAC and the block within 2.0 ps of the block's own figures

Spare report
------------

All nine checks pass. On signoff-11's database the same report fails two:

::

   signoff-11, 6_final.odb:
   FAIL leaf_distance: 4 of 58 flop clocks: spare_channel_s0_SDFHx1_0: nearest core_clk leaf with room clknet_leaf_32_core_clk_buffered_regs at 62.34 um; ... spare_west0_SDFHx1_0: ... at 81.57 um; spare_west0_SDFHx1_1: ... at 80.22 um
   FAIL scan_and_clock: 54 pins: spare_band_n0_SDFHx1_0/CLK on spare_band_n0_lo, no clock leaf; ...
   spare_report: FAIL, 2 of 9 checks failed: leaf_distance, scan_and_clock

   signoff-12, 6_final.odb:
   spare_report: 478 clock leaf nets (core_clk 54, core_clk gated 404, apb_clk 9, rx_clk 11), 54 spare flops
   PASS leaf_distance: every spare flop within 29.78 um of its own ungated leaf and of a leaf with fewer than 30 sinks of each other clock of its island, limit 60 um
   PASS scan_and_clock: 54 spare flops with SI and SE on tie nets, QN open and CLK on an ungated leaf of their island's clock (core_clk 52, apb_clk 1, rx_clk 1), 0 used
   PASS share: 648 spare cells over 55902 standard cells, 1.159%, bounds 1.0% to 2.0%
   spare_report: PASS, 9 of 9 checks passed

The islands that serve two clocks also meet the rule for their other clock:
channel_n0's ``core_clk`` flop lies 6.4 um from an ``apb_clk`` leaf with 11
sinks, and east1's 9.5 um from an ``rx_clk`` leaf with 5 sinks. The other
flop of each lies 1.8 and 17.0 um from a ``core_clk`` leaf with 19 and 26
sinks.

``make spare-report-test`` on this database: 6 of 6 damaged copies fail as
they must, among them a spare flop's clock tied low again (scan_and_clock)
and a clocked spare flop moved 150 um off its leaf (leaf_distance).
``make scan-shift-test`` passes, and the scan shift test named the 54 spare
flops with a tied clock on signoff-11's netlist.

Hold buffers
------------

``make hold-buffers`` on the final database, func mode at FF:

::

   stage              log    added  removed    final
   cts                347      347        0      347
   shift             1165     1165        0     1165
   global_route        45       45        0       45
   eco                122      122        0      122
   class          cts   shift      gr     eco   total   area_um2  power_mW   share
   memory         285     113       0       9     407      29.67     0.466   0.13%
   all            347    1165      45     122    1679     122.40     2.991   0.85%

Against signoff-11
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-11 (6b556f2)
     - signoff-12 (27a4917)
   * - spare report
     - 8 of 9 (leaf distance, 81.57 um at worst)
     - 9 of 9 (29.78 um at worst)
   * - standard cells at the end
     - 55,705 of the function and 648 spares
     - 55,902 of the function and 648 spares
   * - utilization (cells, spares and taps outside the macros)
     - 31.71%
     - 31.77%
   * - setup at SS, TT, FF, func
     - +1.8, +5.8, +7.2 ps (TX lanes)
     - +2.2, +6.2, +7.5 ps (TX lanes)
   * - worst core_clk setup at SS
     - +32.5 ps (calibration solver)
     - +37.6 ps (calibration solver)
   * - hold at SS, TT, FF, func
     - +3.6, +10.7, +9.4 ps
     - +3.5, +10.7, +10.2 ps
   * - hold at SS, TT, FF, shift
     - +22.3, +17.4, +9.0 ps
     - +15.5, +13.2, +7.5 ps
   * - hold buffers, on memory inputs (func, FF)
     - 1,523 and 339
     - 1,679 and 407
   * - power at TT on the workload, outside the memories, clock
     - 134.695 mW, 14.896 mW, 3.981 mW
     - 135.013 mW, 15.215 mW, 4.199 mW
   * - IR drop, worst rail
     - 2.25% (VSS), VDD 1.95%
     - 2.71% (VDD), VSS 2.71%
   * - core_clk insertion and skew, SS and FF
     - 339.1 and 60.7 ps, 237.6 and 53.0 ps
     - 334.1 and 60.7 ps, 227.0 and 40.3 ps
   * - rx_clk insertion and skew, SS and FF
     - 88.1 and 4.0 ps, 56.8 and 3.8 ps
     - 86.7 and 2.5 ps, 56.0 and 3.0 ps
   * - TX window slack at SS and FF
     - 1.8 and 7.2 ps
     - 2.2 and 7.5 ps
   * - TX lane to lane skew at SS and FF, RX capture margin at SS and FF
     - 4.8 and 3.2 ps, 113.7 and 136.6 ps
     - 4.8 and 2.9 ps, 115.9 and 138.7 ps
   * - worst shift hold between clock ports at FF
     - +9.0 ps (apb_clk to core_clk)
     - +7.7 ps (apb_clk to core_clk)
   * - integration check at SS and FF
     - −15.7 and +19.1 ps
     - −11.7 and +17.8 ps
   * - flow step
     - 5,003 s
     - 3,405 s

Every figure stays within its limit. Three moved the wrong way. With the
54 spare flops on the tree, clock power rises by 0.22 mW and the total by
0.32 mW, 0.19% above release 1.3's 134.76 mW against the 1% allowed. The IR
drop rises to 2.71% of the 3% allowed. Both rails peak at the clock copies of
codebook memories 2 and 3, which this tree puts side by side at (97.7, 38.6)
um. The hold buffers rise by 156, 68 of them on memory inputs, within the
budget of 1,900 and 500.

Release run
-----------

The checkout was then moved to cb7719a, which adds the bench's checks at the
third ``apb_clk`` edge after either reset falls (80e706c), the specification's
text on accesses before the APB side leaves a core reset, the plan's and the
integration notes' text on the spare flops and the pending rows, and changes
nothing that the flow reads. ``signoff run signoff/bwf.toml --release -j 12
--out ...`` ran there on signoff-12's database, with the ``bwf`` rows that
signoff-12 renewed in runs/signoff.csv, from 17:41 to 18:11 (1,813 s):

::

   PASS  bench        15 of 15 items passed, 709 s
   PASS  mutants      2 of 2 items passed, 1765 s
   PASS  gatesim      20 of 20 items passed, 1805 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bwf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its bench and gate simulation ran the third-edge checks on the RTL, the
synthesized netlist and the final netlist, and every one passed. Mutants
stayed at 29 of 30 and 16 of 20 in control. Before the merge the new bench
also passed gate simulation on signoff-11's netlists (20 of 20).

What was not run
----------------

The sign-off step's bench and gate simulation ran 27a4917's bench; the
third-edge checks of 80e706c ran on this database in the release run only.
The three-column build was not laid out.

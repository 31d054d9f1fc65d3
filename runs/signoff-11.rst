signoff-11: make signoff of a clean clone of 6b556f2
====================================================

How it ran
----------

A clean clone of 6b556f2 in a folder beside the lock, with an empty build
folder, ran ``make signoff THREADS=8 SIGNOFF_RUN_ARGS="--record -j 7"`` once
from start to end with no stop and no change, from 10:19 to 12:42 (8,540 s).
``make hold-buffers THREADS=2`` followed on the final database. 6b556f2
holds three RTL repairs: the APB side is held in reset by the core reset and
gates ``apb_pready`` and ``apb_pslverr`` with it, the read data and error keep
their values through a core reset, and the calibration's stream hold drops in
the cycle that aborts a burst. It also holds c35e18e, the tree stage that lets
the memory clocks move until their input setup at SS reaches 0 ps, which
signoff-10 did not have.

The checkout was then moved to 47b15b9, which adds the bench's new checks of
those repairs, the specification's text, ``make shift-port-report`` and the
pending row of the spare report, and changes nothing that the flow reads. The
release run of ``signoff/bwf.toml`` ran there on the same database (below).

The bench's new checks (7a08fc8) were run on the RTL before the repairs
(92f72fa's ``bwf_apb.v`` and ``bwf_cal.v``, with ``+keep_going``) and on the
repaired RTL:

.. list-table::
   :header-rows: 1

   * - sweep
     - before the repairs
     - repaired
   * - writes, row commits and refolds across resets
     - 113 of 430 fail
     - 0 of 430
   * - row commits with a core reset near the acknowledge
     - 16 of 16 fail
     - 0 of 16
   * - reads of ID and CAL_LAG across a 40 ns core reset
     - 124 of 178 fail
     - 0 of 178
   * - reads of ID started in a 200 ns core reset
     - 19 of 19 fail
     - 0 of 19
   * - guard pulses aborting a burst
     - 4 of 16 fail
     - 0 of 16
   * - RX resets aborting a burst
     - 0 of 16 fail
     - 0 of 16

Before the repairs, 32 of the reads completed without ``apb_pslverr`` and
returned 0, and accesses completed with ``apb_pready`` and ``apb_pslverr``
high while the APB side was in reset. The RX reset sweep passes on both,
because the specification lets the core take an RX reset up to five edges
late and the old RTL returned at the latest frame that allows.

Stage times: synthesis 65 s, floorplan and grid 122 s, global placement 172
s, spares 10 s, placement 50 s, tree 327 s, shift hold 60 s, global route
175 s, detailed route 1,383 s, ECO 2,617 s, GDS 21 s; the flow step took
5,003 s. The final database's MD5 begins 21d92153, the GDS's 7594cd6b.

``make signoff``
----------------

::

   signoff: flow passed (5003 s)
   signoff: signoff-run passed (3537 s)
   signoff: clock-report passed (143 s)
   signoff: tx-skew-report passed (140 s)
   signoff: design-report passed (10 s)
   signoff: scan-shift passed (376 s)
   signoff: lane-report passed (147 s)
   signoff: views passed (185 s)
   signoff: spare-report FAILED (17 s)
   signoff: integration-check FAILED (8 s)
   signoff: four-state passed (126 s)
   SIGNOFF PASS bwf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   9 passed, 2 failed

The sign-off step passed every check, among them bench 15 of 15, gate
simulation 20 of 20, equivalence 6 of 6 (6,501 registers and 1,500 macro
inputs against the synthesized netlist), crossings 11 of 11, LVS, DRC,
routing, IR, power, coverage (99.73% of lines, 98.79% of branches) and
mutants (29 of 30, 16 of 20 in control, with five survivors). With
``--record`` it renewed the ``bwf`` rows of runs/signoff.csv. Its bench was
6b556f2's, without the new checks; the release run below ran them.

The integration check fails at SS as in every release since 1.1 (the row in
``signoff/pending``), a little less than in signoff-10:

::

   summary tx_fclk0 at the DAC: worst lane tx0_frame with -15.7 ps, lane to lane skew 5.2 ps, clock high 508.2 ps
   summary tx_fclk1 at the DAC: worst lane tx1_data[16] with -15.0 ps, lane to lane skew 5.0 ps, clock high 508.4 ps
   FAIL: integration_check slow, 66 lanes or items fail or differ from the block by more than 2.0 ps
   summary tx_fclk0 at the DAC: worst lane tx0_frame with 19.1 ps, lane to lane skew 3.3 ps, clock high 479.8 ps
   PASS: integration_check fast, every lane meets the DAC and the block within 2.0 ps of the block's own figures

Spare report
------------

Eight of the nine checks pass. The leaf distance fails for the spare flops of
two islands:

::

   PASS island_distance: largest 37.15 um, limit 40 um, at _92560_ (NAND2x1_ASAP7_75t_L) at 78.84 72.50, nearest complete island band_n0
   spare_report: 468 clock leaf nets (core_clk 44, core_clk gated 404, apb_clk 9, rx_clk 11), 54 spare flops
   FAIL leaf_distance: 4 of 58 flop clocks: spare_channel_s0_SDFHx1_0: nearest core_clk leaf with room clknet_leaf_32_core_clk_buffered_regs at 62.34 um; spare_channel_s0_SDFHx1_1: nearest core_clk leaf with room clknet_leaf_32_core_clk_buffered_regs at 61.26 um; spare_west0_SDFHx1_0: nearest core_clk leaf with room clknet_leaf_32_core_clk_buffered_regs at 81.57 um; spare_west0_SDFHx1_1: nearest core_clk leaf with room clknet_leaf_32_core_clk_buffered_regs at 80.22 um
   PASS share: 648 spare cells over 55705 standard cells, 1.163%, bounds 1.0% to 2.0%

In signoff-10 every spare flop lay within 51.5 um of an ungated leaf with
room. A look at the final database found no ungated ``core_clk`` leaf of any
size within 81.6 um of island west0's flops (at 17.8, 54.7 um): the nearest
leaves lie east of x = 92 um. The plan's 60 um bound therefore rests on where the tree builder
happens to put ungated leaves, and no run here tried a fix. It is listed in
``signoff/pending``; a fix needs a new layout, for example with the spare
flops clocked from the tree so that each sits on a leaf of its own clock.

Hold buffers
------------

``make hold-buffers`` on the final database, func mode at FF:

::

   stage              log    added  removed    final
   cts                238      238        0      238
   shift             1034     1034        0     1034
   global_route       121      121        0      121
   eco                130      130        0      130
   class          cts   shift      gr     eco   total   area_um2  power_mW   share
   memory         169      73      97       0     339      24.71     0.356   0.10%
   all            238    1034     121     130    1523     111.03     2.589   0.73%

The tree stage inserted 238 hold buffers against signoff-10's 1,033, as
spares-01d had forecast at global route, and the total of 1,523 with 339 on
memory inputs meets the budget of 1,900 and 500.

Shift hold between the clock ports
----------------------------------

``make shift-port-report`` (flow/checks/shift_port_report.tcl, run on this
database from 47b15b9, where it first appears) traces each register to its
clock port and reports the worst shift hold between each pair of ports. At
FF:

::

   from     to          hold_ps  endpoint
   core_clk core_clk       11.5  rx.rx_word[15]$_DFFE_PP_/SI
   core_clk apb_clk        52.9  apb.irq_sync.meta$_SDFF_PP0_/D
   rx_clk   core_clk       10.0  rx.rx_word[31]$_DFFE_PP_/D
   rx_clk   rx_clk         11.0  rx.entry[5][23]$_DFFE_PP_/SI
   apb_clk  core_clk        9.0  apb.request_sync.meta$_SDFF_PP0_/D
   apb_clk  apb_clk        10.8  apb.apb_prdata[18]$_SDFFE_PP0P_/SI
   Worst shift hold between ports at fast: 9.0 ps

No shift path leads into ``rx_clk`` or joins ``rx_clk`` and ``apb_clk``. The
integration notes give 9.0 ps as the skew that a top may leave between the
ports in shift.

Against signoff-10
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-10 (25b59af)
     - signoff-11 (6b556f2)
   * - synthesized cells
     - 54,619
     - 54,315
   * - standard cells at the end
     - 56,887 of the function and 648 spares
     - 55,705 of the function and 648 spares
   * - utilization (cells, spares and taps outside the macros)
     - 32.00%
     - 31.71%
   * - setup at SS, TT, FF, func
     - +1.2, +5.4, +6.9 ps (TX lanes)
     - +1.8, +5.8, +7.2 ps (TX lanes)
   * - worst core_clk setup at SS
     - +30.0 ps (matrix)
     - +32.5 ps (calibration solver)
   * - hold at SS, TT, FF, func
     - +3.4, +10.6, +9.0 ps
     - +3.6, +10.7, +9.4 ps
   * - hold at SS, TT, FF, shift
     - +9.4, +6.8, +4.2 ps
     - +22.3, +17.4, +9.0 ps
   * - hold buffers, on memory inputs (func, FF)
     - 2,225 and 1,140
     - 1,523 and 339
   * - power at TT on the workload, outside the memories
     - 134.771 mW, 14.971 mW
     - 134.695 mW, 14.896 mW
   * - IR drop, worst rail
     - 2.26% (VSS), VDD 1.87%
     - 2.25% (VSS), VDD 1.95%
   * - core_clk insertion and skew, SS and FF
     - 337.1 and 68.7 ps, 238.0 and 53.1 ps
     - 339.1 and 60.7 ps, 237.6 and 53.0 ps
   * - rx_clk insertion and skew, SS and FF
     - 88.2 and 3.7 ps, 57.0 and 3.2 ps
     - 88.1 and 4.0 ps, 56.8 and 3.8 ps
   * - TX window slack at SS and FF
     - 1.2 and 6.9 ps
     - 1.8 and 7.2 ps
   * - TX lane to lane skew at SS and FF, RX capture margin at SS and FF
     - 5.1 and 3.4 ps, 116.0 and 138.9 ps
     - 4.8 and 3.2 ps, 113.7 and 136.6 ps
   * - integration check at SS and FF
     - −17.2 and +16.6 ps
     - −15.7 and +19.1 ps
   * - spare report
     - 9 of 9
     - 8 of 9 (leaf distance)
   * - flow step
     - 8,021 s
     - 5,003 s

Release run
-----------

``signoff run signoff/bwf.toml --release -j 12 --out ...`` in the same
checkout at 47b15b9, on signoff-11's database, from 12:45 to 13:24 (2,291 s),
beside ``make hold-buffers`` and, for its first 13 minutes, CI of 47b15b9:

::

   PASS  bench        15 of 15 items passed, 1674 s
   PASS  gatesim      20 of 20 items passed, 2274 s
   PASS  mutants      2 of 2 items passed, 2279 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bwf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its bench and gate simulation ran the new checks of ``apb_reset`` and
``guard`` on the RTL, the synthesized netlist and the final netlist, and every
one passed. Mutants stayed at 29 of 30 and 16 of 20 in control, with the same
five survivors as the sign-off step.

What was not run
----------------

The sign-off step's bench and gate simulation ran 6b556f2's bench; the new
checks ran on this database in the release run only. The three-column test
(``tests/columns3/run.sh``) ran on the sources of 47b15b9 and passed, but the
three-column build was not laid out, and its calibration is not simulated.

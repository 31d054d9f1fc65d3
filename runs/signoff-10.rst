signoff-10: make signoff of a clean clone of 25b59af (release 1.4)
==================================================================

How it ran
----------

A clean clone of 25b59af in a folder beside the lock, with an empty build
folder, ran ``make signoff THREADS=8 SIGNOFF_RUN_ARGS="--record -j 7"`` once
from start to end with no stop and no change, from 22:16 to 02:00 (13,451 s).
``signoff run signoff/bwf.toml --release --record -j 14`` then ran in the
same checkout on the same database with its own output folder
(runs/release-1.4.rst: SIGNOFF PASS, 29 checks, record 20 of 20). 25b59af holds the merged saturation count and the
spare islands of the plan's section Spare cells. It is the first full run of
release 1.4; the development runs before it are in runs/spares-01.rst.

Stage times: synthesis 94 s, floorplan and grid 173 s, global placement 359
s, spares 9 s, placement 88 s, tree 492 s, shift hold 104 s, global route 226
s, detailed route 2,160 s, ECO 4,270 s, GDS 33 s; the flow step took 8,021 s.
The final database's MD5 begins 53052fad, the GDS's 2b079e18.

The function placement did not depend on the spares: the tree stage gave the
same memory clocks to 0.1 ps and inserted the same 1,033 hold buffers as
spares-01a and spares-01b, whose islands differ.

``make signoff``
----------------

::

   signoff: flow passed (8021 s)
   signoff: signoff-run passed (5430 s)
   signoff: clock-report passed (238 s)
   signoff: tx-skew-report passed (293 s)
   signoff: design-report passed (15 s)
   signoff: scan-shift passed (499 s)
   signoff: lane-report passed (373 s)
   signoff: views passed (461 s)
   signoff: spare-report passed (28 s)
   signoff: integration-check FAILED (16 s)
   signoff: four-state passed (188 s)
   SIGNOFF PASS bwf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   10 passed, 1 failed

The sign-off run:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  structure    7 of 7 items passed, 73 s
   PASS  design       14 of 14 items passed, 132 s
   PASS  crossings    11 of 11 items passed, 161 s
   PASS  lvs          7 of 7 items passed, 560 s
   PASS  placement    4 of 4 items passed, 1014 s
   PASS  grid         7 of 7 items passed, 1586 s
   PASS  parasitics   3 of 3 items passed, 2252 s
   PASS  electrical   13 of 13 items passed, 2252 s
   PASS  slack        45 of 45 items passed, 2253 s
   PASS  corners      11 of 11 items passed, 2253 s
   PASS  macros       7 of 7 items passed, 2675 s
   PASS  constrained  19 of 19 items passed, 2698 s
   PASS  exceptions   3 of 3 items passed, 2698 s
   PASS  clocks       16 of 16 items passed, 2698 s
   PASS  sdc          24 of 24 items passed, 2699 s
   PASS  equiv        6 of 6 items passed, 2772 s
   PASS  coverage     3 of 3 items passed, 2807 s
   PASS  power        5 of 5 items passed, 2898 s
   PASS  bench        15 of 15 items passed, 2960 s
   PASS  ir           2 of 2 items passed, 4135 s
   PASS  rtl          7 of 7 items passed, 4581 s
   PASS  routing      6 of 6 items passed, 4943 s
   PASS  gatesim      20 of 20 items passed, 5089 s
   PASS  drc          3 of 3 items passed, 5192 s
   PASS  mutants      2 of 2 items passed, 5416 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS bwf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With ``--record`` the run renewed the ``bwf`` rows of runs/signoff.csv, which
the release run then compares with. Equivalence proved all 6,501 registers'
next states, clocks and resets and all 1,500 macro inputs equal to the
synthesized netlist, with the 648 spares in the final netlist and no entry
for them.

Every own check passed but the integration check, which fails at SS as in
releases 1.1 to 1.3 (the row in ``signoff/pending``):

::

   summary tx_fclk0 at the DAC: worst lane tx0_frame with -17.2 ps, lane to lane skew 5.4 ps, clock high 509.6 ps
   summary tx_fclk1 at the DAC: worst lane tx1_data[16] with -16.1 ps, lane to lane skew 5.4 ps, clock high 509.4 ps
   FAIL: integration_check slow, 66 lanes or items fail or differ from the block by more than 2.0 ps
   summary tx_fclk0 at the DAC: worst lane tx0_frame with 16.6 ps, lane to lane skew 3.3 ps, clock high 482.3 ps
   PASS: integration_check fast, every lane meets the DAC and the block within 2.0 ps of the block's own figures

Spares
------

::

   PASS mix: all 27 islands hold the whole mix and both ties, 27 complete
   PASS floating_inputs: every spare input on a driven net, every unused one on a tie of its kind
   PASS open_outputs: no unused spare output drives a net, every tie net feeds its own island only
   PASS spread: every spare within 3.66 um of its island's centre, limit 10 um
   PASS keepout: no spare in a macro halo (1.08 x 0.54 um) or on any of 8 blockages, none within 4 um of the core's east or west edge
   PASS island_distance: largest 37.14 um, limit 40 um, at _077446_ (XNOR2x2_ASAP7_75t_L) at 125.36 72.50, nearest complete island band_n2
   PASS leaf_distance: every spare flop within 51.54 um of a leaf of each of its clocks with fewer than 30 sinks, limit 60 um
   PASS scan_and_clock: 54 spare flops with CLK, SI and SE on tie nets and QN open, 0 used
   PASS share: 648 spare cells over 56887 standard cells, 1.139%, bounds 1.0% to 2.0%

   design report: core 280.800 x 140.400 um, 20 macros, 57535 standard cells: 56887 of the function, 648 spares
   design report: spares 648 cells, 79.9 um2, 0.31% of the core outside the macros, 1.14% of the function's cells, 1.13% of all standard cells

No spare was resized, buffered, moved out of its island or removed by the
repair passes, the tree or the ECO, and the sign-off run's equivalence,
structure, electrical and clock checks took the spares without an entry.

Against release 1.3
-------------------

Release 1.3's figures are signoff-09's, on its ECO database; release 1.4's
are this run's, on a database built from the merged sources.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (signoff-09)
     - release 1.4 (signoff-10)
   * - synthesized cells
     - 54,619 (patched synthesis)
     - 54,619
   * - standard cells at the end
     - 55,948
     - 56,887 of the function and 648 spares
   * - utilization (cells, spares and taps outside the macros)
     - 31.53%
     - 32.00%, of which the spares 0.31%
   * - setup at SS, TT, FF, func
     - +2.3, +6.3, +7.6 ps
     - +1.2, +5.4, +6.9 ps (TX lanes against their clock)
   * - worst core_clk setup at SS
     - +6.4 ps (APB read path), matrix +37.8 ps
     - +30.0 ps (matrix)
   * - hold at SS, TT, FF, func
     - +3.6, +10.7, +8.3 ps
     - +3.4, +10.6, +9.0 ps
   * - setup at SS, TT, FF, shift
     - +805 ps at SS
     - +787.7, +845.2, +875.1 ps
   * - hold at SS, TT, FF, shift
     - +17.6, +18.0, +10.1 ps
     - +9.4, +6.8, +4.2 ps
   * - hold buffers, on memory inputs
     - 1,651 and 432 in release 1.2's database, 37 added by the ECO
     - 2,225 and 1,140
   * - power at TT on the workload, outside the memories
     - 134.756 mW, 14.957 mW
     - 134.771 mW, 14.971 mW
   * - IR drop, worst rail
     - 2.53% (VSS)
     - 2.26% (VSS), VDD 1.87%
   * - core_clk insertion and skew, SS and FF
     - 329.8 and 53.9 ps, 221.3 and 33.8 ps
     - 337.1 and 68.7 ps, 238.0 and 53.1 ps
   * - rx_clk insertion and skew, SS and FF
     - 88.8 and 4.0 ps, 57.9 and 4.3 ps
     - 88.2 and 3.7 ps, 57.0 and 3.2 ps
   * - TX window slack, SS and FF
     - 2.3 ps, 7.6 ps
     - 1.2 ps, 6.9 ps
   * - TX lane to lane skew, SS and FF
     - 4.8 ps, 2.9 ps
     - 5.1 ps, 3.4 ps
   * - RX capture margin, SS and FF
     - 112.9 ps, 135.7 ps
     - 116.0 ps, 138.9 ps
   * - SLVT share
     - 1.96%
     - 1.83% of the function, 1.81% with the spares
   * - M7 reservation
     - 34.46%
     - 34.46%
   * - scan chains
     - 16, 6,487 flops, chain 0 at 454 and the others at most 435
     - 16, 6,487 flops: 14 core_clk chains of 435, apb_clk 98, rx_clk 299;
       54 spare flops on none
   * - router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean

Power moved by 0.015 mW (0.01%). The worst core_clk path is the matrix
again, since the rebuilt netlist no longer carries release 1.3's patched APB
read cone. Shift hold at FF fell from +10.1 to +4.2 ps
(``s_axis_tdata[49]`` into the stream input) and core_clk skew rose by 15 to
19 ps, both within their limits; their causes were not analysed.

Hold buffers
------------

``make hold-buffers`` on the final database (run beside the sign-off run,
not a step of ``make signoff``):

::

   class          cts   shift      gr     eco   total   area_um2  power_mW   share
   memory         961     142      15      22    1140      83.11     1.203   0.34%
   scan            13      17       0      12      42       3.06     0.031   0.01%
   input           38       0       1      50      89       6.49     0.010   0.00%
   register        21     679       0      25     725      52.85     2.048   0.58%
   unchecked        0     222       0       7     229      16.69     0.134   0.04%
   all           1033    1060      16     116    2225     162.20     3.426   0.97%

That misses release 1.4's budget of at most 1,900 hold buffers and 500 on
memory inputs (release 1.2: 1,651 and 432). The cause is in the tree stage,
not in the spares: the merged netlist's bank enable paths are long, so the
memory clocks stayed late for setup and 961 buffers went on memory inputs
(runs/spares-01.rst, section on hold buffers). The fix, c35e18e, lets the
memory clocks move until their input setup reaches 0 ps and then repairs
setup; at global route it gave 1,348 hold buffers, 361 on memory inputs
(spares-01d). It came after this run, so release 1.4 needs another full run.

Clean make signoff of 2609fd4
=============================

``make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record`` ran on a clean clone of
2609fd4 with an empty build folder, from synthesis to the own checks. The
flow took 2 h 30 min (19:13 to 21:43, detailed route 46 min, ECO 74 min) and
the sign-off run 72 minutes, on a machine that was running two more flows at
the same time. The run renewed runs/signoff.csv.

Verdict
-------

``SIGNOFF OPEN``: 27 checks pass and ``slack`` is open, on two hold
endpoints at FF, in func and in shift alike:

.. code-block:: text

   OPEN  slack        43 of 45 items passed, 1047 s
     fail hold/func/FF: -0.017673 ns (at least 0), cal.pilot_stage[12]$_SDFFE_PP0P_/QN to
       cal.pilot0.macro/wd_in[12]; 2 of 14347 endpoints miss, by 0.03245 ns in all
     fail hold/shift/FF: -0.017673 ns (at least 0), the same two endpoints
   SIGNOFF OPEN bwf (not signed off): 27 passed; open: slack; not applicable: frozen,
     antenna, rebuilt, levels, faults, record

The scan-shift misses of signoff-03 are gone. With ``scan_en`` left free in
the flow's shift passes (abb0bb2), the clock-tree, shift and ECO passes saw
the gated scan flops, and no ``SI`` endpoint misses in shift at any corner.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +1.6 / +5.8 / +7.3 ps (TX lanes against their clock)
   * - hold slack, func, SS / TT / FF
     - +3.8 / +4.0 / −17.7 ps
   * - hold slack, shift, SS / TT / FF
     - +21.7 / +4.0 / −17.7 ps
   * - static IR drop
     - 2.32% (16.2 mV) worst rail
   * - power at TT on the workload
     - 134.6 mW, of which 119.8 mW in the 20 memories
   * - cells placed, utilization
     - 62,346, 57.1%
   * - DRC, router violations
     - 0 outside the stock markers, 0
   * - mutants, control mutants
     - 96.7%, 80%
   * - coverage, lines and branches
     - 99.7%, 98.5%

Why the memory input misses hold
--------------------------------

The ECO's functional pass reported +10.0 ps of hold at FF after its repair,
and the extraction of its result read −17.7 ps. Its ``repair_design`` step
split the load of ``cal.pilot_stage[12]/QN`` with two buffers. The net kept
the 24.2 fF that the SPEF had given it before the split, so the timer saw
the memory's write data arrive at 291.5 ps. Routed and extracted, the net
holds 3.2 fF, the register switches 38 ps sooner, and the data arrives at
249.0 ps against a required 266.6 ps:

.. code-block:: text

   before the split (6_4_shift)        after (6_final)
   24.2  144.8  75.3  258.1 ^ QN       3.2  25.1  37.2  220.0 ^ QN
   11.9   31.9  25.0  289.6 v place6350/Y  11.9  31.7  21.4  247.1 v place6350/Y
                       24.9 slack                         -17.7 slack

The ECO now ends with a hold pass (4e78af7): the functional pass writes
``6_5_func``, and a pass that repairs only hold, with setup protected, runs on
the extraction of that result. On this database it added 4 buffers and
reported +10.0 ps at FF before routing; its route was stopped to free memory
for the other runs, so its routed figure was not measured.

Hold buffers
------------

.. list-table:: Hold buffers by stage
   :header-rows: 1

   * - stage
     - signoff-02
     - signoff-04
   * - clock tree
     - 5,251
     - 5,251
   * - shift hold
     - 1,740
     - 2,707
   * - global route
     - 212
     - 57
   * - ECO
     - 105
     - 261 cells in the shift pass, 90 in the functional pass

The shift stage adds about 970 more than before because it now sees the
gated scan flops. ``make hold-buffers`` on the final database traced all
8,366 (the ECO's database holds 351, of which its logs count 90 as hold
buffers and the rest are the shift pass's) and classed them by the sink that
needs each most, in func at FF:

.. list-table:: Hold buffers by path class, func at FF
   :header-rows: 1

   * - class
     - clock tree
     - shift
     - global route
     - ECO
     - total
   * - memory inputs
     - 4,548
     - 356
     - 48
     - 72
     - 5,024
   * - scan
     - 693
     - 560
     - 6
     - 186
     - 1,445
   * - register, one clock
     - 2
     - 1,143
     - 0
     - 14
     - 1,159
   * - outputs, inputs, unchecked in func
     - 8
     - 648
     - 3
     - 79
     - 738

They draw 7.8 mW of 347.7 mW at FF with the script's default activity
(2.25%). The memories' 119.8 mW of the 134.6 mW on the workload, not the
buffers, set the power against the plan's 100 mW. The memories' clocks
arrive 33 to 36 ps after the registers' mean at their latest (clock report),
which is the cause that bf09612 takes on.

Worst paths
-----------

``runs/signoff-04-paths.txt`` holds the worst setup and hold path of each
mode at SS and FF from the ECO's report on the final database.

Own checks
----------

.. list-table:: Own checks of make signoff on the final database
   :header-rows: 1

   * - check
     - result
   * - clock-report
     - pass: ``core_clk`` 319.6 ps insertion and 46.4 ps skew at SS, 218.7
       and 36.9 ps at FF; the memories 35.6 ps (SS) and 33.0 ps (FF) after
       the registers' mean at their latest
   * - tx-skew-report, lane-report
     - pass: worst TX window slack 1.6 ps at SS and 7.3 ps at FF, lane to
       lane skew 5.2 ps and 3.0 ps, RX capture margin 113.8 ps and 136.4 ps
   * - design-report
     - pass: 57.05% of the core, SLVT 1.58%, M7 bands 34.46% of the width
   * - four-state
     - pass: 0 of 9 runs failed (RTL, synthesized and final netlist at three
       reset phases)
   * - scan-shift
     - pass
   * - integration-check
     - FF passes (worst lane 13.2 ps); SS fails on every TX lane, worst
       −24.7 ps, because the forwarded clocks are high 509 of 941 ps

The make summary was 8 of 9 steps passed (flow, sign-off run and six own
checks), 1 failed (integration-check). The per-lane
tables of this run are ``runs/signoff-04-lanes-ss.txt`` and
``runs/signoff-04-lanes-ff.txt``, written by ``flow/checks/lane_report.tcl``.
The SS table's DAC figures come from the script of 2609fd4, before the
shared clock's pessimism was added back (8168f54). Run again with the lane
report of 8168f54 on this database and its views, the integration check
still fails at SS: the shared path's late and early arrivals differ by 8.2
to 8.8 ps at SS and 5.0 to 6.1 ps at FF, and the worst lane is −16.5 ps from
the block's arrivals and −10.7 ps on the model (``tx0_frame``), with 84 ps or
more on the setup side. At FF the worst lane has 18.3 ps.

What was not run
----------------

The hand-off views of this run were written (``make views``) but not
committed. Release 1.0 was not made from this run, since it is not signed
off.

Second whole sign-off run, from a clean checkout
================================================

``make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record`` ran on a fresh clone of
c5199ab, with ``build/`` linked to an empty folder. It rebuilt the level from
the RTL to GDS and the hand-off views in 98 minutes, ran the whole
``signoff run`` in 73 minutes (longer than the 45 of signoff-01, because a CI
run shared the machine) and then the own checks. The RTL is the frozen one.

What changed since signoff-01
-----------------------------

- The RTL copies a pending weight set at a further strobe's edge, which the
  strobe case of the bench called for (``tests/strobe_gap`` now passes).
- The bench judges TREADY at power-up only from the latest edge that can apply
  the reset, as gate simulation requires, and checks that the TX lanes launch
  at their forwarded clock's rising edge, which backs the lanes' multicycle.
- The flow reads its own constraints with ``scan_en`` and ``test_mode`` free,
  buffers every port, repairs hold in shift in a stage of its own after the
  tree (235 endpoints, 1,740 buffers), splits clock buffers whose registers
  saw more than 45 ps at SS, and routes the ECO again after dropping the wires
  of a net whose pin the router could not reach (DRT-1231 on a ``scan_en``
  buffer net, routed clean at the second attempt).
- M9 straps are 1.8 um wide every 6 um and M8 straps 1.5 um every 5 um.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 54,172 cells (sign-off's count)
   * - placement
     - 52,929 cells, 55.0% of the core; core_clk met, the TX lanes wait for the tree
   * - clock tree
     - 5,251 hold buffers; SS setup +14.7, FF hold +0.9 ps on placement parasitics
   * - shift hold
     - shift hold from −270 ps to +3.3 ps at FF on placement parasitics
   * - global route
     - 0 overflow, 442,592 um; SS setup +0.6, FF hold +0.6 ps
   * - detailed route
     - 0 violations, 354,170 um, 40 minutes
   * - ECO
     - from SS setup −8.3 and FF hold −6.5 ps to +7.0 and −1.0 ps, 96 hold buffers, 0 violations after the retry, 33 minutes

Sign-off verdict
----------------

The run ended in SIGNOFF FAIL with 23 checks passed. The failures of
gatesim, ir, clocks and record came only from pending rows under which
nothing failed any more; those rows are gone. Open are slack and electrical,
each in signoff/pending with its figure. The run recorded its figures in
runs/signoff.csv. ``signoff run --only ir,clocks,gatesim`` on the same
database with the new pending list then passed all three (out folder
so-check).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - gatesim
     - 16 items pass: every test from three random starts and all ones, on the synthesized and the final netlist
   * - ir
     - VDD 2.11%, VSS 2.33% (limit 3%)
   * - clocks
     - clock pin slew 50.1 ps at TT (limit 60), port skew 17.1 ps at SS (limit 47)
   * - slack
     - setup met everywhere (SS +7.0 ps); func hold −1.0 ps at FF on 6 endpoints into ``bank_b4``;
       shift hold −0.9 ps SS, −3.2 ps TT, −8.2 ps FF on at most 11 endpoints from ``s_axis_tdata[7]``
   * - electrical
     - ports all buffered; slew up to 0.339 ns against 0.32 on 12 to 22 pins (``_58337_/A1``)
   * - power
     - 134.6 mW at TT on the workload
   * - drc, lvs, routing, grid, equiv, rtl, structure, crossings
     - pass
   * - bench, coverage, mutants, goals
     - 8 runs pass; 99.7% lines, 98.5% branches; 29 of 30 and 16 of 20 in control; 265.67 Msps, latency 9

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - FF
     - verdict
   * - ``core_clk`` insertion, skew
     - 321.8 ps, 48.0 ps
     - 219.4 ps, 37.9 ps
     - pass
   * - ``rx_clk`` insertion, skew at the capture registers
     - 88.2 ps, 3.2 ps
     - 57.3 ps, 3.4 ps
     - pass
   * - TX lanes, worst setup and hold in the ±40 ps window
     - +2.0 ps, +3.8 ps
     - +7.5 ps, +14.5 ps
     - pass
   * - TX lane to lane skew
     - 5.2 ps
     - 3.0 ps
     - pass
   * - RX capture margin, worst lane
     - 113.8 ps
     - 136.4 ps
     - pass
   * - utilization outside the macros, SLVT share, M7 reservation
     - 33.0%, 1.6%, 34.5%
     -
     - pass
   * - scan shift, 16 chains, 6,429 flops
     - zero delay
     -
     - pass
   * - four-state after 20 ns resets
     - RTL passes; synthesized netlist 4 of 8 control outputs unknown
     -
     - fail

The four-state step stopped at the synthesized netlist, so the final netlist
was not simulated in this run. ``make signoff`` counted 5 steps passed and 2
failed (the sign-off run and the four-state test).

Next
----

Hold in shift is repaired only before routing, and the ECO repairs func hold
once; a second ECO round in shift would close the last 8 ps. The slew misses
are on nets that the flow repaired on placement parasitics only, and an ECO
``repair_design`` on the routed parasitics should clear them.

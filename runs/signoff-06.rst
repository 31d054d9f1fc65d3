signoff-06: make signoff of a clean clone of bd2a8f8, continued at 3c4f41c
==========================================================================

How it ran
----------

1. A clean clone of bd2a8f8 with an empty build folder ran
   ``make signoff THREADS=12 SIGNOFF_RUN_ARGS="--record -j 12"`` from
   08:20 on 2026-12-25. Synthesis to detailed routing took 51 minutes
   (route 1,874 s), and the global route's figures equal signoff-05's (SS
   setup −6.3 ps, FF hold −0.6 ps). The ECO's shift pass changed 311 cells
   (signoff-05: 291; the cause was not examined) and routed 16,730 nets
   again. Its first two route sessions stopped on DRT-1231 at scan inputs in
   the solver (``cal.solver.response_i[2]/SI``, then
   ``cal.solver.remainder[29]/SI``); the third routed clean. The
   functional pass then met a setup miss of −17.4 ps at SS
   (``apb.pilot_low_write/D``), which signoff-05's functional pass had not,
   and ``repair_timing`` stopped with RSZ-0074 while it rebuffered a net:
   a rebuffered net's tree is built from global routes, and the incremental
   global route holds none for a detail-routed net. The flow step failed after
   8,147 s, and the run was stopped.
2. 3c4f41c repairs setup in the ECO without buffering. The same checkout was
   moved to 3c4f41c and ran the same command from 11:05. Every stage up to
   detailed routing was kept, since the content of its inputs had not
   changed; the ECO ran again from its start, and every later step ran.
   A clean clone of 3c4f41c starts from the same inputs up to the ECO, and
   step 2's shift pass repeated step 1's (311 cells, the same two stranded
   pins), but this record is of the run described, not of a second clean
   clone.

Step 2's flow step (ECO, GDS and views) took 7,141 s, the ECO 6,839 s of
it. The sign-off run and the own checks then ran side by side on
``build/bwf/6_final.odb``, and ``signoff run signoff/bwf.toml --release -j 6``
ran beside them on the same database, with its own output folder.

Sign-off
--------

``signoff run signoff/bwf.toml --record -j 12``, the sign-off step of
``make signoff``, ended in 2,956 s:

.. code-block:: text

   SIGNOFF PASS bwf: 28 passed; not applicable: frozen, antenna, rebuilt,
     levels, faults, record

Every check passed: lock, size, structure, design, crossings, equiv,
placement, lvs, grid, macros, electrical (no slew or capacitance miss),
parasitics, slack (45 of 45 items), corners, bench (13 of 13), coverage,
power, exceptions, constrained, clocks, sdc, ir, gatesim (16 of 16), drc
(no marker outside the stock rules), routing, rtl, mutants and goals. The
run renewed runs/signoff.csv. ``make signoff`` itself ended with
"8 passed, 1 failed" and exit status 1: its one failed step is the
integration check below, which signoff/pending lists.

.. list-table:: Worst slack of the sign-off run, every path group
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - func
     - +1.6 / +5.8 / +7.3 ps (TX lanes against their clock)
     - +3.8 / +10.8 / +8.2 ps
   * - shift
     - +797.2 / +853.2 / +881.7 ps
     - +17.6 / +12.8 / +7.6 ps

.. list-table:: Other sign-off figures
   :header-rows: 1

   * - figure
     - value
   * - static IR drop
     - 2.31% (16.2 mV) on VSS, 1.87% (13.1 mV) on VDD
   * - power at TT on the workload
     - 134.6 mW, of which 119.8 mW in the 20 memories
   * - cell area, wire length
     - 8,181 um² (signoff-05: 8,179), 352,811 um
   * - cells
     - 54,172 synthesized, 61,138 placed
   * - coverage, lines and branches
     - 99.7%, 98.5%
   * - mutants, control mutants
     - 96.7%, 80%
   * - workload
     - 265.67 Msps a subcarrier, latency 9 cycles

The release run is described in release-1.0.rst.

ECO
---

.. list-table::
   :header-rows: 1

   * - pass
     - before repair
     - cells new or resized
     - nets routed again
     - route sessions
   * - shift
     - 16 slew and capacitance misses in shift mode
     - 311
     - 16,730 (619 on changed or moved cells, the rest on 12,465 cells
       within 2 um)
     - 3: DRT-1231 on ``cal.solver.response_i[2]/SI``, then on
       ``cal.solver.remainder[29]/SI``; the third clean
   * - functional
     - setup −17.4 ps at SS (``apb.pilot_low_write/D``), no slew miss
     - 46: two cells to SLVT for setup, 44 hold buffers
     - 2,917 (94 on changed cells)
     - 1, clean
   * - hold
     - no miss on the fresh extraction
     - 0
     - none
     - none

The functional pass's own timing after repair read −3.6 ps of hold at FF
(``cal.solver.best[32]/SI``), on nets that repair had changed and that the
timer then estimated without their wires; the extraction of the routed
result gave +8.2 ps, and the hold pass found nothing to repair. The ECO's own
check on the final database, with parasitics extracted from it
(``runs/signoff-06-paths.txt``, written by ``flow/tools/path_excerpt.py``;
the TX lanes are left to the lane tables):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - func
     - +12.1 ps
     - +28.9 ps
     - +185.6 ps
     - +8.2 ps
   * - shift
     - +794.8 ps
     - +16.1 ps
     - +880.3 ps
     - +6.8 ps

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``clock-report``
     - pass: ``core_clk`` 322.3 ps insertion, 49.4 ps skew at SS; 221.8 and
       37.0 ps at FF
   * - ``tx-skew-report``
     - pass at SS and FF
   * - ``design-report``
     - pass: 61,138 cells, 32.94% of the core outside the macros (56.83%
       with them), SLVT 1.61% (984 cells), M7 bands 34.46% of the core width
   * - ``four-state``
     - pass: 0 of 9 runs fail (RTL, synthesized and final netlist, three
       reset phases)
   * - ``scan-shift``
     - pass: every chain shifts
   * - ``lane-report``
     - pass: TX window slack 1.6 ps at SS (``tx1_data[0]``), 7.3 ps at FF;
       lane to lane skew 5.2 ps at SS, 3.0 ps at FF; RX margin 113.8 ps at
       SS, 136.3 ps at FF (``runs/signoff-06-lanes-ss.txt``, ``-ff.txt``)
   * - ``integration-check``
     - fails at SS: every TX lane misses the DAC's hold side, worst
       −16.4 ps from the block's earliest arrivals (−10.6 ps on the model),
       clock high 509.0 ps; passes at FF with 17.9 ps; the abstract matches
       the GDS (289.44 x 144.72 um, 448 pin shapes) and the pin order (302
       pins) at both corners

The integration check's miss is the one that signoff/pending lists, with
the same figures as signoff-05.

Hold buffers
------------

``make hold-buffers`` on the final database, func at FF, classes by the sink
that needs each buffer most (the ECO's log counts one buffer; its database
adds 355):

.. list-table::
   :header-rows: 1

   * - class
     - clock tree
     - shift
     - global route
     - ECO
     - total
     - signoff-05
   * - memory inputs
     - 3,210
     - 402
     - 51
     - 92
     - 3,755
     - 3,752
   * - scan
     - 706
     - 555
     - 1
     - 157
     - 1,419
     - 1,407
   * - register, one clock
     - 2
     - 1,206
     - 0
     - 30
     - 1,238
     - 1,225
   * - inputs, outputs, unchecked in func
     - 8
     - 663
     - 1
     - 76
     - 748
     - 748
   * - all
     - 3,926
     - 2,826
     - 53
     - 355
     - 7,160
     - 7,132

The buffers draw 6.4 mW of 346.6 mW at FF with the script's default
activity.

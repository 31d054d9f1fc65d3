signoff-07: make signoff of a clean clone of 266fea8 (release 1.1)
==================================================================

How it ran
----------

This is the first run with the RTL change after the freeze (99fac7d: the
register interface captures the decode of an access, and the codebook decodes
the staging index a cycle ahead; the plan, section RTL freeze).


1. A clean clone of 99fac7d with an empty build folder ran
   ``make signoff THREADS=12 SIGNOFF_RUN_ARGS="--record -j 12"`` from
   18:06 on 2026-12-25, beside other runs. Up to detailed routing its
   databases equal those of two other runs of the same flow
   (runs/repeat-01.rst). The ECO's shift pass reported 14 slew misses before
   repair, 13 of them on the one TIEHI net of synthesis, which held 27 pins
   from the east strip to the calibration unit and read 437 ps of slew at SS
   against the 320 ps limit, in both modes. A trial of the functional pass's
   ``repair_design`` on that run's routed database left all 13 (it leaves a
   tie cell's net alone), so the ECO check of 99fac7d would have failed the
   flow. The run was stopped at 19:45 in the shift pass's first route session.
2. 266fea8 gives each tie pin its own tie cell at placement
   (``repair_tie_fanout``: 27 TIEHI and 4 TIELO cells). A clean clone of
   266fea8 with an empty build folder ran the same command from 19:48, and
   ran to its end without a stop or a change: this is signoff-07.

Stage times: synthesis 93 s, floorplan and grid 118 s, global placement
298 s, placement 68 s, tree 299 s, shift hold 106 s, global route 168 s,
detailed route 1,823 s, ECO 2,310 s, GDS and views 296 s; the flow step took
5,592 s. The sign-off run and the own checks then ran side by side on
``build/bwf/6_final.odb``, and ``signoff run signoff/bwf.toml --release -j 6``
ran beside them on the same database, with its own output folder
(release-1.1.rst).

Sign-off
--------

``signoff run signoff/bwf.toml --record -j 12``, the sign-off step of
``make signoff``, ended in 3,449 s:

.. code-block:: text

   SIGNOFF PASS bwf: 28 passed; not applicable: frozen, antenna, rebuilt,
     levels, faults, record

Every check passed: lock, size, structure, design, crossings, equiv,
placement, lvs, electrical (13 of 13), parasitics, slack (45 of 45),
corners, grid, macros, bench (13 of 13), exceptions, constrained, clocks,
sdc, coverage, power, drc, gatesim (16 of 16), ir, routing, mutants, rtl and
goals. The run renewed runs/signoff.csv. ``make signoff`` itself ended with
"8 passed, 1 failed" and exit status 2 from make: its one failed step is the
integration check, which signoff/pending lists.

Worst slack of the sign-off run, every path group, against signoff-06 and
the clean rebuild of 36764a7 on another machine of the same kind. That
rebuild missed setup at SS, and a database that a clean clone rebuilds with
SIGNOFF PASS was the goal of release 1.1. Figures not known from the rebuild
are left blank:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-06 (release 1.0)
     - rebuild of 36764a7, other machine
     - signoff-07 (release 1.1)
   * - func setup SS / TT / FF
     - +1.6 / +5.8 / +7.3 ps
     - −0.2 ps at SS
     - +2.0 / +6.0 / +7.4 ps (TX lanes, ``tx1_data[0]``)
   * - worst ``core_clk`` setup at SS
     - +12.1 ps, ``apb.access_index[2]`` to ``codebook.stage[5][9]``
     - −0.2 ps, ``apb.access_index[1]`` to ``apb.pilot_low_write``
     - +39.8 ps, ``cal.solver.step[0]`` to ``cal.solver.next_q[1]``
   * - func hold SS / TT / FF
     - +3.8 / +10.8 / +8.2 ps
     - +9.3 ps at FF
     - +3.6 / +10.7 / +6.2 ps (FF: ``apb_pwdata[22]`` to ``apb.request_data[22]``)
   * - shift setup SS / TT / FF
     - +797.2 / +853.2 / +881.7 ps
     -
     - +787.0 / +846.1 / +876.7 ps
   * - shift hold SS / TT / FF
     - +17.6 / +12.8 / +7.6 ps
     -
     - +17.0 / +9.6 / +2.9 ps (FF: ``s_axis_tdata[33]`` to ``stream_in.data_q[33]``)
   * - TX window slack SS / FF
     - 1.6 / 7.3 ps
     - +1.6 ps at SS
     - 2.0 / 7.4 ps
   * - TX lane to lane skew SS / FF
     - 5.2 / 3.0 ps
     -
     - 4.6 / 3.1 ps
   * - RX capture margin SS / FF
     - 113.8 / 136.3 ps
     - 113.8 ps at SS
     - 115.9 / 137.7 ps
   * - ``core_clk`` insertion and skew, SS
     - 322.3, 49.4 ps
     - 321.6, 49.6 ps
     - 331.1, 50.7 ps
   * - ``core_clk`` insertion and skew, FF
     - 221.8, 37.0 ps
     -
     - 225.0, 31.8 ps
   * - hold buffers (func, FF classes)
     - 7,160: memory inputs 3,755, scan 1,419, register 1,238, ports and
       unchecked 748
     -
     - 7,493: memory inputs 4,097, scan 1,587, register 1,118, ports and
       unchecked 691
   * - cells synthesized, at the end
     - 54,172, 61,138
     - 61,138 at the end
     - 54,129, 61,539
   * - cell area, wire length
     - 8,181 um², 352,811 um
     -
     - 8,217 um², 356,109 um
   * - power at TT on the workload
     - 134.6 mW
     - 134.59 mW
     - 134.8 mW
   * - static IR drop, VSS and VDD
     - 2.31% (16.2 mV), 1.87%
     -
     - 2.58% (18.1 mV), 1.92% (13.5 mV)
   * - integration check, SS (block, model) and FF
     - −16.4, −10.6 ps; +17.9 ps
     - −16.4 ps; not given at FF
     - −15.4, −9.6 ps; +17.4 ps

Setup is better at every corner, and the worst ``core_clk`` path is no longer
in the register-write cone. Margin was lost on the hold side: shift hold at
FF fell from +7.6 to +2.9 ps and at TT from +12.8 to +9.6 ps, func hold at FF
from +8.2 to +6.2 ps, and 333 more hold buffers were placed. The IR drop on
VSS rose from 2.31% to 2.58%, which leaves the top 0.42% where it had 0.69%.
These figures are positive and pass, but they are smaller than release 1.0's,
and no run examined why; they are listed as open in the README.

The register-write cone
-----------------------

``make cone-report`` (``flow/tools/cone_report.sh``) on the stage databases,
at SS. Placement uses ideal clocks, the tree stage the placement estimate
with propagated clocks, and global route a global route made again in the
report's session, since the odb holds none; for signoff-06 that route read
+14.1 ps on the path where the flow's own global-route report, taken after
its incremental repair, read −6.3 ps, so only the first two stages compare
exactly with the flow's reports (runs/signoff-06-cone.txt,
runs/signoff-07-cone.txt):

.. list-table::
   :header-rows: 1

   * - item
     - placement, 06 / 07
     - tree, 06 / 07
     - global route, 06 / 07
   * - to ``apb.pilot_low_write``
     - +58.5 / +413.7 ps
     - +18.6 / +395.8 ps
     - +14.1 / +363.3 ps
   * - from ``apb.access_index``
     - +57.0 / +84.4 ps
     - +18.6 / +76.6 ps
     - +10.8 / +53.5 ps
   * - to the codebook's staging words
     - +111.7 / +248.0 ps
     - +31.4 / +201.1 ps
     - +10.8 / +175.3 ps
   * - worst ``core_clk``, TX lanes left out
     - +30.7 / +30.9 ps
     - +14.7 / +25.4 ps
     - +1.3 / +20.6 ps

In signoff-07 the paths to ``apb.pilot_low_write`` and the staging words
start at the reset synchronizer, and the worst path from
``apb.access_index`` is the read data's multiplexer (``apb.read_data``).

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold FF
     - note
   * - placement
     - +30.9 ps
     - not judged
     - ideal clocks, TX lanes left out; 53,033 cells; 27 TIEHI and 4 TIELO
       cells from ``repair_tie_fanout``
   * - tree
     - +25.4 ps
     - −3.4 ps
     - after repair and legalization
   * - global route
     - +25.2 ps
     - +5.0 ps
     - −75.6 ps before repair (``rx.rx_word[4]``); no overflow
   * - detailed route
     - -
     - -
     - 13,190 violations after the first pass, clean after the seventh
       (1,823 s)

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
     - 1 slew miss (``output7095/A``, −13.5 ps); hold −6.1 ps at SS and
       −13.2 ps at FF in shift mode
     - 445
     - 18,445 (879 on changed or moved cells, the rest on 13,874 cells
       within 2 um)
     - 1, clean
   * - functional
     - setup +34.4 ps at SS, hold +7.4 ps at FF, no slew miss
     - 0: written unchanged
     - none
     - none
   * - hold
     - no miss
     - 0
     - none
     - none

The ECO's own check on the final database, with parasitics extracted from
it, passed in both modes (runs/signoff-07-paths.txt, written by
``flow/tools/path_excerpt.py``; the TX lanes are left to the lane tables):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - slew, capacitance
   * - func
     - +34.4 ps
     - +20.2 ps
     - +179.4 ps
     - +8.7 ps
     - no miss
   * - shift
     - +790.1 ps
     - +19.7 ps
     - +878.8 ps
     - +4.6 ps
     - no miss

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``clock-report``
     - pass: ``core_clk`` 331.1 ps insertion, 50.7 ps skew at SS; 225.0 and
       31.8 ps at FF; ``rx_clk`` 87.5 and 2.7 ps at SS, 56.5 and 2.9 ps at FF
   * - ``tx-skew-report``
     - pass at SS and FF
   * - ``design-report``
     - pass: 61,539 cells, 33.08% of the core outside the macros (56.92%
       with them), SLVT 1.63% (1,001 cells), M7 bands 34.46% of the core width
   * - ``four-state``
     - pass: 0 of 9 runs fail (RTL, synthesized and final netlist, three
       reset phases)
   * - ``scan-shift``
     - pass: 16 chains shift 6,464 flops
   * - ``lane-report``
     - pass: TX window slack 2.0 ps at SS (``tx1_data[0]``), 7.4 ps at FF;
       lane to lane skew 4.6 ps at SS, 3.1 ps at FF; RX margin 115.9 ps at
       SS, 137.7 ps at FF (runs/signoff-07-lanes-ss.txt, -ff.txt)
   * - ``integration-check``
     - fails at SS: every TX lane misses the DAC's hold side, worst
       −15.4 ps from the block's earliest arrivals (−9.6 ps on the model),
       clock high 507.9 ps; passes at FF with 17.4 ps; the abstract matches
       the GDS (289.44 x 144.72 um, 448 pin shapes) and the pin order (302
       pins) at both corners

``make hold-buffers`` ran on the final database after the sign-off step, at
2 threads. At FF in func mode it counts 7,493 hold buffers: 4,483 from the
tree stage, 2,551 from shift hold, 14 from global route and 445 from the ECO
(whose log counts 84). By class: memory inputs 4,097, scan 1,587,
registers 1,118, inputs 69, outputs 223, unchecked in func 399. They draw
7.7 mW of the script's FF estimate at its default activity.

Routed picture: runs/route.png, from the GDS of this run.

signoff-05: the run of e5917a1, continued at bc61022 and 96a25f7
=================================================================

How it ran
----------

This is not one clean ``make signoff``. It began as one and was carried on
in the same checkout after each change to the ECO, with every stage
rebuilt or kept by the content of its inputs:

1. A clean clone of e5917a1 with an empty build folder ran
   ``make signoff THREADS=12`` from 00:48. It stopped in the ECO's shift
   pass (see eco-route-01.rst).
2. The checkout was moved to bc61022 and ``make signoff THREADS=12`` ran
   again at 03:22. Synthesis to placement were kept. The clock stage ran
   again, since the stopped start had removed its stamp, and so did every
   later stage: it inserted the same 3,926, 2,826 and 53 hold buffers as
   before, and detailed routing took 31 minutes. The ECO's shift pass then
   routed clean in one route (20 minutes, 15,749 nets routed again). The
   functional pass stopped on DRT-1231 at the start of its first route, and
   its second route in the same session stalled at 1,875 violations, so the
   run was stopped at 05:18.
3. At 96a25f7 the ECO steps from the functional pass on ran by hand, with
   the commands of ``ECO_STEPS`` in a make file outside the project that
   includes the Makefile, on the shift pass's ``6_4_shift`` of step 2. The
   functional pass stopped on DRT-1231 again (``fold.snapshot[239]/SE``),
   wrote its database and routed clean in a second session
   (3,425 violations after the first iteration, then 249, 135, 9, 4, 0).
   The hold pass found no miss on the extraction of that result and wrote
   the database unchanged. The GDS and both views were written by the
   commands of the ``gds`` and ``views`` stages, and the own checks by
   their make targets, on ``build/bwf/6_final.odb``.
4. ``signoff run signoff/bwf.toml --record -j 10`` ran on that database
   from 05:56, beside the own checks, and took 55 minutes.

Between the database of step 2 and 96a25f7 only the ECO's retry in a new
session and the records changed, and the shift pass had not used it.

ECO
---

.. list-table::
   :header-rows: 1

   * - pass
     - cells new or resized
     - nets routed again
     - routes
   * - shift
     - 291
     - 15,749 (578 on changed cells, the rest on 11,768 cells within 2 um)
     - 1
   * - functional
     - 38 (19 slew and capacitance misses before repair)
     - 2,009, and the nets beside the stranded pin
     - 2, the second in a new session
   * - hold
     - 0: no miss on the fresh extraction
     - none
     - none

The ECO's own check on the final database, with parasitics extracted from
it (``runs/signoff-05-paths.txt``, the TX lanes left to the lane tables):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - func
     - +4.7 ps
     - +29.4 ps
     - +185.6 ps
     - +8.8 ps
   * - shift
     - +794.8 ps
     - +15.1 ps
     - +880.2 ps
     - +7.3 ps

Sign-off
--------

``signoff run signoff/bwf.toml --record -j 10`` ended in 3,315 s:

.. code-block:: text

   FAIL  slack        45 of 46 items passed, 1474 s
     fail pending/*: nothing fails under the pending row bwf:slack: remove the row
   SIGNOFF FAIL bwf (not signed off): 27 passed; failed: slack; not applicable: frozen,
     antenna, rebuilt, levels, faults, record

The one failed item is the project's own pending row for signoff-04's hold
miss, which nothing fails under any more; 4b7a50d removes it. Every setup
and hold item passes, and so do the 27 other checks: lock, size, structure,
design, grid, equiv, lvs, placement, parasitics, electrical (no slew or
capacitance miss), corners, crossings, bench (13 of 13), coverage, clocks,
constrained, exceptions, sdc, macros, power, routing, rtl, drc (no marker
outside the 17 stock rules), ir, mutants, gatesim (16 of 16) and goals. The
run renewed runs/signoff.csv.

A second ``signoff run signoff/bwf.toml --record -j 5`` on the same
database, with the row removed (4b7a50d), passed ``slack`` with 45 of 45
items, and every other check it had ended by 4,720 s passed too: routing,
power, electrical, parasitics, corners, crossings, lvs, placement, design,
structure, size, bench, grid, equiv, macros, ir, coverage, constrained,
clocks, exceptions, sdc, rtl, gatesim, drc and mutants. It ended in 5,534 s
with ``SIGNOFF PASS bwf: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. The database is signed off by the
command, but it does not come from one clean ``make signoff``.

.. list-table:: Worst slack of the sign-off run, every path group
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - func
     - +1.6 / +5.8 / +7.3 ps (TX lanes against their clock)
     - +3.8 / +10.8 / +8.8 ps
   * - shift
     - +796.4 / +852.6 / +881.0 ps
     - +15.9 / +12.5 / +7.7 ps

Signoff-04's hold miss at FF (−17.7 ps into ``cal.pilot0.macro/wd_in``) is
gone: the functional pass now times the nets it changes on a placement
estimate under the SPEF.

.. list-table:: Other sign-off figures
   :header-rows: 1

   * - figure
     - value
   * - static IR drop
     - 2.31% (16.2 mV) on VSS, 1.87% (13.1 mV) on VDD
   * - power at TT on the workload
     - 134.6 mW, of which 119.8 mW in the 20 memories
   * - cell area, wire length
     - 8,179 um² (signoff-04: 8,269), 352,685 um
   * - coverage, lines and branches
     - 99.7%, 98.5%
   * - mutants, control mutants
     - 96.7%, 80% (the same five survivors as signoff-04)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``clock-report``
     - pass: ``core_clk`` 322.7 ps insertion, 49.5 ps skew at SS; 222.7 and
       37.2 ps at FF; ``rx_clk`` 89.0 and 4.0 ps at SS
   * - ``tx-skew-report``
     - pass at SS and FF
   * - ``design-report``
     - pass: 61,111 cells, 32.93% of the core outside the macros (56.82%
       with them), SLVT 1.61%, M7 bands 34.46% of the core width
   * - ``four-state``
     - pass: 0 of 9 runs fail (RTL, synthesized and final netlist, three
       reset phases)
   * - ``scan-shift``
     - pass: every chain shifts
   * - ``lane-report``
     - pass: TX window slack 1.6 ps at SS (``tx1_data[0]``), 7.3 ps at FF;
       lane to lane skew 5.2 ps at SS, 3.0 ps at FF; RX margin 113.6 ps at
       SS, 136.2 ps at FF (``runs/signoff-05-lanes-ss.txt``, ``-ff.txt``)
   * - ``integration-check``
     - fails at SS: every TX lane misses the DAC's hold side, worst
       −16.4 ps from the block's earliest arrivals (−10.6 ps on the model),
       clock high 509.0 ps; passes at FF with 17.9 ps; the model's arrivals
       lie within 1 ps of the block's; the abstract matches the GDS and the
       pin order at both corners

Hold buffers
------------

``make hold-buffers`` on the final database, func at FF, classes by the sink
that needs each buffer most:

.. list-table::
   :header-rows: 1

   * - class
     - clock tree
     - shift
     - global route
     - ECO
     - total
     - signoff-04
   * - memory inputs
     - 3,210
     - 402
     - 51
     - 89
     - 3,752
     - 5,024
   * - scan
     - 706
     - 555
     - 1
     - 145
     - 1,407
     - 1,445
   * - register, one clock
     - 2
     - 1,206
     - 0
     - 17
     - 1,225
     - 1,159
   * - inputs, outputs, unchecked in func
     - 8
     - 663
     - 1
     - 76
     - 748
     - 738
   * - all
     - 3,926
     - 2,826
     - 53
     - 327
     - 7,132
     - 8,366

Clocking each memory from a tree buffer up to two levels above its nearest
leaf (bf09612) took 1,272 buffers off the memory inputs and 1,234 off the
total. The buffers draw 6.3 mW of 346.5 mW at FF with the script's default
activity (7.8 mW of 347.7 mW in signoff-04).

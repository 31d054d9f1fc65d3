signoff-08: make signoff of a clean clone of cf77e3d (release 1.2)
==================================================================

How it ran
----------

This is the first run with the hold work of release 1.2: the scan chains
ordered along the clock tree, the memory clocks moved to earlier taps once
setup is repaired, ten ``BUFx2`` stages at the ``apb_clk`` port, and a last
shift pass in the ECO (runs/hold-01.rst, the plan, section Clocks and
resets).

1. A clean clone of 677967c with an empty build folder ran
   ``make signoff THREADS=12 SIGNOFF_RUN_ARGS="--record -j 12"`` from 01:26
   on 2026-12-26. Its ECO check stopped the flow: after the functional and
   hold passes, the removal check of ``core_apb_reset_sync.meta`` from
   ``apb_rst_n`` in shift read −0.9 ps at FF, on a path that the first shift
   pass had repaired to its 10 ps margin on the placement estimate. The run
   was stopped there.
2. cf77e3d adds a last shift pass after the hold pass. The same passes run
   by hand on that run's database (6 cells, 48 nets routed again) gave +9.0
   ps of shift hold at FF and a passing ECO check.
3. A clean clone of cf77e3d with an empty build folder ran the same command
   from 02:58, and ran to its end without a stop or a change: this is
   signoff-08.

Stage times: synthesis 89 s, floorplan and grid 116 s, global placement
245 s, placement 60 s, tree 443 s, shift hold 105 s, global route 217 s,
detailed route 1,822 s, ECO 4,168 s, GDS 32 s; the flow step took 7,541 s
with the views. The ECO's four passes each route their changes in a session
of their own, and each session takes about ten minutes however little it
routes. The sign-off run and the own checks then ran side by side on
``build/bwf/6_final.odb``, and ``signoff run signoff/bwf.toml --release -j 8``
ran beside them on the same database, with its own output folder
(release-1.2.rst).

Sign-off
--------

``signoff run signoff/bwf.toml --record -j 12``, the sign-off step of
``make signoff``, ended with:

.. code-block:: text

   SIGNOFF PASS bwf: 28 passed; not applicable: frozen, antenna, rebuilt,
     levels, faults, record

Every check passed, and the run renewed runs/signoff.csv. ``make signoff``
itself ended with "8 passed, 1 failed" and exit status 2 from make: its one
failed step is the integration check, which signoff/pending lists.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-07 (release 1.1)
     - signoff-08 (release 1.2)
   * - func setup SS / TT / FF
     - +2.0 / +6.0 / +7.4 ps
     - +2.3 / +6.3 / +7.6 ps (TX lanes, ``tx1_data[0]``)
   * - worst ``core_clk`` setup at SS
     - +39.8 ps
     - +39.2 ps, ``matrix.four.columns[0].phase_b_q[3]`` to
       ``matrix.four.columns[0].column.qi_sum_q[16]``
   * - func hold SS / TT / FF
     - +3.6 / +10.7 / +6.2 ps
     - +3.7 / +10.7 / +8.2 ps (SS: ``tx0_frame`` output; FF:
       ``apb_pwdata[12]`` to ``apb.request_data[12]``)
   * - shift setup SS / TT / FF
     - +787.0 / +846.1 / +876.7 ps
     - +804.1 / +859.4 / +888.5 ps
   * - shift hold SS / TT / FF
     - +17.0 / +9.6 / +2.9 ps
     - +16.4 / +17.8 / +10.1 ps (FF: ``fold.snapshot[48]`` to
       ``fold.snapshot[53]/SI``)
   * - shift removal SS / TT / FF
     - +19.7 / +17.9 / +11.2 ps
     - +26.2 / +22.9 / +18.0 ps
   * - TX window slack SS / FF
     - 2.0 / 7.4 ps
     - 2.3 / 7.6 ps
   * - TX lane to lane skew SS / FF
     - 4.6 / 3.1 ps
     - 4.8 / 2.9 ps
   * - RX capture margin SS / FF
     - 115.9 / 137.7 ps
     - 112.9 / 135.7 ps
   * - ``core_clk`` insertion and skew, SS
     - 331.1, 50.7 ps
     - 330.4, 54.6 ps
   * - ``core_clk`` insertion and skew, FF
     - 225.0, 31.8 ps
     - 221.1, 33.8 ps
   * - ``rx_clk`` insertion and skew, SS / FF
     - 87.5, 2.7 / 56.5, 2.9 ps
     - 88.8, 4.0 / 57.9, 4.3 ps
   * - ``apb_clk`` insertion, SS / FF (not judged)
     - 105 / 67 ps
     - 303.2 / 174.1 ps
   * - hold buffers (func, FF)
     - 7,493: memory inputs 4,097, scan 1,587, register 1,118, inputs 69,
       outputs 223, unchecked 399
     - 1,651: memory inputs 432, scan 52, register 786, inputs 152,
       outputs 2, unchecked 227
   * - cells synthesized, at the end
     - 54,129, 61,539
     - 54,129, 55,729
   * - cell area, wire length
     - 8,217 um², 356,109 um
     - 7,794 um², 351,058 um
   * - power at TT on the workload
     - 134.76 mW, 14.96 mW outside the memories
     - 134.70 mW, 14.90 mW outside the memories
   * - leakage at TT
     - 2.700 mW
     - 2.693 mW
   * - static IR drop, VSS and VDD
     - 2.58% (18.1 mV), 1.92% (13.5 mV)
     - 2.52% (17.7 mV), 1.87% (13.1 mV)
   * - integration check, SS (block, model) and FF
     - −15.4, −9.6 ps; +17.4 ps
     - −14.8, −9.0 ps; +19.0 ps

Every hold margin is as large as in release 1.1 or larger, except shift
hold at SS, which fell by 0.6 ps to +16.4 ps. Shift hold at FF rose from
+2.9 to +10.1 ps. The stream input path that bound it in release 1.1
(``s_axis_tdata[33]``) no longer does, and the worst path is now a scan
link.

Power and IR drop
-----------------

Power at TT on the workload fell by 0.06 mW, all of it outside the
memories, whose share is unchanged (119.80 mW). From the sign-off run's
per-instance table:

.. list-table::
   :header-rows: 1

   * - group
     - signoff-07
     - signoff-08
   * - hold buffers
     - 7,493 cells, 0.128 mW
     - 1,651 cells, 0.077 mW
   * - clock buffers, with the memory copies and the ``apb_clk`` stages
     - 950 cells, 3.964 mW
     - 960 cells, 3.935 mW
   * - flops
     - 4.137 mW
     - 4.145 mW
   * - other logic
     - 6.693 mW
     - 6.701 mW
   * - outside the memories
     - 14.963 mW
     - 14.899 mW

The hold buffers drew little power on the workload even in release 1.1,
so the 5,842 buffers removed saved 0.05 mW, and the clock network 0.03 mW.
The memory clock copies now drive 1,314 um of wire to their memories
against 898 um (half-perimeter, tree-stage databases of the same flows), and
the clock network still came out lower. The worst VSS
drop stays at the same leaf buffer (``clkbuf_leaf_10_core_clk_buffered_regs``)
and fell from 18.1 to 17.7 mV with 5,810 fewer cells in the core.


Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold FF
     - hold buffers placed
     - note
   * - tree
     - +26.4 ps
     - +5.0 ps
     - 399 (signoff-07: 4,483)
     - placement estimate; 6,000 of 6,448 scan links within one leaf
   * - shift hold
     - +785.6 ps (shift)
     - +10.0 ps (shift)
     - 1,105 (2,551)
     - placement estimate, flow shift constraints
   * - global route
     - +25.8 ps
     - +5.4 ps
     - 12 (14)
     - no overflow
   * - detailed route
     -
     -
     -
     - 0 violations
   * - ECO shift pass
     -
     -
     - 120 cells new or resized (445)
     - 1,983 nets routed again (18,445)
   * - ECO functional pass
     -
     -
     - 12 cells (none)
     - 2 slew or capacitance misses before repair; 465 nets routed again
   * - ECO hold pass
     -
     -
     - none
     - database written unchanged
   * - ECO last shift pass
     -
     -
     - 6 cells
     - 48 nets routed again
   * - ECO check
     - +39.2 ps
     - +10.1 ps; shift +9.0 ps
     -
     - extraction of the final database; both modes pass

What was not checked
--------------------

The memories have only a typical view, so every memory figure is an
estimate.

The ECO repeated. Its shift, functional and hold passes ran in the runs of
steps 1 and 3 at 12 threads, and the last shift pass ran on step 1's result
at 3 threads (step 2) and in step 3 at 12 threads. The databases after each
pass (``6_4_shift.odb``, ``6_5_func.odb``, ``6_6_hold.odb``, ``6_final.odb``)
have the same MD5 sum in both runs, so every pass gave the same result. The
extracted SPEF files of the final databases differ only in their date line.

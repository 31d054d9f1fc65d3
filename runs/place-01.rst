First placements of the full design
===================================

Both runs placed the whole block (COLUMNS = 4, all 20 macros) with the RTL as
it stood before its first commit, and the flow of commit 4e24e07. Timing is at
SS with ideal clocks, 30 ps setup uncertainty and 5% derate.

.. list-table::
   :header-rows: 1

   * - run
     - repair
     - core_clk WNS
     - TNS, all groups
     - failing core_clk endpoints
     - SLVT
     - cell area
   * - place-01a
     - one round of ``repair_timing``
     - −92.9 ps
     - −22.6 ns
     - 527
     - 2.5%
     - 7,831 um²
   * - place-01b
     - a second round for the endpoints the first gave up on
     - −32.2 ps
     - −6.4 ns
     - 84
     - 5.0%
     - 8,096 um²

The worst group overall is the TX lanes (−110 ps), timed at the pins against
their forwarded clocks. With ideal clocks the lanes carry their clock-to-output
and output buffer and the forwarded clock carries nothing, so these paths
close only when the clock stage builds the matched chain. The first
``repair_timing`` round stopped on them, which is why the second round was
added.

Cause
-----

Before the second round the core paths showed the RTL's own depth::

  cal.sample_index[0] -> cal.product_ii[21]   -92.9 ps  4:1 pilot select and 8x16 multiply in one cycle
  cal.solver.sum[0] -> cal.solver.overflow    -92.7 ps  compare right after the dividend add
  fold.ii_high[1] -> fold.sum_i[14]           -91.2 ps  two adds and a rounding add in one stage
  matrix.four.columns[0].column.product_q_q[1] -> matrix.four.lane0_q[12]
                                              -81.3 ps  30-bit layer sum, then saturation, then select
  matrix.four.columns[2].phase_q -> columns[0].column.*_sum_q
                                              -55.4 ps  the four phase registers merged into one

The second round hid most of this with SLVT cells. The paths above were
therefore sent back to the RTL: a registered pilot select, a two-cycle divide
step, an extra fold stage, carry-save saturation in the layer sum, and kept
copies of ``phase_q``. Global routing estimated no overflow at 13% track use,
so the floorplan does not limit timing. The west strip was left nearly empty
by the placer.

Not checked
-----------

Hold, the fast corner, the clock trees and the TX and RX pin timing were not
judged at placement.

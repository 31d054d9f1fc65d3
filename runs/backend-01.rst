First clock tree and route
==========================

The back-end stages were brought up on a placement of an intermediate RTL
version (58,559 cells, 7,725 um²), in a results folder of their own. The
stage reports load SS and FF together with the TX lanes set aside; the lanes
are judged one corner at a time by ``flow/checks/tx_skew_report.tcl``.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - SS setup WNS / TNS
     - SS hold
     - FF setup
     - FF hold
     - overflow
     - runtime, 8 threads
   * - cts A
     - crashed in hold repair
     -
     -
     -
     -
     -
     - 3 min
   * - cts B
     - clock tree
     - +0.3 / 0
     - +4.5
     - +201
     - +1.1
     -
     - 265 s, 4,700 hold buffers
   * - global route on cts B
     - global route
     - −20.5 / −500
     - +3.9
     - +206
     - −0.8
     - 0 (13.45% of tracks)
     - 24.5 min
   * - detailed route
     - lost at fill
     -
     -
     -
     -
     - 0 router violations
     - 26.6 min

Causes and fixes
----------------

cts A stopped with ``[ERROR RSZ-3009] insert_buffer failed on drvr_pin
'rebuffer13568/Y'``, because the lane registers were marked dont_touch and
hold repair could not buffer in front of a failing load. Only each lane's
output inverter, buffer and their nets are now dont_touch. Before repair, FF
hold was −102 ps at ``codebook.codebook2.macro/wd_in``, whose clock pin hung
52 um from its leaf buffer. Each memory now gets its own copy of the nearest
leaf buffer at its clock pin.

The clock report on placement parasitics of cts B::

  clock     corner sinks           count insertion_ps  earliest_ps    skew_ps  verdict
  core_clk  slow   *                5893        396.3        326.1       70.2     FAIL
  rx_clk    slow   rx.capture*        32        121.8        116.6        5.2     PASS

``core_clk`` insertion misses its 350 ps at SS. About 50 to 63 ps is spent
between the east pin and a root at the die centre, and the tree builder adds
two balancing buffers (89 ps) to the register tree to match the clock-gate
branches. A root buffer at the pin and shallower gated branches are the next
step.

The forwarded clocks reached the pins 44 to 54 ps after the lanes, against the
11 ps wanted, so every lane failed hold::

  tx0_data[0]   slow       447.7     445.7     499.7     -54.0      26.3     -57.4     FAIL
  tx_fclk0      slow   lane to lane skew 30.1 ps, limit 50 ps     PASS

The lanes of a group sat on six to nine leaves, and synthesis merged the two
frame-lane registers into one. ``cts.tcl`` now puts each group's lane
registers and its forwarding buffer on one leaf of their own, followed by
three BUFx2. A trial of that gave lanes 5 to 8 ps before their clock and
lane-to-lane skew of 15 to 19 ps; at SS 27 of 66 lanes still missed setup by
up to 1 ps. The frame-lane registers still need to be kept apart in
synthesis.

Detailed routing finished with no violations (364,725 um of wire, 617,937
vias), but the stage then stopped in fill with ``[ERROR DPL-0050] No fillers
found for SLVTN`` and wrote nothing. The SLVT fillers are now in the list and
the routed database is written before fill. The GDS, the ECO, and the clock and
TX reports on routed parasitics have not run yet.

Clock tree trials
=================

The clock stage was run on one placement (``4_place.odb`` of the RTL with the
TX frame registers kept apart, 52,484 cells) with one change at a time, each in
a results folder of its own. Figures come from ``flow/checks/clock_report.tcl``
and ``flow/checks/tx_skew_report.tcl`` on placement parasitics, so they are
estimates until the routed database is measured. Trials ran at 4 threads, the
last two at 8 and 3.

.. list-table:: ``core_clk`` at SS over every register
   :header-rows: 1

   * - trial
     - change
     - insertion ps
     - earliest ps
     - skew ps
     - hold buffers
   * - base
     - LVT ``BUFx12``/``BUFx8`` tree, ``ICGx1`` gates, clusters of 20 within 60 um
     - 406.5
     - 345.7
     - 60.8
     - 4,948
   * - slvt
     - SLVT tree buffers
     - 368.3
     - 306.7
     - 61.5
     - 5,089
   * - e2
     - SLVT ``BUFx24``/``BUFx16f``
     - 359.2
     - 294.2
     - 65.1
     - FF hold −13 ps left
   * - e3
     - slvt and a ``BUFx24`` at the ``core_clk`` pin
     - 437.6
     - 367.6
     - 70.0
     - 5,698
   * - e5
     - e3, gates moved to the middle of their registers as ``ICGx4``, memory buffers beside their leaf
     - 364.7
     - 300.4
     - 64.4
     - 4,718
   * - e6
     - e5 with clusters of 30 within 80 um
     - 360.5
     - 310.6
     - 49.9
     - 4,557
   * - e7
     - e6 with all gates in one macro cluster
     - 360.6
     - 275.7
     - 84.9
     - 5,429
   * - e14
     - e6 with each gate split into copies of at most 300 registers
     - 344.7
     - 289.4
     - 55.3
     - 4,878

Setting ``-delay_buffer_derate`` to 0.5 or 0.01 left the repair log of e6
unchanged, and ``-no_insertion_delay`` left −258 ps of FF hold before repair, so
both were stopped. Buffers every 30 um (``-distance_between_buffers``) gave
366.6 ps.

Causes
------

The tree builder puts the clock gates on a tree of their own and pads the
other branches with delay buffers until every register matches the slowest
gated branch. In the base tree the slowest branch went through an ``ICGx1``
that drove 85 um of wire to the root of its own tree (88 ps), and the register
trunk carried seven delay buffers in e3. Moving each gate to the middle of its
registers and sizing it up removed that.

The slowest branch was then the fold engine's gate, whose 613 registers span
the die's height. Its tree stopped after one level with a star of 14 leaves
over 75 um::

  clkbuf_leaf_9_fold.datapath_clock     BUFx12_ASAP7_75t_SL  fanout 31  arr 348.1
  clkbuf_1_0_0_fold.datapath_clock      BUFx8_ASAP7_75t_SL   fanout 14  arr 262.2
  fold.datapath_gate.icg                ICGx4_ASAP7_75t_SL   fanout  2  arr 189.7

Its gate was the only one without delay buffers ahead of it, so every other
register was padded to it. Splitting each gate into copies over compact groups
(recursive halves across the longer side, at most 300 registers) shortened the
gated trees, and insertion fell below the 350 ps target.

TX lanes
--------

In the trials before e12 one lane (``tx0_data[31]``) was 40 ps late, because
the scan chain's next flop lay far away and its wire loaded the lane
register's output (8.9 fF, 107.6 ps clock to output against 71.5). Each lane
now drives its scan successor through a buffer of its own, and every lane
register, inverter and output buffer is lined up beside its pin. With the
forwarded clock's last buffer one size below the lanes', every lane passes at
both corners (e14)::

  tx0_data[0]   slow  428.5  426.4  436.6  -10.3  2.2   6.0  PASS
  tx0_data[0]   fast  276.3  276.4  282.2   -5.9  7.7  17.8  PASS
  tx_fclk0      slow  lane to lane skew 4.8 ps, limit 50 ps   PASS

The window left by 38 ps of uncertainty and the 5% derates on about 430 ps of
clock path is only about 8 ps wide at SS, so the routed figures decide.

Not run
-------

The memories were judged apart and reach 355.6 ps at SS in e14, 41.5 ps over
the registers' mean. The trees were not routed in these trials.

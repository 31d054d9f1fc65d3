First full pass to GDS
======================

This run took the committed RTL (with the TX frame registers kept apart) from
synthesis to GDS with the clock tree of trial e14 (runs/cts-01.rst). The flow
ran at 8 threads, the clock stage at 3, on commits 9eb41b6 to 2c8d7aa; only the
ECO stage and the GDS changed after routing.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS / TNS ps
     - SS hold ps
     - FF setup ps
     - FF hold WNS / TNS ps
     - other
     - time
   * - placement
     - −115.9 / −5,862 (TX lanes with ideal clocks)
     -
     -
     -
     - 52,484 cells, 7,304 um², 54.6%
     - 6 min
   * - clock tree, placement parasitics
     - +14.6 / 0
     - +9.1
     - +193.7
     - +1.1 / 0
     - 4,878 hold buffers
     - 5 min
   * - global route
     - −1.0 / −1.0
     - +14.4
     - +197.3
     - −3.4 / −9.0
     - overflow 0, 13.4% of tracks
     - 23 min
   * - detailed route and fill, extracted
     - +4.9 / 0
     - −7.0 / −38.5
     - +198.6
     - −5.6 / −70.1
     - 0 router violations, 348,155 um of wire, 572,486 vias
     - 57 min

The clock and TX reports on the final database, with parasitics extracted by
the platform's rules, written to a SPEF and read back, one corner a session::

  core_clk  slow   *                6038        328.0        274.7       53.3     PASS
  core_clk  slow   memories           20        334.3        293.1      +36.6        -
  rx_clk    slow   rx.capture*        32         87.0         82.2        4.8     PASS
  core_clk  fast   *                6038        229.6        185.6       44.0     PASS
  tx0_data[0]   slow       390.3     388.2     397.8      -9.6       1.6       6.8     PASS
  tx0_data[0]   fast       251.8     251.9     258.0      -6.2       7.7      17.4     PASS
  tx_fclk0      slow   lane to lane skew 5.4 ps, limit 50 ps     PASS

A first reading without the SPEF read back gave 232 ps of insertion, because
extraction alone leaves the timer with no wire load; the reports now read the
SPEF. Insertion on the routed tree is still 17 ps below the placement
estimate. The design report gives 58,957 cells without fill and taps, 31.8% of
the core outside the macros (56.1% with the macros), SLVT 1.6% of cells and
34.5% of the core width reserved on M7.

ECO
---

The ECO found 137 hold endpoints and inserted 136 buffers, but its detailed
route stopped twice::

  [ERROR DRT-1231] Pin cal.correction\[1\]\[12\]$_SDFFCE_PN0P_/SE does not have access point

The first attempt had extracted parasitics in the same session, which dropped
the router's patches, so the router also reported hundreds of broken nets. The
extraction now runs in a session of its own, and new cells keep a free site on
each side, yet the same pin lost its access point. That pin's net (scan_en)
was not touched by the repair. The final database of this run is therefore
the routed one, written by the ECO stage with ``ECO_REPAIR=0``, and its hold
misses stand in signoff/pending.

The clock gate copies were named like their output nets, so the first
sign-off netlist would not read (``Cannot add cell ... because a signal with
the same name was already created``). The ECO stage now renames such nets.

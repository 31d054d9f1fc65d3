Release 1.2
===========

Release 1.2 hands the block to chip integration in place of release 1.1
(commit cf3e12a). Its database is signoff-08's (see signoff-08.rst): ``make
signoff`` of a clean clone of cf77e3d with an empty build folder, run once
from start to end with no stop and no change in its checkout. Later commits
change only records and documents. It keeps the function, the testbench,
every budget and every hold margin of release 1.1, and cuts the hold buffers
from 7,493 to 1,651 (runs/hold-01.rst).

What was run
------------

1. ``make signoff THREADS=12 SIGNOFF_RUN_ARGS="--record -j 12"``, as
   signoff-08.rst describes. Its sign-off step gave SIGNOFF PASS (28
   checks). Of its own checks seven passed and the integration check failed
   at SS, so ``make signoff`` ended with "8 passed, 1 failed".
2. ``signoff run signoff/bwf.toml --release -j 8`` on the same database and
   views, in the same checkout, with its own output folder, started once the
   flow step had ended and ran beside step 1's sign-off run.

Release run
-----------

``signoff run signoff/bwf.toml --release -j 8`` ended in 5,030 s:

.. code-block:: text

   SIGNOFF PASS bwf: 29 passed; not applicable: frozen, antenna, rebuilt,
     levels, faults

Under the release bars every check passed: lock, size, structure, design,
crossings, equiv, placement, grid, lvs, macros, bench (13 of 13),
parasitics, electrical, corners, slack, constrained, clocks, exceptions, sdc,
coverage, gatesim, routing, drc, power, rtl, mutants, ir, goals, and record
(20 of 20 figures within its bound of runs/signoff.csv, which step 1 renewed
in that checkout). Its figures are those of step 1's sign-off run, which
signoff-08.rst and the README's table give.

Hand-off views
--------------

``make gds views`` (both steps of ``make signoff``) writes them from
``build/bwf/6_final.odb``; doc/integration.rst says how to use each. The
files of this run:

.. list-table::
   :header-rows: 1

   * - file
     - what it is
     - bytes
     - SHA-256, first 16 digits
   * - ``build/bwf/6_final.gds``
     - layout, cells merged from the kit's GDS
     - 108,497,496
     - c1aa61ad6428dd89
   * - ``build/views/bwf.lef``
     - abstract: 289.44 x 144.72 um, 302 signal pins, VDD and VSS
     - 55,524
     - b159e89e9515f100
   * - ``build/views/bwf_slow.lib``
     - timing model at SS
     - 229,836
     - 7442a87a7f21548b
   * - ``build/views/bwf_fast.lib``
     - timing model at FF
     - 229,275
     - b399e93f7b6c16b9
   * - ``build/views/bwf.v``
     - final netlist
     - 6,592,538
     - 969b79518cf4d684
   * - ``build/views/bwf.spef``
     - parasitics of the final database
     - 94,212,287
     - d4cca29b01d677a6
   * - ``build/views/bwf_slow.sdc``, ``bwf_fast.sdc``
     - the block's functional constraints as each view's session wrote them
     - 169,407; 171,387
     - d10961c72578d512; f7f557ef731a38e1
   * - ``build/views/bwf_pins.txt``
     - pin order
     - 18,348
     - 571004b80067e22c

The abstract and the pin order are byte-identical to release 1.1's. The
``apb_clk`` tree is now 303 ps deep at SS and 174 ps at FF, which
doc/integration.rst gives. The
integration check read the LEF and both Liberty files with the two black
boxes in the small top netlist of ``tests/integration``, one corner a
session. At both corners the abstract matches the GDS and the pin order, and
the model's lane arrivals lie within 1 ps of the block's own.

Per-lane report
---------------

``make lane-report`` on the release database, one session a corner; the
tables are runs/signoff-08-lanes-ss.txt and runs/signoff-08-lanes-ff.txt.

.. list-table::
   :header-rows: 1

   * - group
     - SS: worst lane
     - SS: lane to lane skew
     - FF: worst lane
     - FF: lane to lane skew
   * - ``tx_fclk0``
     - ``tx0_data[27]``, 2.6 ps of window slack
     - 4.8 ps
     - ``tx0_data[30]``, 8.2 ps
     - 2.9 ps
   * - ``tx_fclk1``
     - ``tx1_data[0]``, 2.3 ps of window slack
     - 4.2 ps
     - ``tx1_data[0]``, 7.6 ps
     - 2.7 ps
   * - ``rx_clk``
     - ``rx_data[24]``, 112.9 ps of capture margin
     - spread of the setup requirement 34.3 ps
     - ``rx_data[24]``, 135.7 ps
     - 18.6 ps

Every lane is inside its budget at SS and FF.

Open and checked
----------------

* The integration check fails at SS on the DAC's hold side: every TX lane
  misses it, worst −14.8 ps from the block's earliest arrivals and −9.0 ps
  on the model, because the forwarded clocks are high 507 ps of 941 ps at
  the pins; at FF every lane meets the DAC with 19.0 ps or more. The row
  stands in signoff/pending with three attempts and its cause.
* Shift hold at SS is 0.6 ps below release 1.1's (+16.4 ps against +17.0).
* The RX FIFO's shift-mode paths from ``rx_clk`` into ``core_clk`` keep about
  650 hold buffers (runs/hold-01.rst, What limits it).
* The memories have only a typical timing view, so their paths, the hold
  buffers on their inputs, their power and the IR drop are estimates.
* ``make eco-check-test`` on this database passed in about 12 minutes: the setup
  damage reached −1,128.1 ps at SS in one round, the hold damage −76.0 ps at
  FF, and the check caught each damaged copy and the missing SPEF and
  database.

Release 1.1
===========

Release 1.1 (commit cf3e12a) hands the block to chip integration in place of
release 1.0. Its database is signoff-07's (see signoff-07.rst): ``make
signoff`` of a clean clone of 266fea8 with an empty build folder, run once
from start to end with no stop and no change in its checkout. Later commits change only records,
documents, signoff/pending and the ECO check's negative test.

Release 1.0 (commit 36764a7) is left as it was. Its database came from a
continued run (signoff-06), and a clean rebuild of 36764a7 on another machine
of the same kind missed setup at SS by 0.2 ps (SIGNOFF FAIL, slack 44 of 45
items). runs/repeat-01.rst gives why two runs of one flow differed.

What was run
------------

1. ``make signoff THREADS=12 SIGNOFF_RUN_ARGS="--record -j 12"``, as
   signoff-07.rst describes. Its sign-off step gave SIGNOFF PASS (28
   checks, 3,449 s). Of its own checks seven passed and the integration
   check failed at SS, so ``make signoff`` ended with "8 passed, 1 failed".
2. ``signoff run signoff/bwf.toml --release -j 6`` on the same database and
   views, in the same checkout, with its own output folder, started once the
   flow step had ended and ran beside step 1's sign-off run.

Release run
-----------

``signoff run signoff/bwf.toml --release -j 6`` ended in 5,950 s:

.. code-block:: text

   SIGNOFF PASS bwf: 29 passed; not applicable: frozen, antenna, rebuilt,
     levels, faults

Under the release bars every check passed: lock, size, structure, design,
placement, lvs, equiv, grid, crossings, parasitics, electrical (13 of 13),
slack (45 of 45), corners, exceptions, constrained, clocks, sdc, bench (13 of
13), macros, power, routing, coverage, gatesim (16 of 16), ir, rtl, drc,
mutants, goals, and record (20 of 20 figures within its bound of
runs/signoff.csv, which step 1 renewed in that checkout). The project lists
no extra bench and no fault, so the release bars judged the same benches as
step 1. Its figures are those of step 1's sign-off run, which the README's
table gives.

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
     - 110,564,398
     - fcd06b613b8cf927
   * - ``build/views/bwf.lef``
     - abstract: 289.44 x 144.72 um, 302 signal pins, VDD and VSS
     - 55,524
     - b159e89e9515f100
   * - ``build/views/bwf_slow.lib``
     - timing model at SS
     - 229,553
     - 860ea141b715a064
   * - ``build/views/bwf_fast.lib``
     - timing model at FF
     - 229,063
     - 99081134b5805bae
   * - ``build/views/bwf.v``
     - final netlist
     - 7,047,149
     - 7448749958c998dc
   * - ``build/views/bwf.spef``
     - parasitics of the final database
     - 98,075,053
     - db047f6ae9be7a0f
   * - ``build/views/bwf_slow.sdc``, ``bwf_fast.sdc``
     - the block's functional constraints as each view's session wrote them
     - 171,387; 171,387
     - b4e0bccad51f57bf; 0047436a40212532
   * - ``build/views/bwf_pins.txt``
     - pin order
     - 18,348
     - 571004b80067e22c
   * - ``views/fiber_dac.*``, ``views/fiber_adc.*``
     - black-box views of the DAC and ADC that the lanes face (committed)
     - -
     - -

The abstract and the pin order are byte-identical to release 1.0's. Each
timing view was written in a session of its own corner. The integration check
read the LEF and both Liberty files with the two black boxes in the small top
netlist of ``tests/integration``, under the top constraints of
doc/integration.rst, one corner a session. At both corners the abstract
matches the GDS in size, pin shapes (448) and labels, and the pin order (302
pins), and the model's lane arrivals lie within 1 ps of the block's own.

Per-lane report
---------------

``make lane-report`` on the release database, one session a corner; the
tables are runs/signoff-07-lanes-ss.txt and runs/signoff-07-lanes-ff.txt,
whose headers name their generator (flow/checks/lane_report.tcl). TX lanes are
judged against the ±40 ps window around their group's forwarded clock at the
pins, RX lanes by their capture margin against ``rx_clk``.

.. list-table::
   :header-rows: 1

   * - group
     - SS: worst lane
     - SS: lane to lane skew
     - FF: worst lane
     - FF: lane to lane skew
   * - ``tx_fclk0``
     - ``tx0_data[2]``, 2.9 ps of window slack
     - 4.4 ps
     - ``tx0_data[31]``, 8.3 ps
     - 2.9 ps
   * - ``tx_fclk1``
     - ``tx1_data[0]``, 2.0 ps of window slack
     - 4.6 ps
     - ``tx1_data[0]``, 7.4 ps
     - 3.1 ps
   * - ``rx_clk``
     - ``rx_data[29]``, 115.9 ps of capture margin
     - spread of the setup requirement 31.9 ps
     - ``rx_data[29]``, 137.7 ps
     - 17.0 ps

Every lane is inside its budget at SS and FF.

Open
----

* The integration check fails at SS on the DAC's hold side: every TX lane
  misses it, worst −15.4 ps from the block's earliest arrivals and −9.6 ps
  on the model, because the forwarded clocks are high 507.9 ps of 941 ps at
  the pins; at FF every lane meets the DAC with 17.4 ps or more. The row
  stands in signoff/pending with three attempts and its cause, and
  doc/integration.rst gives the top's choices. The DAC view is the project's
  own, since no document gives the DAC's window.
* Hold margins and the IR drop are smaller than release 1.0's, though they
  pass: shift hold at FF +2.9 ps (was +7.6), func hold at FF +6.2 ps (was
  +8.2), IR drop on VSS 2.58% (was 2.31%). No run examined why.
* The memories have only a typical timing view, so their paths, the hold
  buffers on their inputs, their power and the IR drop are estimates.
* ``make eco-check-test`` on this database first failed, because its setup
  damage left +23.7 ps. Once the damage also delayed the launch clock and
  went on over further paths, the test passed (eco-check-01.rst): the check
  caught each damaged copy.

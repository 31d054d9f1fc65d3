Release 1.3
===========

Release 1.3 is release 1.2's routed database plus one functional ECO, the TX
saturation count and its interrupt (the specification's section TX saturation
count). Its database is the ECO database of signoff-09 (see signoff-09.rst):
``make signoff`` of a clean clone of 790fd36 with an empty build folder, run
once from start to end with no stop and no change in its checkout. Later
commits change only records and documents. rtl/, tb/ and model/ are as in
release 1.2 (``git diff cf77e3d -- rtl tb model`` is empty), so ``make``
rebuilds release 1.2's database, and did so byte for byte in that run.

What was run
------------

1. ``make signoff THREADS=12 SIGNOFF_RUN_ARGS="--record -j 6"
   SATURATION_SIGNOFF_ARGS="--record -j 7"``, as signoff-09.rst describes.
   signoff/bwf.toml gave SIGNOFF PASS (28 checks) on release 1.2's rebuilt
   database; signoff/bwf_saturation.toml gave SIGNOFF PASS (29 checks) on the ECO
   database. Of its own checks on the ECO database seven passed and the
   integration check failed at SS, as in release 1.2.
2. ``signoff run signoff/bwf_saturation.toml --release -j 7`` on the same
   database and views, in the same checkout, with its own output folder. It
   started once step 1 had written the ECO's GDS and views and its sign-off
   run had finished the rtl check (a development run of the same check had
   failed once under heavy load, runs/eco-saturation-01.rst), and ran beside
   the rest of step 1's sign-off run.

Release run
-----------

``signoff run signoff/bwf_saturation.toml --release -j 7`` started at 18:23
and ended in 4,985 s:

.. code-block:: text

   SIGNOFF PASS bwf_saturation: 30 passed; not applicable: antenna, rebuilt,
     levels, faults

Under the release bars every check passed: lock, size, structure, design,
frozen (7 of 7), parasitics, electrical, slack, corners, lvs, grid,
placement, crossings, equiv, exceptions, constrained, clocks, sdc, bench (15
of 15), macros, coverage, power, routing, ir, gatesim (20 of 20), rtl (7 of
7), drc, mutants, goals (6 of 6), and record (20 of 20 figures within their
bound of runs/signoff.csv, whose bwf_saturation rows step 1 wrote in that
checkout). Its figures are those of step 1's sign-off run, which
signoff-09.rst and the README's table give. A clean clone of 7f89ab5 with an
empty HOME passed ``.ci/run`` (6 of 6, 1,159 s) beside it.

Hand-off views
--------------

``make saturation-gds saturation-views`` (steps of ``make signoff``) writes
them from ``build/bwf_saturation/6_final.odb``; doc/integration.rst says how
to use each. The files of this run:

.. list-table::
   :header-rows: 1

   * - file
     - what it is
     - bytes
     - SHA-256, first 16 digits
   * - ``build/bwf_saturation/6_final.gds``
     - layout, cells merged from the kit's GDS
     - 109,385,934
     - ffca68174c848318
   * - ``build/views_saturation/bwf.lef``
     - abstract: 289.44 x 144.72 um, 302 signal pins, VDD and VSS
     - 55,524
     - b159e89e9515f100
   * - ``build/views_saturation/bwf_slow.lib``
     - timing model at SS
     - 229,836
     - a1bd836c98435650
   * - ``build/views_saturation/bwf_fast.lib``
     - timing model at FF
     - 229,272
     - 070f6d2dcccb2fa9
   * - ``build/views_saturation/bwf.v``
     - final netlist
     - 6,634,830
     - 8d5c14d75d14c7db
   * - ``build/views_saturation/bwf.spef``
     - parasitics of the final database
     - 95,597,161
     - 556ff0e28919e05a
   * - ``build/views_saturation/bwf_slow.sdc``, ``bwf_fast.sdc``
     - the block's functional constraints as each view's session wrote them
     - 169,525; 171,865
     - 8decb304704b1a61; a461b89fb12b2bc8
   * - ``build/views_saturation/bwf_pins.txt``
     - pin order
     - 18,359
     - a2f2825ea14cc290

The abstract is byte-identical to release 1.2's, and the pin order file
differs from release 1.2's only in its first line, which names the database.
The integration check read the LEF and both Liberty files with the two black
boxes in the small top netlist of ``tests/integration``, one corner a
session. At both corners the abstract matches the GDS (448 pin shapes) and the
pin order, and the model's lane arrivals lie within 1 ps of the block's own.

Per-lane report
---------------

``make lane-report`` on the ECO database, one session a corner; the tables
are runs/signoff-09-lanes-ss.txt and runs/signoff-09-lanes-ff.txt.

.. list-table::
   :header-rows: 1

   * - group
     - SS: worst lane
     - SS: lane to lane skew
     - FF: worst lane
     - FF: lane to lane skew
   * - ``tx_fclk0``
     - ``tx0_data[27]``, 2.5 ps of window slack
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

Every lane is inside its budget at SS and FF, with release 1.2's figures.

Open and checked
----------------

* The integration check fails at SS on the DAC's hold side, as in release
  1.2: worst −14.8 ps from the block's earliest arrivals and −9.0 ps on the
  model (``tx0_frame``), the forwarded clocks high 507 ps of 941 ps at the
  pins; at FF every lane meets the DAC with 18.9 ps or more (release 1.2:
  19.0 ps). The row stands in signoff/pending with its three attempts and
  cause.
* The ``[frozen]`` table lists the 240 swept gates under ``except`` beside
  the 23 new flops; the ask for the ECO wanted only the new flops there
  (runs/eco-saturation-01.rst, section Frozen layout).
* The worst ``core_clk`` path at SS is now the APB read path into
  ``read_data``, +6.4 ps, below the 15 ps at which the ECO's repair aims;
  the matrix's worst path lost 1.5 ps (+37.8 ps).
* Chain 0 took 20 of the 23 new flops and shifts 454 flops, against at most
  435 in the other chains.
* ``make hold-buffers`` was not run on the ECO database; the ECO added 21
  shift hold buffers and 16 hold and slew buffers to release 1.2's 1,651.
* The rtl check failed once in a development run under heavy load and passed
  on the same database and RTL when run alone (runs/eco-saturation-01.rst).
* The patched bench's runs take about 40 to 44 s each, above the 40 s guide;
  RX and APB resets in the middle of a count are not tested; the bench's
  exact-edge collision checks rely on ``s_axis_tready`` following
  ``CTRL.STREAM_EN`` one edge later, which the specification does not state.
* The memories have only a typical timing view, so their paths, the hold
  buffers on their inputs, their power and the IR drop are estimates.

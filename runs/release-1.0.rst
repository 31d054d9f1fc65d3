Release 1.0
===========

Release 1.0 (commit 36764a7) hands the block to chip integration. Its
database is signoff-06's (see signoff-06.rst): ``make signoff`` of a clean
clone of bd2a8f8, continued in the same checkout at 3c4f41c, whose flow gives
every figure. Later commits change only records, documents and signoff/pending.

What was run
------------

1. ``make signoff THREADS=12 SIGNOFF_RUN_ARGS="--record -j 12"``, as
   signoff-06.rst describes. Its sign-off step gave SIGNOFF PASS (28
   checks, 2,956 s). Of its own checks, six passed and the integration check
   failed at SS, so ``make signoff`` ended with exit status 1.
2. ``signoff run signoff/bwf.toml --release -j 6`` on the same database and
   views, in the same checkout, with its own output folder, started once the
   flow step had ended and ran beside step 1's sign-off run.

Release run
-----------

``signoff run signoff/bwf.toml --release -j 6`` ended in 4,974 s:

.. code-block:: text

   SIGNOFF PASS bwf: 29 passed; not applicable: frozen, antenna, rebuilt,
     levels, faults

Under the release bars every check passed: lock, size, structure, design,
crossings, lvs, placement, equiv, bench (13 of 13), grid, coverage, macros,
rtl, power, parasitics, electrical, slack (45 of 45), corners, ir, routing,
exceptions, constrained, clocks, sdc, gatesim (16 of 16), drc, mutants,
goals, and record (20 of 20 figures within 2% of runs/signoff.csv, as step 1
had renewed it in that checkout). The project lists no extra bench and no
fault, so the release bars judged the same benches as step 1.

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
     - 109,893,678
     - 99392e75266dd047
   * - ``build/views/bwf.lef``
     - abstract: 289.44 x 144.72 um, 302 signal pins, VDD and VSS
     - 55,524
     - b159e89e9515f100
   * - ``build/views/bwf_slow.lib``
     - timing model at SS
     - 229,574
     - 193457c234c8a6eb
   * - ``build/views/bwf_fast.lib``
     - timing model at FF
     - 228,918
     - b2bf2f6c34a51d12
   * - ``build/views/bwf.v``
     - final netlist
     - 7,007,768
     - 1f04ad3602f38655
   * - ``build/views/bwf.spef``
     - parasitics of the final database
     - 97,054,808
     - bb25091c2a61930f
   * - ``build/views/bwf_slow.sdc``, ``bwf_fast.sdc``
     - the block's functional constraints as each view's session wrote them
     - 168,931; 168,751
     - a2561cd835b87416; 5030a7992bbf3d32
   * - ``build/views/bwf_pins.txt``
     - pin order
     - 18,348
     - 571004b80067e22c
   * - ``views/fiber_dac.*``, ``views/fiber_adc.*``
     - black-box views of the DAC and ADC that the lanes face (committed)
     - -
     - -

Each view was written in a session of its own corner. The integration check
read the LEF and both Liberty files with the two black boxes in the small top
netlist of ``tests/integration``, under the top constraints of
doc/integration.rst, one corner a session. At both corners the abstract
matches the GDS in size, pin shapes (448) and labels, and the pin order (302
pins), and the model's lane arrivals lie within 1 ps of the block's own.

Per-lane report
---------------

``make lane-report`` on the release database, one session a corner; the
tables are runs/signoff-06-lanes-ss.txt and runs/signoff-06-lanes-ff.txt,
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
     - ``tx0_data[26]``, 2.1 ps of window slack
     - 5.2 ps
     - ``tx0_data[26]``, 8.1 ps
     - 3.0 ps
   * - ``tx_fclk1``
     - ``tx1_data[0]``, 1.6 ps of window slack
     - 4.8 ps
     - ``tx1_data[0]``, 7.3 ps
     - 3.0 ps
   * - ``rx_clk``
     - ``rx_data[29]``, 113.8 ps of capture margin
     - spread of the setup requirement 23.5 ps
     - ``rx_data[29]``, 136.3 ps
     - 12.5 ps

Every lane is inside its budget at SS and FF.

Figures against the README
--------------------------

The README's table takes every figure from signoff-06 and its release run:
setup, hold, IR drop, power, area, coverage and mutants from the sign-off
run's report (runs/signoff.csv holds the recorded ones), the lanes, clocks,
utilization and the integration check from the own checks of the same
``make signoff``. The release run's report gives the same figures as step 1's
sign-off run: setup +1.6 / +5.8 / +7.3 ps and hold +3.8 / +10.8 / +8.2 ps in
func at SS / TT / FF, shift hold +17.6 / +12.8 / +7.6 ps, IR drop 2.31%,
134.6 mW, 8,181 um² of cells, 61,138 cells, coverage 99.7% and 98.5%, mutants
96.7% and 80%, and 265.67 Msps. Each equals the README's figure.

Open
----

* The integration check fails at SS on the DAC's hold side: every TX lane
  misses it, worst −16.4 ps from the block's earliest arrivals and −10.6 ps
  on the model, because the forwarded clocks are high 509.0 ps of 941 ps at
  the pins; at FF every lane meets the DAC with 17.9 ps or more. The row
  stands in signoff/pending with three attempts and its cause, and
  doc/integration.rst gives the top's choices. The DAC view is the project's
  own, since no document gives the DAC's window.
* The memories have only a typical timing view, so their paths, the hold
  buffers on their inputs, their power and the IR drop are estimates.
* The database comes from a ``make signoff`` that was continued in its
  checkout after the ECO's fix, not from one uninterrupted clean run.

eco-check-01: the ECO check on signoff-06's database
=====================================================

Since 99fac7d the ECO's check of its routed result (``flow/scripts/eco_check.tcl``,
the last two steps of the ``eco`` stage) fails the stage, and with it the
flow, when a setup or hold worst slack is negative at SS or FF, or when any
pin misses its slew or capacitance limit, in the mode it checks. It also
fails on a missing or empty database or SPEF, on a worst slack it cannot
read, on a corner with no path, and on a line of the violator report that it
cannot parse. It prints every figure it judges and writes them to
``reports/6_final_<mode>_check.txt``. The TX lanes stay out of its func
check, as in the ECO: with both corners in one session a forwarded clock's
latency mixes them, so the TX skew report and the lane report judge the lanes
one corner at a time.

``make eco-check-test`` (``flow/checks/tests/eco_check.sh``) runs the check
on the final database and on damaged copies, and fails if any outcome
differs from the one expected. It ran on a copy of signoff-06's
``6_final.odb`` and ``6_final.spef`` with the constraints of 36764a7, since
the constraints of 99fac7d name registers that signoff-06's netlist lacks
(with them the check stopped on FLW-0021, as it must). 4 threads, 679 s, exit
status 0:

.. list-table::
   :header-rows: 1

   * - input
     - exit
     - outcome
   * - signoff-06, func
     - 0
     - SS setup +12.1, hold +28.9 ps; FF setup +185.6, hold +8.2 ps; no slew or
       capacitance miss: passed
   * - signoff-06, shift
     - 0
     - SS +794.8 / +16.1 ps; FF +880.3 / +6.8 ps; no miss: passed
   * - data cells of the worst SS setup path set to their weakest master
     - 1
     - ``func mode FAILED: slow setup -632.5 ps, slow slew 27 misses``
   * - clock buffers before the capture register of the worst FF hold path
       set to HB4xp67
     - 1
     - ``func mode FAILED: slow setup -70.2 ps, slow hold -312.9 ps, fast hold -171.6 ps``
   * - SPEF missing
     - 1
     - ``func mode FAILED: missing .../no_spef/6_final.spef``
   * - database missing
     - 1
     - ``func mode FAILED: missing .../no_odb/6_final.odb``

The damaged copies change only masters, so the nets and the SPEF still
apply; the damage script confirms each miss in its own session before it
writes the copy. Outside the test, the check also failed when run with only
the SS corner loaded (``stopped: corners slow instead of slow and fast``).

On signoff-07's database (release 1.1), ``make eco-check-test`` (4 threads,
after the release run) failed, and stays in as a listed miss: the check
passed on the undamaged database (func 161 s, shift 118 s), but the setup
damage set only two data cells of the worst SS path to weaker masters
(``_62865_`` NAND2x1 to NAND2xp33, ``_62898_`` AND3x2 to AND3x1), which left
+23.7 ps of the +34.4 ps, so the damage script stopped with "no setup miss"
and no damaged copy was checked. The damage needs to reach a miss on a
database with more setup slack; the check itself was not at fault here.

The damage then became stronger, and the test passed on both databases.
The damage now also delays the launch: the run of buffers next to the launch
register on the launch clock path, where the capture clock does not pass,
goes to HB4xp67. The damage goes on to the next worst of the 50 worst
endpoints, skipping paths found to have nothing left to damage, for up to ten
rounds, until setup misses.

- On signoff-07's database, in that run's own checkout of 266fea8 with the
  new damage script (``make eco-check-test THREADS=4``, 636 s, exit status
  0):

  - Good func and shift both passed.
  - The setup damage reached −402.4 ps after seven rounds (the first left
    +9.9 ps) and was caught: ``func mode FAILED: slow setup -402.4 ps, slow
    hold -275.3 ps, slow slew 44 misses, ...``.
  - The hold damage (nine capture clock buffers, FF hold −593.8 ps) was
    caught.
  - A missing SPEF and a missing database were each caught.
- On signoff-06's database (595 s, exit status 0), the test ran with the
  constraints of 36764a7 and a version of the script one change earlier.
  Its first round is the same code as the final one, and there the first
  round already missed: 6 data cells and 9 launch clock buffers took setup to
  −1,813.0 ps, and the check caught it. The hold, missing-SPEF and
  missing-database cases were caught as before.

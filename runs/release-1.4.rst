Release 1.4
===========

Release 1.4 builds release 1.3's saturation count from the sources and
carries 648 spare cells in 27 islands in its base layers (the plan, sections
Saturation count and Spare cells). Its candidate database is signoff-10's
(runs/signoff-10.rst): ``make signoff`` of a clean clone of 25b59af with an
empty build folder, run once from start to end with no stop and no change.

Release 1.4 is not signed off at every target. signoff-10's database holds
2,225 hold buffers, 1,140 of them on memory inputs, against the release's
budget of 1,900 and 500. The fix, c35e18e, came after signoff-10 and has run
only to global route (runs/spares-01.rst, spares-01d), so the release needs
one more full run and release run. Every other target is met in signoff-10,
and the integration check's row stays open as in releases 1.1 to 1.3.

What was run
------------

1. ``make signoff THREADS=8 SIGNOFF_RUN_ARGS="--record -j 7"``, as
   signoff-10.rst describes: SIGNOFF PASS (28 checks), own checks 10 of 11
   (the integration check fails at SS), and the ``bwf`` rows of
   runs/signoff.csv renewed.
2. ``signoff run signoff/bwf.toml --release -j 14`` on the same database and
   views, in the same checkout, with its own output folder. A first start
   with ``--record`` added stopped at once ("CI and releases compare figures
   with the record; write it in a run of your own"), since step 1 had
   written the record.

Release run
-----------

``signoff run signoff/bwf.toml --release -j 14`` started at 02:07 and ended
in 3,348 s:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bwf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars every check passed: lock, size, design, structure,
crossings, equiv, lvs, grid, placement, macros, bench (15 of 15),
parasitics, electrical, corners, slack, rtl (7 of 7), constrained, clocks,
sdc, exceptions, coverage, drc, routing, power, gatesim (20 of 20), mutants,
ir, goals and record (20 of 20 figures within their bound of
runs/signoff.csv, whose ``bwf`` rows step 1 wrote in that checkout). Its
figures are those of step 1's sign-off run, which signoff-10.rst and the
README's table give. A clean clone of 7d0dbbe with an empty HOME passed
``.ci/run`` (5 of 5, 1,472 s) beside it.

Hand-off views
--------------

``make views`` and ``make spare-report`` (steps of ``make signoff``) write
them from ``build/bwf/6_final.odb`` to ``build/views/``; doc/integration.rst
says how to use each. ``bwf_spares.txt`` is new in this release. The abstract
LEF and the pin order are release 1.3's but for their header lines.

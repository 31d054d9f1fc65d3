repeat-01: why two runs of one flow differed
=============================================

A clean rebuild of release 1.0 (36764a7) on another machine of the same kind
missed setup by 0.2 ps, and its ECO differed from signoff-06's: the shift
pass changed 303 cells and routed clean in one session (signoff-06: 311
cells, three sessions), and the functional pass started from −5.5 ps at SS
(signoff-06: −17.4 ps). That run's databases are not on this machine, so
this record compares runs made here. Every run below used ``THREADS=12``
unless it says otherwise.

Stamps and databases
--------------------

``flow/scripts/stage.sh`` stamps each stage with a hash of its inputs'
content and settings, the previous stage's database among them. Two runs
whose stamps agree at a stage started it from byte-identical inputs, so the
first stage whose stamp agrees and whose output differs is the one that
does not repeat.

.. list-table:: Release 1.0's flow, run three times on this machine
   :header-rows: 1

   * - stage
     - signoff-06 (clean clone of bd2a8f8)
     - clean clone of 36764a7, 2026-12-25 17:09
     - signoff-05 (e5917a1, continued)
   * - synthesis to placement
     - stamps equal, outputs byte-identical (``1_synth.v`` to ``4_place.odb``)
     - as signoff-06
     - as signoff-06
   * - tree (``5_cts.odb``)
     - same stamp as the clone of 36764a7; three cells mirrored otherwise
     - stage report equal to signoff-06's
     - other flow files, same database as the clone of 36764a7
   * - shift hold and global route
     - reports equal to the clone's to 0.1 ps; databases differ
     - same stamps as signoff-05
     - same stamps as the clone
   * - detailed route (``6_3_fill.odb``)
     - 13,391 violations after the first pass, clean after the fourth
       optimization pass, 352,756 um
     - 13,605, clean after the fourth, 352,758 um; byte-identical to signoff-05's
     - byte-identical to the clone's
   * - ECO shift pass
     - 311 cells changed, three route sessions
     - 291 cells changed (the run was stopped in its first route session)
     - 291 cells changed, one route session (its ECO scripts were older)
   * - ECO functional pass, worst setup at SS before repair
     - −17.4 ps (``apb.pilot_low_write``)
     - not reached
     - −7.1 ps

The tree stage of signoff-06 and of the clone of 36764a7 started from the same
stamp. Their databases differ in three instances only, each mirrored about
its vertical axis: ``_93301_`` (NAND2x1, R0 against MY), ``hold11074`` (R0
against MY) and ``hold7624`` (MX against R180). Every location, master and
connection is equal, and so is the stage report. Orientation after
legalization is set by ``optimize_mirroring``. From there on each stage
started from another database: hold repair at the next two stages named its
buffers in another order, detailed routing took another path (13,391
against 13,605 violations after the first pass), and the ECO's shift pass
changed 311 cells where the other run changed 291. The functional pass then
started from −17.4 ps at SS in signoff-06 and from −7.1 ps in signoff-05,
whose ECO scripts were older; the run on the other machine started from
−5.5 ps.

The same comparison shows what does repeat. The clone of 36764a7 and
signoff-05 reached the shift hold stage with the same tree database. From
there, global route, detailed route (12 threads, 2,562 s for the clone) and
the ECO's shift pass (291 cells) repeated, and ``6_3_fill.odb`` is
byte-identical in the two runs.

Cause and change
----------------

``optimize_mirroring`` does not repeat: with the same input at the same thread
count it flipped three cells of the tree stage one way in signoff-06 and the
other way in two other runs. A cell's orientation moves its pins, so every
later stage differed. The run on the other machine fits the same cause (a
third shift pass of 303 cells), but without its databases the first stage at
which it differed cannot be named.
99fac7d takes ``optimize_mirroring`` out of the placement, tree and shift
hold stages. The setup margin of 99fac7d (the plan, section Setup margin of
the flow) covers what such a change moves.

The flow of 99fac7d, run three times
------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - threads
     - stages up to global route
   * - clean clone of 99fac7d, ``make signoff``, stopped in the ECO (see
       signoff-07.rst)
     - 12
     - the reference
   * - clean clone of 99fac7d, ``make route``, at nice 10
     - 12
     - stamps equal and every database byte-identical
       (``6_1_global_route.odb`` sha256 ab47f204…)
   * - working copy with 99fac7d's flow files, which differed only in the ECO
       check that no stage up to routing reads
     - 8
     - stamps equal and every database byte-identical

The second 12-thread run was stopped in detailed routing, after its first
pass had left 12,952 violations, as in the other two runs. Detailed routing
of the 8-thread working copy (3,350 s, beside other runs) and of the
``make signoff`` run (3,154 s) went through the same violation counts after each pass
(12,952, 1,598, 953, 36, 1, 1, 0), and their ``6_2_route.odb`` (15fac4d1…)
and ``6_3_fill.odb`` (7e2dfd44…) are byte-identical. The working copy was
stopped in the ECO's shift pass, after it had changed 508 cells.

What a repeat holds for
-----------------------

On this machine, a stage given byte-identical inputs at 12 threads gave
byte-identical outputs in every case compared, except ``optimize_mirroring``
(above). With 99fac7d's flow, every stage up to detailed routing gave the
same databases at 8 threads as at 12. The ECO was not run twice with this
flow. No run on another machine was compared with
its databases, so the README claims a repeat only for this machine.

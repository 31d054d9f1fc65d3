signoff-09: make signoff of a clean clone of 790fd36 (release 1.3)
==================================================================

How it ran
----------

A clean clone of 790fd36 with an empty build folder ran

.. code-block:: text

   make signoff THREADS=12 SIGNOFF_RUN_ARGS="--record -j 6" \
     SATURATION_SIGNOFF_ARGS="--record -j 7"

from 13:07 on 2026-12-26, once from start to end with no stop and no change
in its checkout. (A first start of the same commit, from a clone that did not
lie beside the lock, was stopped in synthesis after a minute and removed.)
``make signoff`` rebuilt release 1.2's database, signed it off with
signoff/bwf.toml, applied the release 1.3 ECO (``make saturation-eco``, 8
threads whatever ``THREADS`` is), signed the ECO database off with
signoff/bwf_saturation.toml, ran the project's own checks on the ECO
database and wrote its views. ``signoff run signoff/bwf_saturation.toml
--release -j 7`` then ran in the same checkout on the same database, with its
own output folder, and gave SIGNOFF PASS (30 checks; release-1.3.rst).

Stage times of the base flow: synthesis 73 s, floorplan and grid 117 s,
global placement 246 s, placement 59 s, tree 370 s, shift hold 84 s, global
route 216 s, detailed route 1,867 s, ECO 4,366 s, GDS 27 s; the flow step
took 7,438 s. The ECO: patched synthesis 79 s, fine netlists 53 s, plan 44
s, the ECO stage 6,857 s (beside the sign-off run of the base), GDS 39 s.

Release 1.2's database, rebuilt
-------------------------------

Every database of the base flow is byte-identical to signoff-08's, from
``1_synth.v`` to ``6_final.odb`` (MD5 of ``6_final.odb``
0de2fc0fae6e7b09066d9a4b503b7e05); ``6_final.v``, ``6_final.def`` and the
scan chain report are identical too, and ``6_final.spef`` differs only in its
date line. ``signoff run signoff/bwf.toml --record -j 6`` ended in 5,462 s
with:

.. code-block:: text

   SIGNOFF PASS bwf: 28 passed; not applicable: frozen, antenna, rebuilt,
     levels, faults, record

Its 102 figures equal signoff-08's, the simulation time aside, so
runs/signoff.csv kept its bwf rows unchanged.

The ECO
-------

The ECO's plan (``eco_plan.json``) and the patched synthesis are
byte-identical to those of eco-sat-01b, and so is the ECO's final database:
MD5 of ``build/bwf_saturation/6_final.odb`` is
dcfa240707570e5d27ccaf22e3e1ffd9 in both runs, each at 8 threads, one from
the development checkout at 90251d2 on signoff-08's database and this one
from the clean clone. The ECO stage therefore repeats. Its log shows the same
steps as eco-sat-01b's (runs/eco-saturation-01.rst): 356 cells added and 240
swept in the patch, the no-access-point retry at
``cal.solver.work_i[29]``'s scan enable, 37 cells in the functional pass,
none in the hold pass and 21 in the shift pass.

The ECO's abstract (``build/views_saturation/bwf.lef``) is byte-identical to
release 1.2's (SHA-256 b159e89e9515f100...), and its pin order file differs
from release 1.2's only in the line that names the database.

Sign-off of the ECO database
----------------------------

``signoff run signoff/bwf_saturation.toml --record -j 7`` started when the
ECO's views were written and ended in 4,901 s with:

.. code-block:: text

   SIGNOFF PASS bwf_saturation: 29 passed; not applicable: antenna, rebuilt,
     levels, faults, record

record is not applicable because this run wrote the configuration's first 18
rows of runs/signoff.csv. Its figures equal those of the development run on
the same database (runs/eco-saturation-01.rst), the simulation time aside; rtl
passed 7 of 7 here, with the one point that rests on random runs as in
signoff-08 (``cal.solver.response_size[17]``).

- frozen 7 of 7: ports, pins, pin order and outline unchanged; placement and
  clock tree changed only where ``except`` lists (240 swept gates, 23 new
  flops); cells moved 0, added 459, resized 48, removed 240; nets routed
  again 1,577.
- goals 6 of 6: subcarrier rate 265.67 Msps, latency 9, die area 41,888
  um², cells moved 0 (at most 0), cells added 459 (at most 980), nets routed
  again 1,577 (at most 2,940).
- bench 15 of 15 and gate simulation 20 of 20 on the patched RTL and both
  netlists; coverage 99.73% of lines and 98.58% of branches; mutants 29 of 30,
  16 of 20 in control (the five survivors of signoff-08, none in patched
  logic).
- equiv 6 of 6 against the patched synthesis (6,501 registers); LVS, DRC (0
  violations, 71,352 markers in the stock rules that stock blocks break too),
  routing (0 violations), grid, IR and the timing group all pass.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-08 (release 1.2)
     - signoff-09, ECO database (release 1.3)
   * - func setup SS / TT / FF
     - +2.3 / +6.3 / +7.6 ps
     - +2.3 / +6.3 / +7.6 ps (TX lanes)
   * - worst ``core_clk`` setup at SS
     - +39.2 ps (matrix)
     - +6.4 ps (``apb.read_data[15]``); matrix +37.8 ps, the same path as before
   * - func hold SS / TT / FF
     - +3.7 / +10.7 / +8.2 ps
     - +3.6 / +10.7 / +8.3 ps
   * - shift setup SS / TT / FF
     - +804.1 / +859.4 / +888.5 ps
     - +805.0 / +860.2 / +888.4 ps
   * - shift hold SS / TT / FF
     - +16.4 / +17.8 / +10.1 ps
     - +17.6 / +18.0 / +10.1 ps
   * - TX window slack SS / FF
     - 2.3 / 7.6 ps
     - 2.3 / 7.6 ps
   * - TX lane to lane skew SS / FF
     - 4.8 / 2.9 ps
     - 4.8 / 2.9 ps
   * - RX capture margin SS / FF
     - 112.9 / 135.7 ps
     - 112.9 / 135.7 ps
   * - ``core_clk`` insertion and skew, SS / FF
     - 330.4, 54.6 / 221.1, 33.8 ps
     - 329.8, 53.9 / 221.3, 33.8 ps
   * - ``rx_clk`` insertion and skew, SS / FF
     - 88.8, 4.0 / 57.9, 4.3 ps
     - 88.8, 4.0 / 57.9, 4.3 ps
   * - cells synthesized, at the end
     - 54,129, 55,729
     - 54,619, 55,948
   * - cell area, wire length
     - 7,794 um², 351,058 um
     - 7,824 um², 362,286 um
   * - power at TT on the workload
     - 134.697 mW, 14.899 mW outside the memories
     - 134.756 mW, 14.957 mW outside the memories
   * - static IR drop, worst rail
     - 2.52% (17.7 mV)
     - 2.53% (17.7 mV)
   * - utilization outside the macros, SLVT share, M7 reservation
     - -, 1.83%, 34.46%
     - 31.53%, 1.96%, 34.46%
   * - scan chains
     - 16 chains, 6,464 flops
     - 16 chains, 6,487 flops (chain 0: 454)
   * - integration check, SS (block, model) and FF
     - −14.8, −9.0 ps; +19.0 ps
     - −14.8, −9.0 ps; +18.9 ps

Own checks
----------

``make signoff`` ran the project's checks on the ECO database (``RESULTS_DIR``
and ``VIEWS_DIR`` set to the ECO's folders) and ended with "10 passed, 1
failed": flow, both sign-off runs, the ECO's GDS and views, clock report, TX skew report, design report, scan shift (all 16 chains with the new
lengths, 6,487 flops), lane report and four-state (0 of 9 runs fail on the
patched RTL, the patched synthesized netlist and the ECO netlist) passed; the
integration check failed at SS, as in release 1.2, and stands in
signoff/pending. ``build/saturation/tests/columns3/run.sh``, run afterwards
on a copy of this run's patched sources, passed with latency 11 and its
saturation count and interrupt checks.

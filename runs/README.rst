Runs
====

Each row is one run of the flow that decided something. Timing is at SS with
5% derate and 30 ps setup uncertainty; WNS and TNS are in ps. "core" is the
``core_clk`` group alone; the TX lanes fail with ideal clocks until the clock
stage builds the forwarded-clock chains.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - stage reached
     - WNS (core)
     - TNS
     - hold
     - overflow
     - DRC
     - cell area
     - record
   * - place-01a
     - RTL before its first commit, flow 4e24e07
     - placement
     - −112.0 (−92.9)
     - −22,603
     - not judged
     - 0 (trial global route)
     - not run
     - 7,831 um²
     - place-01.rst
   * - place-01b
     - as place-01a, second repair round
     - placement
     - −110.2 (−32.2)
     - −6,395
     - not judged
     - 0
     - not run
     - 8,096 um²
     - place-01.rst
   * - backend-01
     - RTL of an intermediate version, flow of 62cd39a
     - detailed route, lost at fill
     - −20.5 at global route
     - −500
     - SS +3.9, FF −0.8
     - 0
     - 0 router violations
     - 7,725 um² at placement
     - backend-01.rst
   * - place-02
     - RTL and flow of the commit that adds this row
     - placement
     - −110.2 (+20.1)
     - −5,868
     - not judged
     - not run
     - not run
     - 7,291 um²
     - place-02.rst
   * - cts-01 (e14)
     - RTL with the frame registers kept, flow of 9eb41b6
     - clock tree, placement parasitics
     - +14.6 (core_clk insertion 344.7 ps, skew 55.3 ps)
     - 0
     - SS +9.1, FF +1.1
     - not run
     - not run
     - 7,304 um² at placement
     - cts-01.rst
   * - route-01
     - as cts-01, ECO stage of 2c8d7aa with repair off
     - GDS
     - +4.9 extracted
     - 0
     - SS −7.0, FF −5.6
     - 0 (13.4% of tracks)
     - 0 router violations
     - 8,068 um² with taps
     - route-01.rst
   * - signoff-01
     - route-01's final database
     - whole sign-off run
     - setup met in func at SS, TT, FF
     - 0
     - func −7.1 SS, −7.9 FF; shift −172
     - 0
     - no marker outside the stock rules
     - 8,068 um² with taps
     - signoff-01.rst
   * - signoff-02
     - RTL frozen at 615a05e, flow and bench of c5199ab, from a clean checkout
     - GDS and whole sign-off run
     - +7.0 extracted (sign-off)
     - 0
     - func −1.0 FF; shift −8.2 FF
     - 0 (13.7% of tracks)
     - 0 router violations, no marker outside the stock rules
     - 8,370 um² with taps
     - signoff-02.rst
   * - signoff-03
     - signoff-02's routed database, ECO of 2df0157 in shift then func mode, by hand
     - ECO and whole sign-off run
     - +7.5 extracted (own report)
     - 0
     - func met; shift −2.0 FF on 2 endpoints
     - 0
     - 169 after the first ECO route, 0 after routing the nets in them again
     - 8,370 um² with taps, before 913 ECO cells
     - signoff-03.rst
   * - signoff-04
     - clean make signoff of 2609fd4 (frozen RTL), 8 threads
     - GDS, views, whole sign-off run and own checks
     - +1.6 (sign-off, TX lanes); +5.2 own report
     - 0
     - −17.7 FF on 2 memory inputs, func and shift; rest met
     - 0
     - 0
     - 8,269 um² of cells
     - signoff-04.rst
   * - run of 7c63ca3
     - clean clone of 7c63ca3, 4 then 7 threads
     - ECO shift pass, stopped after three DRT-1231 stops
     - −8.9 SS on the TX window before the ECO (chain of 80cded3)
     - not judged
     - not judged
     - 0
     - not reached
     - not judged
     - eco-route-01.rst
   * - run of e5917a1
     - clean clone of e5917a1, 12 threads
     - ECO shift pass, stopped with 95 violations after two DRT-1231 stops
     - TX window +1.6 SS, +7.3 FF before the ECO
     - not judged
     - not judged
     - 0
     - not reached
     - not judged
     - eco-route-01.rst
   * - signoff-05
     - run of e5917a1 carried on at bc61022 and 96a25f7 in the same checkout, 12 threads
     - GDS, views, sign-off run and own checks
     - +1.6 (sign-off, TX lanes); +4.7 own report
     - 0
     - met at SS, TT and FF in func and shift (FF func +8.8)
     - 0
     - 0
     - 61,111 cells
     - signoff-05.rst
   * - signoff-06
     - make signoff of a clean clone of bd2a8f8, continued at 3c4f41c in the same checkout, 12 threads
     - GDS, views, sign-off run (SIGNOFF PASS), release run and own checks; release 1.0
     - +1.6 (sign-off, TX lanes); +12.1 own report
     - 0
     - met at SS, TT and FF in func and shift (FF func +8.2)
     - 0
     - 0
     - 61,138 cells
     - signoff-06.rst, release-1.0.rst
   * - repeat-01
     - release 1.0's flow again from a clean clone of 36764a7; the flow of 99fac7d three times (12, 12 and 8 threads)
     - ECO shift pass (36764a7); detailed route (99fac7d)
     - equal to signoff-06 at global route
     - 0
     - not judged
     - 0
     - 0 after routing
     - -
     - repeat-01.rst
   * - signoff-07a
     - make signoff of a clean clone of 99fac7d, 12 threads
     - stopped in the ECO's shift pass: the one TIEHI net read 437 ps of slew
     - +25.2 at global route
     - 0
     - 5.0 at FF at global route
     - 0
     - 0 after routing
     - -
     - signoff-07.rst
   * - signoff-07
     - make signoff of a clean clone of 266fea8, 12 threads, run once to its end
     - GDS, views, sign-off run (SIGNOFF PASS), release run and own checks; release 1.1
     - +2.0 (sign-off, TX lanes); worst core_clk +39.8
     - 0
     - met at SS, TT and FF in func and shift (FF shift +2.9, func +6.2)
     - 0
     - 0
     - 61,539 cells
     - signoff-07.rst, release-1.1.rst
   * - signoff-08a
     - make signoff of a clean clone of 677967c, 12 threads
     - stopped by the ECO check: a reset input's removal in shift at −0.9 ps at FF
     - +39.2 (ECO check)
     - 0
     - shift −0.9 at FF
     - 0
     - 0 after routing
     - -
     - signoff-08.rst
   * - signoff-08
     - make signoff of a clean clone of cf77e3d, 12 threads, run once to its end
     - GDS, views, sign-off run (SIGNOFF PASS), release run and own checks; release 1.2
     - +2.3 (sign-off, TX lanes); worst core_clk +39.2
     - 0
     - met at SS, TT and FF in func and shift (FF shift +10.1, func +8.2); 1,651 hold buffers
     - 0
     - 0
     - 55,729 cells
     - signoff-08.rst, release-1.2.rst, hold-01.rst
   * - eco-sat-01a
     - release 1.3 ECO (5cd6b23 and working copy) on signoff-08's database, 8 threads
     - patch routed; stopped in the first timing pass
     - not judged
     - -
     - -
     - 0
     - 0
     - -
     - eco-saturation-01.rst
   * - eco-sat-01b
     - release 1.3 ECO (90251d2) on signoff-08's database, 8 threads
     - ECO database; frozen and goals, timing, then the full sign-off from
       790fd36 (27 passed; rtl failed once under load and passed alone;
       record had no row yet)
     - +6.4 (ECO check, TX lanes left out)
     - 0
     - met in func and shift at SS and FF (FF func +10.2, shift +10.0)
     - 0
     - 0
     - 459 cells added, 240 removed
     - eco-saturation-01.rst
   * - signoff-09
     - make signoff of a clean clone of 790fd36, 12 threads (ECO at 8), run
       once to its end
     - release 1.2's database rebuilt byte-identical and signed off (SIGNOFF
       PASS); the ECO database byte-identical to eco-sat-01b's, its GDS,
       views, sign-off run, own checks and release run; release 1.3
     - +2.3 (sign-off, TX lanes); worst core_clk +6.4 (APB read path),
       matrix +37.8
     - 0
     - met at SS, TT and FF in func and shift (FF shift +10.1, func +8.3)
     - 0
     - 0
     - 55,948 cells
     - signoff-09.rst, release-1.3.rst, eco-saturation-01.rst
   * - spares-01a
     - merged sources of b460abf with the draft spare islands (26 of 24
       cells), 8 threads
     - GDS; ECO check met in func and shift; spare report failed on the leaf
       bound (4 of 56 flop clocks, west islands)
     - +21.9 (ECO check; matrix)
     - 0
     - met at SS and FF (FF func +8.9, shift +9.7); 2,218 hold buffers, 1,144
       on memory inputs (``make hold-buffers``)
     - 0
     - 0
     - 54,639 synthesized, 624 spares
     - spares-01.rst
   * - spares-01b
     - the spare, placement and tree stages of 25b59af on spares-01a's
       global placement, 6 threads
     - tree; spare report 9 of 9, design report, scan shift (16 chains, 54
       spares left out), spare report negative test 5 of 5
     - not judged
     - -
     - 1,033 hold buffers at the tree stage, as in spares-01a
     - -
     - -
     - 648 spares, 1.16% of the function
     - spares-01.rst
   * - signoff-10
     - make signoff of a clean clone of 25b59af (merged sources and spare
       islands), 8 threads, run once to its end
     - GDS, sign-off (SIGNOFF PASS, 28 checks), views and own checks (all
       but the integration check pass; spare report 9 of 9), release run
       (SIGNOFF PASS, 29 checks, record 20 of 20); release 1.4's first full
       run
     - +1.2 (sign-off, TX lanes); worst core_clk +30.0 (matrix)
     - 0
     - met at SS, TT and FF in func and shift (FF shift +4.2, func +9.0);
       2,225 hold buffers, 1,140 on memory inputs, over the budget
     - 0
     - 0
     - 56,887 cells and 648 spares
     - signoff-10.rst, release-1.4.rst
   * - spares-01d
     - c35e18e's tree stage (memory setup floor 0 ps, setup pass after the
       memory clocks) on spares-01a's global placement, 4 threads
     - global route
     - +25.5 (global route estimate)
     - 0
     - FF +5.4; 1,348 hold buffers, 361 on memory inputs
     - not judged
     - not run
     - -
     - spares-01.rst
   * - signoff-11
     - make signoff of a clean clone of 6b556f2 (APB reset and abort repairs,
       c35e18e's tree stage), 8 threads, run once to its end
     - GDS, sign-off (SIGNOFF PASS, 28 checks), views and own checks (all
       but the integration check and the spare report's leaf distance pass),
       release run from 47b15b9 (SIGNOFF PASS, 29 checks, record 20 of 20)
     - +1.8 (sign-off, TX lanes); worst core_clk +32.5 (calibration solver)
     - 0
     - met at SS, TT and FF in func and shift (FF shift +9.0, func +9.4);
       1,523 hold buffers, 339 on memory inputs
     - 0
     - 0
     - 55,705 cells and 648 spares
     - signoff-11.rst
   * - mutants-01
     - the five surviving mutants of signoff-11 made by hand in the RTL of
       29f18cd and run beside the block on all ten bench runs (scratch
       harness, not kept)
     - simulation only
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants-01.rst
   * - signoff-12
     - make signoff of a clean clone of 27a4917 (spare flops on the clock
       tree), 8 threads, run once to its end
     - GDS, sign-off (SIGNOFF PASS, 28 checks), views and own checks (all
       but the integration check pass, the spare report 9 of 9), release run
       from cb7719a (SIGNOFF PASS, 29 checks, record 20 of 20)
     - +2.2 (sign-off, TX lanes); worst core_clk +37.6 (calibration solver)
     - 0
     - met at SS, TT and FF in func and shift (FF shift +7.5, func +10.2);
       1,679 hold buffers, 407 on memory inputs
     - 0
     - 0
     - 55,902 cells and 648 spares
     - signoff-12.rst

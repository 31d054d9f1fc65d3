ECO in both modes on signoff-02's routed database, and a whole sign-off run
=========================================================================

The routed database of signoff-02 (``6_3_fill.odb``, frozen RTL, flow of
c5199ab) was taken through the new ECO of 2df0157 by hand, stage by stage,
in a scratch folder, and the whole ``signoff run`` of 2df0157 then ran on the
result with 13 jobs. This is not a clean ``make signoff``: the ECO steps ran
at 8 threads, and the last route of the functional pass ran again at 12
threads from a scratch script that calls the committed ``route_eco``
procedure on the nets the first route left in violation (see below).
Everything before the ECO is signoff-02's.

ECO passes
----------

The shift pass came first, on signoff-02's extraction, with
``bwf_shift.sdc``. It found 66 hold misses (FF −14.2 ps, SS −4.6 ps), added
76 cells and routed clean at the second attempt after DRT-1231 on a
``scan_en`` pin, as in signoff-02.

The functional pass then ran on a fresh extraction of that result. It found
slew misses on 22 pins, all loads of one net: ``net4614``, 97 loads driven by
the placement buffer ``place4614`` (BUFx10), with 18.6 fF of routed wire.
Placement had sized that buffer on its wire estimate, and the routed wire put
the far loads at 322 ps against the 320 ps limit. ``repair_design`` with a
10% margin split the net with one buffer. Hold repair with the 10 ps margin
found 834 endpoints inside the margin and added 837 buffers (signoff-02's ECO
added 96 at 5 ps and then missed by 1.0 ps after routing).

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0046] Found 834 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 837 hold buffers.
   ECO: routed in 2 attempts with 169 violations, 1636 nets routed again

The detailed route left 169 violations that 64 iterations did not reduce: 98
M2 shorts, 39 end-of-line keep-outs and others, each between a new buffer's
net and a routed net that was not touched. The ECO did not stop on that. Its
route is now ``route_eco`` (flow/scripts/eco_route.tcl), which drops the
wires of every net named in the router's report and routes again, and fails
after six attempts. Run on this database, it dropped 325 nets and routed
clean in one attempt (986, 61, 35, 0 violations).

.. list-table:: Own timing report (``eco_check.tcl``) on fresh extraction, ps
   :header-rows: 1

   * - check
     - before the ECO
     - after the shift pass (estimate)
     - final
   * - func setup SS
     - −8.3
     - −8.3
     - +7.5
   * - func hold FF
     - −6.5
     - −2.7
     - +7.8
   * - shift hold FF
     - −14.2
     - +9.4
     - +8.9
   * - slew and capacitance misses
     - 22
     - 22
     - 0

Sign-off verdict
----------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, structure, design, placement, equiv, parasitics, corners, lvs
     - pass
   * - electrical
     - every limit met; fails only because the pending row had nothing left under it (row removed)
   * - slack
     - func setup and hold met at SS, TT and FF; shift hold −0.8 ps SS, −0.9 ps TT, −2.0 ps FF on 1 to 2 endpoints
   * - crossings, power, constrained, clocks, exceptions, sdc, bench, grid, coverage, macros, ir, gatesim, drc, routing, mutants, rtl, goals, record
     - pass: IR drop 2.33% at most, clock pin slew 50.1 ps at TT, power 134.6 mW at TT on the workload (134.6 in signoff-02), coverage 99.7% of lines and 98.5% of branches, mutants 96.7% and 80% in control, 8 tests from 4 starts on both netlists, no DRC marker outside the stock rules

The verdict was SIGNOFF FAIL, 27 checks passed, electrical failed only on
its stale pending row and slack open on shift hold. The whole run took 47
minutes with 13 jobs on an otherwise idle machine (``so-full.log``).

The shift misses are ``scan_in[4]`` to ``codebook.fold_row_data[346]/SI``
and ``fold_row_data[282]/SI``, whose flops sit behind a clock gate. The flow
timed shift with ``scan_en`` held at 1, and with that the timer passes no
clock edge through a clock gate, so no shift pass ever saw the gated scan
flops that sign-off times. With ``scan_en`` left free (the new
``bwf_flow_shift.sdc`` of abb0bb2), the flow's report on this database shows
the same two endpoints failing, −4.5 and −2.5 ps at FF. The shift passes now
use that file. They were not run again in this session.

Four-state test
---------------

With the reset minima of the specification (40 ns for ``core_rst_n`` and
``apb_rst_n``, 20 ns for ``rx_rst_n``), the four-state test passes on this
final database with the resets falling 0.1, 3.1 and 9.9 ns after an
``apb_clk`` edge, and on the RTL and the synthesized netlist. The
synthesized netlist still fails at 20 ns when the resets fall 3.1 ns after
the edge (4 of 8 control outputs unknown), which is the case that set the new
minimum.

Hold buffers by path class
--------------------------

``flow/checks/hold_buffers.tcl`` on signoff-02's final database, each stage
judged in its own mode at FF:

.. list-table::
   :header-rows: 1

   * - stage
     - memory
     - scan
     - register, one clock
     - across clocks
     - input
     - output
     - total
   * - clock tree
     - 4,546
     - 695
     - 2
     - 0
     - 8
     - 0
     - 5,251
   * - shift hold
     - 51
     - 25
     - 3
     - 1,366
     - 4
     - 291
     - 1,740
   * - global route
     - 112
     - 93
     - 4
     - 0
     - 3
     - 0
     - 212
   * - ECO
     - 4
     - 95
     - 3
     - 0
     - 3
     - 0
     - 105

All are BUFx2, 533 um² in all, and they draw 7.2 of 347 mW at FF with the
default activity (2.1%), so they do not explain the 134.6 mW against the
plan's 100 mW. The memory class comes from clock skew and derate: the
memories' clocks arrive 17.6 ps after their launching flops on average (43.4
ps worst, codebook2 with 604 buffers), against the macros' 50 ps hold, and
the 5% cell derate on the unshared clock paths costs 24.5 ps on average. The
10% derate on the memories changes these slacks by nothing, since it derates
only the memories' own delays. In shift, 1,366 buffers sit on D pins of paths
between clock domains, which are timed in shift because the scan flop's
Liberty hold arc on D has no condition on SE, and 291 on APB outputs against
the tester's mean clock. Branch skew between registers of one clock costs 12
buffers.

Estimates from what-if repairs at FF on placement parasitics, not yet tried
in the flow: a memory clock taken about 40 ps earlier, from a tap chosen by
arrival, needs about 1,800 buffers instead of 5,200 at the tree stage; chains
ordered clock gate by clock gate save about 650.

What was not run
----------------

The database of this record was not rebuilt by ``make signoff`` from a clean
checkout. The own checks other than the four-state test and the ECO's timing
report (clock, TX skew, design, scan shift, lane report and integration
check) were not run on it, and its figures were not recorded in
runs/signoff.csv. The functional pass's hold margin of 10 ps cost 837
buffers where 96 had nearly served, and was not tuned.

ECO routing and the forwarded clock chain, runs of 7c63ca3 and e5917a1
======================================================================

Two whole runs after signoff-04 stopped in the ECO's first routing pass.
This record gives what they measured on their routed databases and what
changed because of it.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what ran
     - where it stopped
   * - run of 7c63ca3
     - clean clone, empty build folder; synthesis to global route at 4
       threads, detailed route at 7 after a restart
     - ECO shift pass, route attempt 4, each earlier attempt stopped by
       DRT-1231 (``stream_in.data_q[55]/SE``, ``matrix.four.lane0_q[19]/D``,
       ``codebook.fold_row_data[300]/D``); stopped at the end of a session
   * - run of e5917a1
     - clean clone, empty build folder, ``make signoff THREADS=12``
     - ECO shift pass: attempts 1 and 2 stopped by DRT-1231 on the same two
       pins as above; the route of every net from its guides that followed
       kept 95 violations, and so did the next attempt; stopped by hand

Both runs inserted the same hold buffers before routing: 3,926 at the clock
tree (signoff-04: 5,251), 2,826 in the shift stage (2,707) and 53 at global
route (57).

Forwarded clock chain
---------------------

The run of 7c63ca3 built the chain of 80cded3 (INVx4, NAND2x1 with tied
inputs, INVx6, INVx3). ``make lane-report`` on its routed database
(``6_3_fill``) failed at SS: every TX lane missed the window's setup side,
worst −8.9 ps, where signoff-04 had +1.6 ps. The same database timed with
the nets renamed apart from their instances (see below) gave −7.4 ps. The
chain shortened the clock's high time at the pins from 508.7 to 494.5 ps,
as meant, but at SS its early delay from the shared clock buffer was
92.3 ps against a late delay of 116.3 ps, a spread of 24.0 ps, where the
three BUFx2 of signoff-04 had 102.8 and 117.6 ps (14.8 ps). The window has
only 10 ps on its setup side after the 30 ps uncertainty, so the wider
spread left no position of the clock that meets both sides.

``make study-forward-chains`` (flow/studies/forward_chain_search.tcl)
timed 2,400 chains of one inverter, one NAND2 or NOR2 with tied inputs, two
inverters and an output buffer on that database, one session a corner, with
the constraints less the forwarded clocks so that each swap is timed through
the clock network. None meets the window at SS: the best reaches −1.4 ps of
setup and −1.1 ps of hold, with a high time of 498.5 ps. The ranking is in
``forward-chain-search.txt``. e5917a1 therefore puts the three BUFx2 back.
On the routed database of the run of e5917a1, ``make lane-report`` gave
window slacks of 1.6 ps at SS and 7.3 ps at FF, a high time of 508.7 ps at
SS and 480.7 ps at FF, and 113.6 and 136.2 ps of RX capture margin.

Nets named as their drivers
---------------------------

The memory clock taps, the forwarded clock chain, the clock gate copies and
the scan buffers of the flow's own scripts gave each new net the name of its
driver. A SPEF node such as ``clkbuf_weights_unit_bank_b2_macro:18`` is then
ambiguous, and the reader dropped 1,001 lines of the route's SPEF with
STA-1652, so the ECO timed those nets without their wires. The ECO renamed
them only at its end. 42deb35 gives the nets names of their own.

Placement estimate under the SPEF
---------------------------------

A scratch session on the routed database of the run of 7c63ca3 read the
SPEF, estimated every net from the placement and read the SPEF again: the
worst slacks of both corners were equal to the SPEF's alone, and a register
output whose load was split fell from 19.1 fF to 6.9 fF, where before it had
kept its SPEF load (the cause of signoff-04's −17.7 ps). A global-routing
estimate gave the detail-routed nets no wire at all. The ECO now works this
way (42deb35) and stops if the slacks differ.

Where the router stops
----------------------

A scratch session placed the same 311 changes of the shift pass on the
routed database of the run of e5917a1. Each flop whose pin stranded the
router lies 0.8 to 2.0 um from a new hold buffer. Of the 95 violations left
by the route from guides, nearly all were M2 shorts at the pins of new hold
buffers and their neighbours; 8 were V3 cut spacing at the west-edge pins of
``s_axis_tdata``. Since 99dd97e the ECO drops, before its first route, the
signal wires of every cell within 2 um of a changed cell (clock nets keep
theirs), does the same around a pin that DRT-1231 names, and pads new cells
by two sites. The route from guides is no longer used.

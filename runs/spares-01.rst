spares-01: spare islands, development runs
==========================================

Release 1.4 builds the saturation count from the sources and places spare
islands after global placement (the plan, section Spare cells). These runs
tried the insertion stage and the spare report before signoff-10.

spares-01a: the draft islands to GDS
------------------------------------

The merged sources of b460abf and the draft insertion stage (26 islands of
24 cells, 624 spares: three west and three east islands at a sixth, a half
and five sixths of the core height) ran to GDS at 8 threads in a worktree of
their own (``make gds THREADS=8``). The stage stopped twice before it wrote
a database, and both fixes went into the stage:

::

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net spare_west0_lo
   [ERROR FLW-0008] 1144 supply pins are unconnected

A tie net set ``dont_touch`` takes no new pin, and ``global_connect`` skips
``dont_touch`` cells without a message. Pins, supplies and ties are now
connected first and ``dont_touch`` is set last. The stage then took 13 s.

After placement every spare tie net still held its island's pins (the
placement stage's ``repair_tie_fanout`` inserted 27 TIEHIx1 and 4 TIELOx1
for the function only), and the largest distance of a spare from its
island's centre was 3.6 um. Stage times: synthesis 79 s, floorplan and grid
118 s, global placement 247 s, spares 13 s, placement 65 s, tree 499 s,
shift hold 84 s, global route 275 s, detailed route 2,541 s, ECO 4,010 s,
GDS 37 s.

The ECO check of the final database (the flow's own estimate on the routed
extraction), against release 1.2's (signoff-09's rebuild of signoff-08):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - spares-01a
   * - func setup SS / FF
     - +39.2 / +179.9 ps
     - +21.9 / +179.1 ps
   * - func hold SS / FF
     - +21.4 / +10.1 ps
     - +23.5 / +8.9 ps
   * - shift setup SS / FF
     - +794.9 / +883.6 ps
     - +799.3 / +882.7 ps
   * - shift hold SS / FF
     - +11.2 / +9.0 ps
     - +19.2 / +9.7 ps
   * - synthesized cells
     - 54,129
     - 54,639
   * - cells at placement (spares apart)
     - 53,033
     - 53,567 and 624 spares

The worst ``core_clk`` path is now in the matrix
(``matrix.four.columns[3].phase_a_q[1]`` to ``column.iq_sum_q[17]``, +21.9
ps), where the clip test loads the layer sum. Release 1.3's ECO had kept the
layer-sum cells in place and read +37.8 ps there; the rebuilt netlist maps
the sum and the test together.

The spare report of the final database (the report script of 25b59af with
the draft's island table) failed one check:

::

   FAIL leaf_distance: 4 of 56 flop clocks: spare_west0_SDFHx1_0: nearest core_clk leaf
   with room clknet_leaf_2_core_clk_buffered_regs at 73.84 um; ...

Only 46 of the 469 clock leaves are not behind a clock gate, and the west
strip holds no register but the APB ones in its north.

``make hold-buffers`` on spares-01a's final database traced 2,218 hold
buffers in func mode at FF, 1,144 of them on memory inputs (release 1.2:
1,651 and 432; release 1.4's budget: at most 1,900 and 500). 961 of the 1,144
came from the tree stage, whose hold repair inserted 1,033 buffers (release
1.2: 399). The tree stage moves each memory's clock to the tree buffer that
gives its inputs hold at FF, as far as its input setup at SS keeps 65 ps
(``MEMORY_SETUP_FLOOR_PS``). In this netlist the banks' chip-enable paths
are longer: ``weights_unit.copy_pending_q`` reaches ``bank_a5``'s ``ce_in``
through 15 cells at 13.7 ps of setup slack at the tree stage, so the search
swung ``bank_a5`` between 300 ps (setup 13.5 ps) and 403 ps (hold −98.5 ps)
and ended six banks between −20.7 and −77.8 ps of input hold:

::

   Memory clocks: weights_unit.bank_a5.macro   clock  299.7/ 195.0 ps, input setup   13.5, input hold  -20.7, read hold  174.6
   Memory clocks: weights_unit.bank_b5.macro   clock  362.2/ 236.1 ps, input setup  119.5, input hold  -77.8, read hold  202.9

Release 1.2's banks ended between −18.3 and +34.2 ps. The spares are not the
cause: spares-01b and signoff-10, with other islands, gave the same memory
clocks to 0.1 ps and the same 1,033 hold buffers at the tree stage.

The bank's window is set by skew more than by logic depth. On the path above
the launching register's leaf arrives at 334 ps at SS and the bank's clock,
moved early for the hold of its data inputs, at 266 ps, so the chip-enable
path loses 69 ps to skew (spares-01a's tree database, SS, placement
estimate). A trial (spares-01c) held every memory clock pin
80 ps early while placement repaired setup, so that repair would shorten the
paths into the memories before the tree: placement repaired 4 more endpoints
and the tree stage then inserted 994 hold buffers instead of 1,033. That is
not the lever, and the trial did not go further. What is left is to clock
the banks' enable registers from an earlier leaf, or to move the enable
decode a cycle ahead in the RTL, for which this record is the report that an
RTL change after the freeze needs.

A second trial (spares-01d, after signoff-10 had started) let the memory
clocks move until their input setup at SS reaches 0 ps instead of 65 ps
(``MEMORY_SETUP_FLOOR_PS``) and ran a setup pass after the move, before hold
repair. From the same globally placed database of 25b59af, at 4 threads, the
tree stage's setup pass found the banks' enable paths at −10.7 ps and brought
them to the 25 ps margin with four threshold swaps:

::

   0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -10.664 | -10661.4 | -26.8 | 7 | weights_unit.bank_b2.macro/ce_in
final |  0 |  4 |  0 |  0 |  0 | +0.0% |  25.552 | -10650.8 |   0.0 | 0 | cal.solver.next_i\[7\]$_SDFFE_PP0P_/D

.. list-table::
   :header-rows: 1

   * - at global route
     - signoff-10 (floor 65 ps)
     - spares-01d (floor 0 ps and a setup pass)
   * - hold buffers from the tree stage
     - 1,033
     - 316
   * - hold buffers in all, func at FF
     - 2,109 (2,225 after the ECO)
     - 1,348, 361 on memory inputs
   * - setup WNS at SS, hold WNS at FF
     - +24.4, +5.0 ps
     - +25.5, +5.4 ps

(``make hold-buffers`` with ``REPORT_PARASITICS=placement`` on the global
route database.) The change is in the flow after signoff-10 and has not run
to GDS; the next full run of release 1.4 is its test.

spares-01b: the islands of the review, through the tree
-------------------------------------------------------

The review (the design review's rows P1 to P14) found the same leaf misses on
release 1.2's placement, and the spare report showed that the west strip's
south island was the nearest island of no cell. The islands were moved as the plan now gives them: four east
islands at an eighth to seven eighths of the core height, with rx_clk in the
second, beside the RX registers; apb_clk in the first north channel, beside
the APB leaves; and three west islands, since the first of four took the
nearest-island role of no cell and lay 79.5 um from an ungated leaf with
room. The flop bound became 60 um, from the hold margin (the plan, section
Bounds), in place of the draft's 20 um from the leaf span, which the tree
stage does not keep on every leaf.

From spares-01a's globally placed database, the spare, placement and tree
stages of 25b59af's scripts ran at 6 threads in a scratch folder. On its
tree database:

::

   spare_report: 27 islands, 648 spare cells, 55627 standard cells outside the spares
   spare_report: 469 clock leaf nets (core_clk 46, core_clk gated 404, apb_clk 8, rx_clk 11), 54 spare flops
   spare_report: PASS, 9 of 9 checks passed

   design report: core 280.800 x 140.400 um, 20 macros, 56275 standard cells: 55627 of the function, 648 spares
   design report: spares 648 cells, 79.9 um2, 0.31% of the core outside the macros, 1.16% of the function's cells

   scan_shift: PASS, 16 chains shift 6487 flops, 54 unused spare flops left out

The largest distance of a function cell from a complete island was 37.2 um
in spares-01a (limit 40), and the farthest spare flop from an ungated leaf
with room lay 51.5 um from it (limit 60). The spare report's negative test
failed all five damaged copies (a floating input, a driven output, a deleted
cell, a flop moved 60 um, a flop clocked from a leaf), and the 14 core_clk
chains came out at 435 flops each.

Not run on these databases: the sign-off, ``make hold-buffers``, power and
IR. signoff-10 (runs/signoff-10.rst) is the first full run of the final
islands.

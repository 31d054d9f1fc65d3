Hold buffers by path class
==========================

bwf carries several thousand hold buffers (cells named ``holdN``), placed by
hold repair at the tree stage, at the shift hold stage, at global route and in
the ECO. ``make hold-buffers`` traces each one to the pins it finally drives,
times every such sink at one corner in one mode, and gives each buffer the
class of the sink that needs it most: memory input, scan input, register,
crossing between clock trees, input port, output port, or unchecked when no
hold check reaches the sink. This record gives the figures of each release.

Release 1.1 (signoff-07)
------------------------

How it ran
~~~~~~~~~~

Every figure below comes from the build folder of signoff-07, the database of
release 1.1 (commit cf3e12a, built from 266fea8), copied unchanged. The
tool ran at 4 threads, one session a mode and corner:

.. code-block:: text

   make hold-buffers THREADS=4 REPORT_ODB=build/bwf/6_final.odb
   make hold-buffers THREADS=4 REPORT_ODB=build/bwf/5_cts.odb REPORT_PARASITICS=placement
   make hold-buffers THREADS=4 REPORT_ODB=build/bwf/5_1_shift.odb REPORT_PARASITICS=placement
   SDC_FILE=flow/constraints/bwf_flow_shift.sdc CORNER=fast REPORT_ODB=build/bwf/6_final.odb \
     REPORT_SPEF=build/bwf/6_final.spef openroad -threads 4 flow/checks/hold_buffers.tcl

The final database is timed on its own SPEF, func mode on the flow
constraints (``bwf_flow.sdc``) and shift mode on ``bwf_shift.sdc``. The
tree-stage and shift-stage databases are timed on the placement estimate with
propagated clocks, so their slacks are estimates and compare with each other,
not with the routed ones. The last command ran once a corner in the
environment that make exports, to time shift mode on the flow's own shift
constraints as well (see What was not checked). Every one of the fourteen
sessions ended in PASS. The four of ``make hold-buffers`` on the final
database took 690 s together, those on the stage databases 358 s and 513 s.

``make hold-buffers`` used to hand every database the final SPEF, so a stage
database run without ``REPORT_PARASITICS=placement`` would have read the SPEF
of the final netlist. The target now passes the SPEF beside the
database. On ``5_cts.odb`` without the estimate the session stops with
``cannot read file build/bwf/5_cts.spef`` and make exits with status 2.

The tool now also gives, per memory, the hold buffers and the worst hold
slack of each input group (``addr_in*``, ``wd_in*``, ``we_in`` with
``ce_in``), the arrival at the flop and memory clock pins of each clock tree,
the crossing class split by launch and capture tree, and the input and output
classes by port. These tables follow the existing ones, whose lines are
unchanged.

Classes and stages
~~~~~~~~~~~~~~~~~~

Final database, FF, func mode. The stage is the first stage database that
holds the buffer.

.. list-table::
   :header-rows: 1

   * - class
     - tree
     - shift hold
     - global route
     - ECO
     - total
     - needed now
     - needed with no skew
   * - memory
     - 3,595
     - 354
     - 10
     - 138
     - 4,097
     - 3,424
     - 2,252
   * - scan
     - 870
     - 526
     - 3
     - 188
     - 1,587
     - 1,039
     - 578
   * - register
     - 6
     - 1,061
     - 0
     - 51
     - 1,118
     - 51
     - 5
   * - input
     - 12
     - 0
     - 1
     - 56
     - 69
     - 15
     - 15
   * - output
     - 0
     - 220
     - 0
     - 3
     - 223
     - 0
     - 0
   * - unchecked
     - 0
     - 390
     - 0
     - 9
     - 399
     - -
     - -
   * - all
     - 4,483
     - 2,551
     - 14
     - 445
     - 7,493
     - -
     - -

"Needed now" is the tool's estimate of the buffers each class still needs on
the routed timing, and "needed with no skew" the same with every capture
clock moved as early as its launch. The ECO log counts 84 hold buffers
where its database adds 445.

The same buffers fall in other classes in shift mode, and the stage databases
show where each class began. Counts at FF on each database, shift mode on
``bwf_shift.sdc``:

.. list-table::
   :header-rows: 1

   * - class
     - tree stage, func / shift
     - shift hold stage, func / shift
     - final, func / shift
   * - memory
     - 3,591 / 53
     - 3,944 / 81
     - 4,097 / 94
   * - scan
     - 874 / 23
     - 1,402 / 40
     - 1,587 / 42
   * - register
     - 6 / 10
     - 1,067 / 31
     - 1,118 / 32
   * - crossing
     - - / -
     - - / 1,369
     - - / 1,375
   * - input
     - 12 / 12
     - 12 / 16
     - 69 / 76
   * - output
     - - / -
     - 219 / 272
     - 223 / 282
   * - unchecked
     - - / 4,385
     - 390 / 5,225
     - 399 / 5,592
   * - all
     - 4,483
     - 7,034
     - 7,493

Memories
~~~~~~~~

Arrival at the memory clock pin against the mean arrival at the registers
that launch into it, func mode, final database. Setup is the worst setup
slack into the memory at SS. Buffers are those given to the write data group
at FF. The address and enable groups together hold 32 of the 4,097, all on
``codebook0`` (28 address, 4 enable).

.. list-table::
   :header-rows: 1

   * - memory
     - SS clock / launch
     - FF clock / launch
     - FF skew
     - SS setup
     - FF data buffers
     - FF worst data hold
   * - ``pilot0``
     - 276.0 / 308.8
     - 191.6 / 206.7
     - −15.1
     - 551.7
     - 0
     - 28.7
   * - ``pilot1``
     - 282.6 / 308.8
     - 198.0 / 206.7
     - −8.7
     - 556.8
     - 62
     - 22.0
   * - ``codebook0``
     - 343.6 / 297.1
     - 242.6 / 203.4
     - +39.2
     - 485.4
     - 543
     - 10.9
   * - ``codebook1``
     - 332.3 / 296.7
     - 230.8 / 202.8
     - +27.9
     - 507.0
     - 432
     - 10.7
   * - ``codebook2``
     - 340.1 / 297.3
     - 238.1 / 205.1
     - +33.0
     - 462.1
     - 559
     - 11.0
   * - ``codebook3``
     - 324.5 / 296.0
     - 222.1 / 204.9
     - +17.2
     - 487.3
     - 507
     - 17.7
   * - ``codebook4``
     - 275.4 / 300.5
     - 191.9 / 207.8
     - −15.8
     - 521.3
     - 201
     - 12.7
   * - ``codebook5``
     - 270.6 / 301.5
     - 187.1 / 208.4
     - −21.3
     - 515.4
     - 168
     - 10.7
   * - ``bank_a0``
     - 274.4 / 303.2
     - 197.3 / 208.3
     - −11.0
     - 221.9
     - 105
     - 9.9
   * - ``bank_a1``
     - 261.2 / 298.3
     - 187.5 / 204.0
     - −16.5
     - 140.6
     - 29
     - 10.0
   * - ``bank_a2``
     - 283.4 / 304.4
     - 199.3 / 210.0
     - −10.7
     - 86.3
     - 0
     - 10.8
   * - ``bank_a3``
     - 327.1 / 303.8
     - 225.5 / 207.1
     - +18.4
     - 140.0
     - 320
     - 9.9
   * - ``bank_a4``
     - 279.1 / 295.4
     - 196.8 / 205.3
     - −8.5
     - 100.7
     - 0
     - 28.7
   * - ``bank_a5``
     - 334.6 / 290.1
     - 230.5 / 202.2
     - +28.2
     - 144.3
     - 25
     - 21.8
   * - ``bank_b0``
     - 260.9 / 303.2
     - 183.3 / 208.3
     - −25.0
     - 149.9
     - 18
     - 15.7
   * - ``bank_b1``
     - 244.5 / 298.3
     - 170.9 / 204.0
     - −33.0
     - 136.6
     - 8
     - 18.4
   * - ``bank_b2``
     - 290.0 / 304.4
     - 205.8 / 210.0
     - −4.2
     - 118.9
     - 148
     - 9.0
   * - ``bank_b3``
     - 270.6 / 303.8
     - 186.9 / 207.1
     - −20.2
     - 125.3
     - 0
     - 31.8
   * - ``bank_b4``
     - 332.1 / 295.4
     - 230.9 / 205.3
     - +25.7
     - 192.5
     - 359
     - 8.7
   * - ``bank_b5``
     - 352.3 / 290.1
     - 248.6 / 202.2
     - +46.4
     - 202.2
     - 581
     - 11.1

Arrivals, skew, slack and hold are in ps. The codebooks are
``codebook.codebookN.macro``, the banks ``weights_unit.bank_xN.macro`` and
the pilots ``cal.pilotN.macro``. The worst address hold at FF is 11.1 ps and
the worst enable hold 8.7 ps, both on ``codebook0``. At SS every group keeps
69.6 ps or more.

Scan links
~~~~~~~~~~

A link joins one flop's ``QN`` to the next flop's ``SI``. The 16 chains hold
6,448 links. Final database, func mode:

.. list-table::
   :header-rows: 1

   * - the two clocks
     - links
     - buffered
     - buffers
     - of them scan class, SS / FF
     - max skew SS / FF
     - mean skew of buffered, SS / FF
   * - same leaf
     - 2,968
     - 0
     - 0
     - 0 / 0
     - 4.3 / 4.5
     - -
   * - across leaves
     - 2,237
     - 324
     - 454
     - 349 / 298
     - 24.7 / 19.5
     - 4.8 / 3.4
   * - across clock gates
     - 1,243
     - 760
     - 1,605
     - 1,324 / 1,285
     - 42.9 / 26.8
     - 8.2 / 5.5

Shift mode, final database. With the sign-off shift constraints
(``bwf_shift.sdc``, used by ``make hold-buffers``) no link across clock gates
is timed, because the timer gives at least one flop of each such link no
clock (see What was not checked). The flow's shift constraints
(``bwf_flow_shift.sdc``) time them all:

.. list-table::
   :header-rows: 1

   * - the two clocks
     - scan class, ``bwf_shift.sdc`` SS / FF
     - max skew, ``bwf_shift.sdc`` SS / FF
     - scan class, ``bwf_flow_shift.sdc`` SS / FF
     - max skew, ``bwf_flow_shift.sdc`` SS / FF
   * - same leaf
     - 0 / 0
     - 4.3 / 4.5
     - 0 / 0
     - 4.3 / 4.5
   * - across leaves
     - 55 / 42
     - 21.7 / 19.5
     - 332 / 281
     - 24.7 / 19.5
   * - across clock gates
     - 0 / 0
     - not timed
     - 1,324 / 1,285
     - 42.9 / 26.8

The buffered links and their buffers are those of func mode. Ordered gate by
gate the chains would cross gates 80 times instead of 1,243, and ordered leaf
by leaf within each gate they would cross leaves or gates 753 times instead
of 3,480.

Registers
~~~~~~~~~

Register-to-register sinks of the final database at FF in func mode, by how
many tree levels above the lower clock pin the launch and capture clock paths
part:

.. list-table::
   :header-rows: 1

   * - parted
     - sinks
     - buffers on their paths
     - mean / max skew
     - mean slack
     - mean slack without the buffers
   * - same leaf
     - 315
     - 1,641
     - −0.1 / 2.7
     - 109.5
     - 57.9
   * - 1 level
     - 216
     - 1,796
     - −0.7 / 9.8
     - 176.2
     - 94.8
   * - 2 levels
     - 91
     - 383
     - 0.6 / 18.4
     - 79.6
     - 36.7
   * - 3 levels
     - 67
     - 372
     - 1.8 / 23.9
     - 93.3
     - 34.8
   * - 6 or more
     - 395
     - 1,501
     - 13.8 / 26.9
     - 110.6
     - 71.5

Inputs and outputs
~~~~~~~~~~~~~~~~~~

Final database at FF. Buffers are those given to the port's sinks; the last
column is the worst slack less the delay of the hold buffers on its path.

.. list-table::
   :header-rows: 1

   * - port
     - func buffers
     - func slack, without buffers
     - shift buffers
     - shift slack, without buffers
   * - ``s_axis_tdata``
     - 44
     - 24.4, +3.0
     - 44
     - 4.6, −16.8
   * - ``s_axis_tuser``
     - 13
     - 28.5, +1.4
     - 13
     - 8.7, −18.4
   * - ``apb_paddr``
     - 12
     - 11.1, +0.7
     - 12
     - 136.4, +126.0
   * - ``apb_rst_n``, ``rx_rst_n``
     - -
     - no sink in the class
     - 4, 3
     - 12.9, −36.9; 14.0, −25.5
   * - ``apb_prdata``
     - 194
     - 136.8, +36.0
     - 250
     - 11.5, −89.3
   * - ``apb_irq``, ``apb_pready``, ``apb_pslverr``
     - 25
     - 139.5 or more, +37.4 or more
     - 28
     - 14.3 or more, −82.1 to −87.8
   * - ``scan_out``
     - 4
     - 148.1, +41.4
     - 4
     - 21.1, −83.8

Crossings in shift mode
~~~~~~~~~~~~~~~~~~~~~~~

In shift mode the one test clock reaches all three clock ports, so the paths
between the trees are timed. Clock arrival at the flop and memory clock pins
of each tree, final database, func mode, which gives the whole tree:

.. list-table::
   :header-rows: 1

   * - tree
     - pins
     - SS mean (earliest to latest)
     - FF mean (earliest to latest)
   * - ``core_clk``
     - 6,093
     - 302.9 (244.5 to 352.3)
     - 206.9 (170.9 to 248.6)
   * - ``apb_clk``
     - 102
     - 100.6 (95.6 to 104.8)
     - 63.5 (58.0 to 67.2)
   * - ``rx_clk``
     - 303
     - 86.2 (82.6 to 88.2)
     - 55.1 (52.7 to 57.3)

Crossing sinks by launch and capture tree, final database, shift mode:

.. list-table::
   :header-rows: 1

   * - launch to capture
     - sinks SS / FF
     - buffers SS / FF
     - mean / max skew SS
     - mean / max skew FF
     - worst slack SS, without buffers
     - worst slack FF, without buffers
   * - ``apb_clk`` to ``core_clk``
     - 222 / 233
     - 684 / 699
     - 215.5 / 229.6
     - 151.2 / 166.6
     - 97.5, −186.8
     - 10.4, −151.8
   * - ``rx_clk`` to ``core_clk``
     - 279 / 279
     - 676 / 676
     - 212.7 / 215.5
     - 148.4 / 151.9
     - 107.4, −180.7
     - 14.3, −139.3

No path from ``core_clk`` to the other two trees falls in the class, and
the flow's shift constraints, which also time the gated flops, give the same
crossing sinks and buffers. At FF
the tool estimates that 1,231 of the 1,375 crossing buffers are needed now,
and 4 with no skew. At SS it counts 1,360 and needs 844.

Causes
~~~~~~

Memory inputs take more than half the buffers, and 4,065 of the 4,097 sit on
the write data. The memory view is typical only and asks 50 ps of hold at
every corner. The write data paths are short, so even where the memory clock
is early most data bits need some delay: without the buffers the 1,008
memory sinks whose clocks part six or more levels up would average −34.9 ps
at FF. Where the memory clock is late the need grows, and the eight memories
whose clock arrives 17 to 46 ps after their launching registers at FF carry
3,358 of the buffers. The memories hang on copies of register leaf buffers
placed beside the leaf buffer, 15 to 60 um from the clock pin, and that wire
adds to their arrival. The address and enable groups keep 8.7 ps or more at
FF and hold 32 buffers in all. Setup at SS leaves 462 ps or more on every
codebook, so their clocks could arrive earlier, but the weight banks keep
only 86 to 222 ps.

Scan buffers sit only on links whose two flops hang on different leaves or
clock gates. No link within a leaf is buffered, while 61% of the links across
gates are. The chains are stitched at placement, before the tree exists, and
join flops under different gates 1,243 times where 80 would do.

The register class in func mode is mostly a reading of shift-stage buffers.
1,061 of its 1,118 buffers were placed by shift hold, and func timing needs 51
of them at FF. Their mean slack without the buffers is positive at every tree
level.

The crossing class exists only in shift mode, where the scan clock reaches
the ``apb_clk`` and ``rx_clk`` trees 143 to 152 ps before the mean of the
``core_clk`` tree at FF (202 to 217 ps at SS). A flop of a short tree then
launches into a ``core_clk`` flop that captures late, and without buffers
such a path misses hold by up to 152 ps at FF and 187 ps at SS. Shift hold placed 1,369 of
the 1,375 crossing buffers.

The outputs and the reset inputs need buffers for the same reason. In shift
mode every port is timed against the register pin nearest the mean scan
clock arrival (``at_mean_arrival scan_clk``), which the ``core_clk`` tree
dominates, while ``apb_prdata`` and the other APB outputs are launched from
``apb_clk`` flops. Without buffers these outputs would miss hold by 82 to
89 ps at FF, so all 282 output buffers serve that budget. In func mode the
same outputs are timed against the ``apb_clk`` mean arrival and keep 36 ps
or more without them. The stream inputs (``s_axis_tdata``,
``s_axis_tuser``) keep only +3.0 and +1.4 ps without their 57 buffers in
func mode, under the flow's 5 ps hold margin.

The 399 buffers left unchecked in func mode drive combinational pins and
asynchronous reset pins (``DFFASRHQNx1/RESETN``) on which the func
constraints time no hold path. Shift hold placed 390 of them.

What was not checked
~~~~~~~~~~~~~~~~~~~~

The shift mode of ``make hold-buffers`` uses the sign-off shift constraints,
which hold ``scan_en`` at 1. The timer then disables the ``CLK`` to ``GCLK``
arc of every clock gate (``ICGx4``), as ``report_disabled_edges`` showed on
the tree-stage database:

.. code-block:: text

   apb.config_gate.icg CLK GCLK constant SE=1

In that mode 5,130 of the 6,093 ``core_clk`` tree pins have no clock
arrival, at both corners and on every database, and each path launched or
captured behind a clock gate is untimed. Together with the functional data
pins that ``scan_en`` at 1 leaves without a hold check, this is why 5,592
buffers are counted as unchecked in shift mode, why the 1,243 scan links
across gates are untimed and why the write data of the codebooks and weight
banks have no shift figure. The flow's shift constraints free ``scan_en``
for this reason, and with them the same database has no untimed pin and no
unchecked buffer at SS or FF. That
mode also times the functional data pins, so its memory and register counts
are not those of pure shift. How sign-off times these flops was not examined
here.

The memories have only a typical view, so their 50 ps hold time and every
memory figure above are estimates. The stage-database figures rest on the
placement estimate, and the crossings, ports and input groups of the stage
databases are not given here.

Release 1.2
-----------

Release 1.2 fixes each class at the cause found above. The margins stay as
in release 1.1 (8 ps hold uncertainty, ``HOLD_MARGIN_PS`` 5,
``SHIFT_HOLD_MARGIN_PS`` 10, ECO hold margins 10), and no hold path was made
false or multicycle.

Changes
~~~~~~~

Memory inputs
   Once the tree is built and setup is repaired, each memory's clock copy
   moves to the tree buffer whose input arrival brings the memory's worst
   input hold slack at FF to 10 ps, while its input setup slack at SS keeps
   65 ps and its read paths keep 20 ps of hold. The choice is timed again in
   up to four rounds. Taken before setup repair, the weight banks' setup
   slack read 35 to 100 ps and held them late, and the tree stage placed
   1,111 buffers. Taken after it, the tree stage placed 399.

Scan
   The chains are ordered again after the tree, along a depth-first walk of
   each domain's tree and by nearest neighbour within a leaf, and cut into
   the former lengths. Links within one leaf rose from 2,968 to 6,000, links
   across a clock gate fell from 1,376 to 28, and the scan input nets grew
   from 48,175 to 50,214 um (half-perimeter).

Crossings and outputs in shift
   Ten ``BUFx2`` stages at the ``apb_clk`` port bring the mean ``apb_clk``
   arrival from 113.6 to 309.1 ps at SS, against 314.8 ps for ``core_clk``
   on the placement estimate. ``rx_clk`` keeps its tree, since its capture
   window at the pins has about 120 ps on the hold side at SS.

ECO
   A last shift pass follows the hold pass. In the first run of these
   changes a reset input's removal check in shift read −0.9 ps at FF at the
   end, and the ECO check stopped the flow.

Figures
~~~~~~~

``flow/checks/hold_buffers.tcl`` at 2 threads on the final database of
signoff-08, func mode at FF on ``bwf_flow.sdc``, as ``make hold-buffers``
runs it, against signoff-07. The SS and shift-mode figures below come from
the same script on the database of the trial ECO run described in
signoff-08, which is byte-identical to signoff-08's final database.

.. list-table::
   :header-rows: 1

   * - class
     - signoff-07
     - signoff-08
     - tree / shift / global route / ECO
   * - memory
     - 4,097
     - 432
     - 280 / 148 / 4 / 0
   * - scan
     - 1,587
     - 52
     - 20 / 19 / 2 / 11
   * - register
     - 1,118
     - 786
     - 60 / 714 / 0 / 12
   * - input
     - 69
     - 152
     - 39 / 1 / 6 / 106
   * - output
     - 223
     - 2
     - 0 / 2 / 0 / 0
   * - unchecked
     - 399
     - 227
     - 0 / 221 / 0 / 6
   * - all
     - 7,493
     - 1,651
     - 399 / 1,105 / 12 / 135

By stage, the tree placed 399 (4,483 in signoff-07), shift hold 1,105
(2,551), global route 12 (14) and the ECO 135 (445).

The twelve memories that still carry buffers clock 42 to 107 ps before
their launching registers at SS (release 1.1: from 54 ps before to 62 ps
after), and carry 432 buffers, none on the address and enables. The other
eight carry none. Most sit on ``codebook0`` (161) and ``bank_b5`` (139),
whose worst input hold at FF still read −12.4 and −18.3 ps when the tree
stage's last round ended, because a tap moves the clock by a whole buffer
delay and the rounds stopped short of the 10 ps target.

Scan keeps 52 buffers, on 32 of 6,448 links, with a mean skew of 4 to
10 ps on the buffered ones.

The register class is now mostly the RX FIFO in shift mode: with the
sign-off shift constraints, 652 buffers serve paths from ``rx_clk`` into
``core_clk``, whose trees still part by 140 ps at FF, and 179 serve
``apb_clk`` into ``core_clk`` (699 in signoff-07). The chain matches
the means at SS (299.1 ps for ``apb_clk``, 298.8 ps for ``core_clk``), but its
LVT buffers gain more from SS to FF than the SLVT tree, so at FF the mean
``apb_clk`` arrival is 170.7 ps against 202.8 ps and the APB side still
launches 39 ps early on average.

The input class grew from 69 to 152. In shift mode every input counts from
the register pin nearest the mean scan clock arrival, and the ECO's shift
passes placed 106 of them, on the stream and APB inputs (``s_axis_tdata``,
``apb_pwdata``, ``apb_paddr``).

What limits it
~~~~~~~~~~~~~~

The RX FIFO's paths into ``core_clk`` keep about 650 buffers in shift mode,
which the RX window at the pins does not let a longer ``rx_clk`` tree remove.
The weight banks keep their data-bit buffers where setup at SS binds.

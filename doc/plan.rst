Kalymnos-BWF plan
=================

``bwf`` applies beam weights to two transmit layers and sends eight subcarriers
to the DAC of one fiber of a millimeter-wave radio-over-fiber central unit. It
also calibrates the gain and phase of each subcarrier by sending a stored chirp
pilot during the TDD guard period and correlating what the ADC loopback
returns. The central unit holds four of these blocks, one per fiber. The block
is one flat level in ASAP7, clocked at 1.0625 GHz (941 ps). What is seen at
its ports and registers is specified in *Kalymnos-BWF ports and registers*;
this page gives the structure, the clocking, the floorplan and the budgets
behind it.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - function
     - clock
   * - ``bwf_stream_in``
     - AXI4-Stream slave, frame and slot counter, beam index capture, strobe and guard inputs, underflow count
     - core
   * - ``bwf_matrix``, ``bwf_column``
     - ``COLUMNS`` complex 16x12 multiply columns in two stages, layer sum, rounding and saturation
     - core
   * - ``bwf_weights``
     - folded-table banks A and B, shadow and active weight registers, bank swap
     - core
   * - ``bwf_fold``
     - refold sequencer with one complex 12x16 multiplier, correction snapshot, swap request
     - core
   * - ``bwf_codebook``
     - raw codebook, row staging buffer, APB row commit and fetch, fold reads
     - core
   * - ``bwf_cal``
     - pilot store, burst sequencer, pilot times correction, three-lag correlator, loop update with a serial complex divide
     - core
   * - ``bwf_rx``
     - capture registers and eight-entry asynchronous FIFO with Gray pointers
     - rx, core
   * - ``bwf_tx``
     - output select (data, pilot, zero), lane registers, forwarded clocks
     - core
   * - ``bwf_apb``
     - APB completer, four-phase handshakes, register file
     - apb, core
   * - ``bwf_sram_256x64``, ``bwf_clock_gate``, ``bwf_clock_buffer``, ``bwf_sync``, ``bwf_reset_sync``
     - wrappers of the SRAM macro, the clock gate cell, the forwarded-clock buffer and the synchronizers
     -

Sample pipeline
---------------

With four columns, columns 0 and 1 take layers 0 and 1 of group 0, and columns
2 and 3 the same for group 1. In frame phase ``p`` they compute subcarriers
``p`` and ``4 + p``, so the eight words of a sample leave in four cycles. The
pipeline is fixed by the latency bound of nine cycles to the last word.

.. list-table::
   :header-rows: 1

   * - edge after acceptance
     - stage
   * - 0
     - input register (acceptance)
   * - 1
     - operand register at the columns
   * - 2
     - multiply stage 1: weight select and partial products to carry-save,
       one pair of vectors per real product
   * - 3
     - multiply stage 2: both layers and the rounding constant compressed to
       one carry-save pair per subcarrier
   * - 4
     - final add, with saturation chosen by a carry-select on the top bits
   * - 5
     - output select, placed beside the lanes
   * - 6
     - TX lane register (first word), last word at 9

Memories
--------

All 20 memories are the kit's ``fakeram_256x64`` behind ``bwf_sram_256x64``.

.. list-table::
   :header-rows: 1

   * - instances
     - contents
     - written by
     - read by
   * - ``codebook0`` to ``codebook5``
     - raw codebook, one 384-bit row per beam
     - APB row commit
     - fold engine, APB row fetch
   * - ``bank_a0`` to ``bank_a5``, ``bank_b0`` to ``bank_b5``
     - folded table, two banks of 256 rows
     - fold engine, idle bank only
     - shadow register, live bank only
   * - ``pilot0``, ``pilot1``
     - 2,048 pilot samples, four a word
     - APB pilot commit
     - burst sequencer, APB pilot fetch

Macro ``m`` of a row holds bits ``64m + 63`` to ``64m``. The macro has no
write mask, so the codebook is written through a 16-weight staging buffer and
the pilot through a 64-bit staging word. Row commit, row fetch and the fold
engine share the codebook in fixed slots of a 16-cycle period, so the fold
engine is never stalled.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - tree target
   * - ``core_clk``
     - east pin
     - 941 ps
     - skew 80 ps, insertion 350 ps, over every register including the TX lanes
   * - ``tx_fclk0``, ``tx_fclk1``
     - generated from ``core_clk`` on the output ports
     - 941 ps
     - lanes within ±40 ps of the forwarded clock at the pins, 50 ps lane to lane
   * - ``rx_clk``
     - east pin, asynchronous
     - 941 ps
     - skew 80 ps, insertion 350 ps at the capture registers
   * - ``apb_clk``
     - north pin
     - 10 ns
     - insertion matched to the mean ``core_clk`` arrival at SS
   * - ``scan_clk`` (mode ``shift``)
     - the three clock ports
     - 10 ns
     -

Crossings are the RX FIFO (Gray pointers through two-stage synchronizers,
words qualified by them), the APB handshakes (four-phase level request and
acknowledge through synchronizers, data held stable and qualified), the
interrupt level, and the reset synchronizers. Each crossing is constrained by
a maximum delay of one core period with hold cut, not by a false path.

Every register has a synchronous reset from its domain's reset synchronizer,
because no ASAP7 scan flop has an asynchronous reset. A synchronizer clears
asynchronously and releases after two flops; two further plain flops then
carry the reset to the logic, so that both assertion and release reach it
through timed paths. Each reset also clears both ends of every crossing that
its domain takes part in, so ``core_rst_n`` is synchronized into all three
domains, ``rx_rst_n`` into rx and core, and ``apb_rst_n`` into apb and core.

Full scan uses ``SDFHx*`` flops in sixteen chains, each within one clock
domain and never ending on a synchronizer's first stage. The chains are
stitched by place when the flops are first placed, and ordered again once the
clock tree exists: each domain's flops are taken in a depth-first walk of its
tree, nearest branch first, and by nearest neighbour within a leaf, and the
walk is cut into the chains' former lengths. Consecutive flops then share a
leaf wherever the chain's length allows, so most shift paths see almost no
clock skew and need no hold delay. The links that still change leaf, at least
one in 30 flops and one at each cut, keep shift hold repair like any other
path. Clock gates are
``ICGx1`` cells behind ``bwf_clock_gate``, on the weight registers, the fold
engine, the calibration unit, the register file and the matrix. The TX lane
registers are not gated.

The ``core_clk`` tree starts at a ``BUFx24`` beside the east pin, because the
port's driver alone takes about 70 ps to pull the clock to the die's middle.
Before the tree is built, each clock gate is split into copies of at most 300
registers, each copy an ``ICGx4`` in the middle of a compact group of them
(recursive halves across the longer side). The tree builder puts the gates on
a tree of their own and pads every other branch to the slowest gated branch,
so a gate over registers spread across the die would set the insertion delay
of the whole clock. Tree buffers are SLVT ``BUFx12`` and ``BUFx8``, with leaf
clusters of 30 registers within 80 um. The memories are taken off the clock
while the tree is built and each is then clocked by its own copy of a tree
buffer, placed beside that buffer and fed from its input. The memory's view
asks 50 ps of hold on every input at every corner, and its write data come
straight from registers, so a memory clocked with its registers needs about
three hold buffers on each input. Once the tree is timed, each copy therefore
moves to the tree buffer whose input arrival brings the memory's worst input
hold slack at FF to 10 ps, as far as the memory's input setup slack at SS
stays positive and the hold slack of its read paths keeps 20 ps. A setup pass
then brings the memories' inputs back to the flow's 25 ps margin, which took
four threshold swaps on the banks' enable paths in the run that chose it. The
codebook and pilot memories have over 400 ps of input setup slack and move
freely. The weight banks' enable paths are long, their write data come
through the row buffer's select logic, and their short and long input paths
leave some hold buffers that no clock arrival removes.

In scan shift the one test clock drives all three trees. The ``apb_clk`` tree
alone is about 100 ps deep at SS against about 300 ps for ``core_clk``, so
every path from the APB side into the core, and every APB output against the
test clock's mean arrival, would need 150 to 200 ps of hold delay. A chain of
``BUFx2`` cells at the ``apb_clk`` port brings the mean ``apb_clk`` arrival to
the mean ``core_clk`` arrival at SS. The APB port budgets are stated against
the mean ``apb_clk`` arrival and follow it, and ``apb_clk`` has no insertion
target. ``rx_clk`` keeps its short tree, since its capture window at the
``rx_data`` pins is stated against the pin and its hold side leaves about
120 ps at SS. The paths from the RX FIFO into the core therefore keep their
shift-mode hold buffers. The measured trees are recorded in the run records.

TX timing
---------

The TX lane registers sit in one column at the east edge, each beside its pin
with its inverter and a ``BUFx6f`` output buffer, so every lane has the same
short wires. They are clocked like every other register, from one leaf of
their own that copies a leaf buffer of the tree. Each lane register drives its
scan successor through a buffer of its own, so that a far successor cannot
load one lane alone. Each forwarded clock is taken from a leaf of the
same column and delayed by a buffer chain that matches the lane register's
clock-to-output (about 78 ps at SS and 39 ps at FF), so lanes and clock switch
together at the pins at both corners.

The window of ±40 ps loses the 30 ps setup and 8 ps hold uncertainty, which
leaves lanes between 32 ps before and 10 ps after the clock edge. The chain is
therefore sized so that the forwarded clock switches about 11 ps after the
lanes at both corners: three ``BUFx2`` after the forwarding buffer and a
``BUFx4f`` output buffer, one size below the lanes' to move the clock about
4 ps later at SS. That puts the lanes in the middle of the remaining
window. The 5% derates on the unshared parts of the lane and clock paths take
most of what is left, so on placement parasitics the lanes kept only 2 to 6 ps
on each side at SS. Each group's clock path is shared down to its last branch
to keep that loss small.

The RX capture registers sit beside their pins on a local ``rx_clk`` tree
whose insertion delay roughly equals the pin-to-register data delay, which
centres the capture window of ±200 ps.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - throughput
     - 2 subcarrier samples a cycle
     - four columns, one complex product each, two layers per subcarrier; 8 subcarriers at 265.6 Msps
   * - latency
     - 9 cycles to the last word
     - pipeline table above
   * - logic stage at SS
     - about 650 ps
     - 941 − 30 uncertainty − 80 skew − 20 clock derate = 811 ps; less 81 ps clock to
       output of SDFHx1, 27 ps setup and 21 ps for the synchronous reset gate leaves
       682 ps, or 650 ps after the 5% data derate
   * - SRAM read to register at SS
     - about 520 ps
     - 941 − 30 − 80 − 20 − 240 (218 ps clock to output with 10% derate for a
       typical-only view) − 27 = 544 ps, less the 5% derate
   * - SRAM input hold
     - 50 ps at every corner
     - room for about five hold buffers per input in each channel
   * - refold
     - 4,096 cycles
     - 256 rows of 16 weights, one complex product a cycle
   * - calibration burst
     - ``L`` + 8,193 cycles plus at most 209 + ``CAL_NORM`` for the update
     - 2,048 pilot frames of four cycles and the +1 lag
   * - pins
     - west 76, east 104, north 122
     - stream 74 and front end 2; TX 68, RX 34, core clock and reset 2; APB 88 and test 34

Setup margin of the flow
------------------------

Repair at placement, after the tree and at global route brings every endpoint
but the TX lanes to 25 ps of setup slack at SS (``SETUP_MARGIN_PS``), and the
ECO's functional pass brings it to 15 ps on the routed extraction
(``ECO_SETUP_MARGIN_PS``). Hold keeps its own margins of 5 to 10 ps. The
figures rest on what runs of the flow without a setup margin were seen to
move:

- from global route to the routed extraction, the worst core_clk path lost
  11.1 ps in signoff-06 (-6.3 to -17.4 ps at SS);
- in a clean run of the release-1.0 commit, the ECO's placement estimate for
  nets it changed read 8.7 ps better than the extraction of its result did;
- that run and signoff-06 started the ECO 12 ps apart on the same endpoint.

25 ps before routing covers the first two together. The ECO's 15 ps leaves at
least 10 ps on every core_clk path in the sign-off run after the ECO's own
estimate error. That 10 ps is the margin that the release asks of the worst
core_clk path, so that a run-to-run move of 12 ps cannot make it negative.
The TX lanes are left out: their window binds them both ways, the ECO does
not repair them, and the TX skew report judges them one corner at a time.

Floorplan
---------

The die is a 2:1 rectangle with the long edges north and south, sized for 53%
starting utilization of the core by cells, taps and macros. A macro is 16.72 by
42 um, so 20 macros take 14,045 um². A macro row is
``10 x 16.72 + 5 x 12 + 4g`` um wide, where 12 um is the channel of a facing
pair and ``g`` the gap at each of the four back-to-back joints.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - west strip
     - stream input, frame counter, APB and register file in the north-west corner
   * - south macro row, flush with the core edge
     - five facing pairs, west to east: ``codebook2``/``codebook3``, ``codebook4``/``codebook5``,
       ``bank_a0``/``bank_b0``, ``bank_a1``/``bank_b1``, ``bank_a2``/``bank_b2``
   * - north macro row, flush with the core edge
     - five facing pairs, west to east: ``codebook0``/``codebook1``, ``bank_a3``/``bank_b3``,
       ``bank_a4``/``bank_b4``, ``bank_a5``/``bank_b5``, ``pilot0``/``pilot1``
   * - central band
     - fold engine in the west, columns 0 and 1 along the south banks, columns 2 and 3
       along the north banks, output select and correlator in the east
   * - east strip
     - TX lane column (north half), RX capture and FIFO write side (south half)

A facing pair is a macro mirrored about its vertical axis (pins east), the
channel, and a macro in R0 (pins west). The two banks of one macro index always
form a pair, so their read data meets in the channel, where the bank select and
the shadow register bits of that macro are placed. Back-to-back macros have a
hard placement blockage between them. Macro orientation is R0 or MY only,
because the pins are on M4 on one vertical edge.

Power grid and routing layers
-----------------------------

The grid uses M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps that are
the block's supply pins. M5 straps over each macro reach its M4 supply pins.
Via stacks from M6 to M8 pass M7 outside its reserved tracks. Signals use M2
to M7. A third of the M7 tracks, in evenly spaced bands of routing blockage over
the whole block, is reserved for the fiber-port buses. The static drop limit is
3% of the supply on each rail, counting 3 mW per SRAM macro.

RTL freeze
----------

The RTL is frozen at commit 615a05e. From there on an RTL change needs a
reason from a report, a review or a failing test, and is named in the run
record that first uses it. The last change before the freeze was the pending
copy at a further strobe's edge, which the strobe case of the bench called for.

One change was made after the freeze, for release 1.1. A clean rebuild of
release 1.0 missed setup at SS by 0.2 ps on ``apb.access_index[1]`` to
``apb.pilot_low_write``: the captured register index fanned out through a
deep decode (fault, write strobe, register select) to every write strobe, and
the worst core_clk paths of signoff-06 lay in the same cone. The register
interface now decodes the access from the held request and captures the
fault, the write and one select per register or group together with the
access, so each strobe of the execute cycle is a register ANDed with the
state. The codebook decodes ``stage_index`` into a registered one-hot target
a cycle ahead of ``stage_write``, which rises only on the cycle after the
capture. An access takes the same number of core cycles as before and the
locked testbench runs unchanged; the specification's register timing does
not change.

At 53% starting utilization the synthesized netlist gave this outline. It is
now a goal of the limits (``die_area_um2`` at most 41,888), and the flow builds
it from fixed figures (``CORE_HEIGHT``, ``DIE_WIDTH`` and ``DIE_HEIGHT`` in
``flow/settings.mk``) rather than from the cell area, so hold buffers or a
sizing change cannot grow it. The floorplan check holds the die to it.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 289.44 x 144.72 um
   * - die_area_um2
     - 41,887.76
   * - core
     - 280.80 x 140.40 um at (4.32, 2.16)
   * - utilization of the core at the floorplan
     - 53.63%


Saturation count
----------------

Release 1.3 added the TX saturation count and its interrupt (the
specification's section TX saturation count) as a functional ECO on release
1.2's routed database. Release 1.4 carries the same change in the sources, and
the flow builds it from synthesis on. Release 1.3 itself is rebuilt from its
own commit (9ce8f71), whose ``make signoff`` rebuilds release 1.2 and applies
the ECO. The ECO's record is runs/eco-saturation-01.rst.

The clip test of ``layer_sum`` is repeated as ``layer_clips`` and registered
beside each word, so the word's own path gains only the load of the new gates
on the layer-sum registers. With four columns each lane has one flag
(``lane0_clip_q``, ``lane1_clip_q``). With three, each of the eight result
registers keeps its flag, which the lane select picks with the word. The
output select registers the flags of the words that it takes (``clip_q``),
with zero words, pilot words and reset cleared, so each flag is high at the
edge that selects a clipped word and the count rises at the edge that
launches it. ``SATURATIONS`` adds 0, 1 or 2 a cycle and saturates. It is
cleared by a write to 0x0A8, which the register decode maps, and
``IRQ_STATUS`` and ``IRQ_ENABLE`` have bit 7. Every new register is in the
core clock domain, and the read goes through the existing APB crossing.

The functional ECO scripts (``flow/scripts/eco_functional.tcl`` and the
scripts it calls) stay in the flow for a later change. They copy the fan-in
cones of changed registers from a new synthesis into a routed database, clock
each new register from its nearest leaf buffer, put it on the scan chain of
its nearest register, route only the changed nets and repair on extracted
parasitics without moving a cell of the database they start from.

Spare cells
-----------

A fault found after the masks must be fixed in metal on release 1.4's
database, so spare gates and flops are designed into the base layers. They
are placed in islands after global placement by ``flow/scripts/spares.tcl``,
from the table in ``flow/scripts/spare_islands.tcl`` and the settings in
``flow/spares.mk``, and ``make spare-report`` holds the final database to the
bounds below.

Mix
~~~

The mix follows what the design's own ECOs used. The release 1.3 ECO added
459 cells: mostly two-level AND-OR and OR-AND gates (OA222x2, OA21x2, AO21x1,
AOI22x1, OAI22x1), AND2x2, BUFx2 to BUFx12f, XOR2x2, NAND2x1, NOR2x1, INVx1
and 23 SDFHx1. The flow's ECO passes add BUFx2 hold and repair buffers. One
island holds:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - inputs tied
   * - INVx1
     - 2
     - low
   * - BUFx2, BUFx4f, BUFx6f
     - 2, 1, 1
     - low
   * - NAND2x1, NOR2x1
     - 2, 2
     - high, low
   * - AND2x2
     - 1
     - high
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - high, low, high, low
   * - AO21x1, OA21x2, OA222x2
     - 1 each
     - high, low, low
   * - XOR2x2, XNOR2x2
     - 1 each
     - low
   * - SDFHx1
     - 2
     - low (D, SE, SI), CLK on the tree
   * - TIEHIx1, TIELOx1
     - 1 each
     - (the island's ties)

That is 22 gates and flops and two tie cells, all in LVT, the flavor of the
function's cells, because a metal-only change cannot swap a threshold
voltage (the implant is a base layer). The buffers double as hold delay,
since a metal-only change cannot place a new hold buffer. The SDFHx1 is the
scan flop of the chains, so a spare flop can join a chain.

Islands and count
~~~~~~~~~~~~~~~~~

The islands follow the data flow of the floorplan. Their centres come from
the macro rows and the core's edges, so they move with the floorplan:

.. list-table::
   :header-rows: 1

   * - region
     - islands
     - place
   * - west strip
     - 3
     - the strip's middle at three eighths, five eighths and seven eighths of
       the core height, beside the stream, front-end and APB port buffers
       (the strip's south holds no cells)
   * - macro channels
     - 10
     - the centre of each facing pair's channel, north and south rows, where the
       bank selects and shadow registers sit; the APB registers lie around
       the first north channel
   * - central band
     - 10
     - a south and a north row at a quarter and three quarters of the band,
       at the channels' x: fold engine in the west, the matrix columns along
       both rows, output select and correlator in the east
   * - east strip
     - 4
     - 40% of the way from the macros to the core's edge, at an eighth, three
       eighths, five eighths and seven eighths of the core height: RX capture
       beside the second from the south, the TX lanes in the north

That gives 27 islands of 24 cells, 648 spare cells, about 1.2% of the
function's 56,000 standard cells. ``make spare-report`` fails outside 1% to
2%.

An island's cells start in six rows of 4 um around its centre and are
legalized with the rest of the placement, so they stay within 10 um of the
centre. The east islands keep off the TX and RX pin column, where the lane
buffers and their forwarded-clock chains sit matched to the pins, and no
spare lies within 4 um of the east or west core edge. Legalization keeps
spares out of the macro halos and the blockages between back-to-back macros,
and the report checks both.

Bounds
~~~~~~

A fix of a few gates in metal takes a net near the fault to an island and
brings the result back, which adds two legs of wire. A cell within 40 um of
an island's centre reaches any of its cells, which stay within 10 um of the
centre, over at most 50 um. At the flow's signal wire (32.3 ohm and 0.173 fF
a micron) such a leg adds 8.7 fF and 7 ps of wire delay. Behind a BUFx2 at
SS (2.6 ps a fF) the leg costs about 30 ps more than a local connection, and
behind an x1 gate (about 5 ps a fF) about 50 ps. A fix with two legs and
three spare gates therefore costs 120 to 160 ps at SS. It fits on a path with
that much slack, and a path with less takes one of the island's buffers at
the tap to drive the first leg. Every standard cell lies within 40 um
(Manhattan, centre to centre) of a complete island, one with its whole mix
unused.

Each spare flop is a sink of the clock tree from the start. The insertion
stage connects its clock pin to the port net of one of its island's clocks
before the tree is built, so the tree builder puts an ungated leaf within
reach of every island. Both flops of an island take core_clk, except in the
first north channel (one flop on core_clk and one on apb_clk) and in the
second east island (core_clk and rx_clk). A change that uses a spare flop on
its own clock therefore adds no clock wire and no load to any leaf, and the
flop's clock arrives balanced with the registers around it. Only about one
``core_clk`` leaf in eight is ungated, so without this an island could lie
far from every leaf that a spare flop may join.

A spare flop that must take its island's other clock joins a leaf of that
clock as one more sink. The leaf must not be behind a clock gate and must
drive fewer than 30 sinks (``CLOCK_CLUSTER_SIZE``, the tree's own cluster
size). On M5 (19 ohm and 0.17 fF a micron), 60 um of clock wire and a flop's
clock pin add about 11 fF to the leaf, which moves the leaf's delay at SS by
about 4 ps (a BUFx12 takes 0.4 ps a fF), less than the flow's hold margin of
5 ps, so the leaf's other sinks keep their hold. That margin would be used up
at about 70 um. The new sink itself sees about 6 ps more of wire delay, which
the change's own timing check covers. Each spare flop therefore lies within
60 um of its own leaf and of such a leaf of each other clock that its island
serves. A register behind a clock gate is fixed with an ungated leaf and its
enable folded into D by spare gates.

Insertion
~~~~~~~~~

The spares are created after global placement and the scan stitch, so no
spare flop is on a chain. Every input but a flop's clock is tied to the
island's tie-high or tie-low net and every output is left open, so no spare
drives a net. Spare gates, ties and tie nets are ``dont_touch``, so no repair
resizes, buffers or removes them, and ``repair_tie_fanout`` does not split
the island's ties. The spare flops are not ``dont_touch``, since a
``dont_touch`` flop stops the tree builder. With D, SI and SE tied and QN
open they begin and end no timed path, so no repair acts on them, and they
only add 54 clock pins to the tree. Spares are counted apart from the
function in the design report.

Using a spare
~~~~~~~~~~~~~

The next release after 1.4 is a metal-only change on release 1.4's database,
signed off with ``[frozen]`` keeping ``base_layers``. Such a change creates,
resizes and moves no cell and runs no repair pass and no detailed placement.
It maps the fix onto spare cells, clears ``dont_touch`` on the spares and tie
nets that it uses, cuts the used inputs off the tie net and connects them
and the outputs to the nets of the fix, and leaves every unused input of a
used gate on its tie net. The wires of the touched nets are then destroyed
and routed again incrementally, as the functional ECO scripts do. Those
scripts also add, place and size cells, so only their routing and report
steps serve a metal-only change.

A change that uses a spare flop also does the following in metal:

1. Its CLK stays on its own leaf. A flop that must take its island's other
   clock moves to the leaf net that the spare report names for that flop and
   clock.
2. It joins a scan chain between two consecutive flops of that leaf, so both
   new links stay within one leaf and need no hold delay beyond what the
   chain had. The spare's SI takes the first flop's QN, the second flop's SI
   takes the spare's QN, and the spare's SE joins the second flop's
   scan-enable net. The chain is then one flop longer and inverts once more.
3. The scan report is written again, since the scan-shift check holds each
   chain to its length and parity there. The functional ECO script's chain
   step (``flow/scripts/eco_functional.tcl``) makes the same links and
   rewrites the report from them, and a metal-only change takes that step
   with the spare flop in place of a new one.

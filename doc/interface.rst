Kalymnos-BWF ports and registers
================================

This page specifies what you see at the ports and registers of ``bwf``, the
beam-weight and link-calibration block of one fiber. It is written so that the
block can be verified from it alone. The parameter ``COLUMNS`` (3 or 4, built
at 4) sets the number of multiplier columns. Everything below holds for four
columns; the three-column schedule is given in its own section.

Numbers
-------

Samples, weights, corrections and pilot samples are complex, in two's
complement, with I in the upper half of their field and Q in the lower.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - format
   * - layer sample, TX and RX lane word
     - 16 + 16
     - integer
   * - beam weight (raw and folded)
     - 12 + 12
     - 1.11, so 2048 is 1.0
   * - correction ``c``, response ``e``
     - 16 + 16
     - 2.14, so 16384 is 1.0
   * - pilot sample ``p``
     - 8 + 8
     - integer

``a >>> s`` is an arithmetic shift right (rounding toward minus infinity).
``satN(v)`` clips ``v`` to the range of an N-bit signed number.
``trunc(a / b)`` divides and rounds toward zero.
For complex ``a`` and ``b``, ``a·b`` has I part ``ai·bi − aq·bq`` and Q part
``ai·bq + aq·bi``, both exact.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - main clock, 1.0625 GHz
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``s_axis_tdata[63:0]``
     - in
     - core
     - layer 0 in bits 31:0, layer 1 in bits 63:32
   * - ``s_axis_tuser[7:0]``
     - in
     - core
     - beam index of the sample
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - core
     - AXI4-Stream handshake
   * - ``dfe_sym_strobe``
     - in
     - core
     - symbol strobe, one cycle high
   * - ``dfe_tdd_guard``
     - in
     - core
     - high during the TDD guard period
   * - ``tx0_data[31:0]``, ``tx0_frame``
     - out
     - core
     - TX group 0 (subcarriers 0 to 3)
   * - ``tx1_data[31:0]``, ``tx1_frame``
     - out
     - core
     - TX group 1 (subcarriers 4 to 7)
   * - ``tx_fclk0``, ``tx_fclk1``
     - out
     -
     - forwarded clocks, ``core_clk`` at the pins
   * - ``rx_clk``
     - in
     -
     - loopback ADC clock, 1.0625 GHz, unknown phase
   * - ``rx_rst_n``
     - in
     - async
     - RX reset, active low
   * - ``rx_data[31:0]``
     - in
     - rx
     - loopback word, sampled on the rising edge of ``rx_clk``
   * - ``apb_clk``
     - in
     -
     - register clock, 100 MHz
   * - ``apb_rst_n``
     - in
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[15:0]``, ``apb_pwdata[31:0]``
     - in
     - apb
     - APB requester signals
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - apb
     - APB completer signals
   * - ``apb_irq``
     - out
     - apb
     - interrupt, high while an enabled status bit is set
   * - ``scan_en``, ``test_mode``
     - in
     -
     - scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - scan
     - scan chains; ``scan_out`` is 0 until the chains are stitched

Every input named with a clock is sampled on that clock's rising edge. In the
rest of this page an edge means a rising edge of ``core_clk`` unless another
clock is named.

Layer stream
------------

The core divides time into frames of four cycles, numbered by a slot from 0
to 3. ``s_axis_tready`` is high in slot 0 of a frame, and only then, when
``CTRL.STREAM_EN`` is 1, the core is out of reset, and no calibration burst
holds the stream (see Calibration). A sample is accepted at the edge that ends
a cycle with ``s_axis_tvalid`` and ``s_axis_tready`` both high; that edge is
its acceptance edge ``a``. One sample of each layer is therefore taken every
four cycles at most.

The slot counter starts at 0 in the first cycle after the core reset has been
applied and counts without a stop. ``s_axis_tready`` is first high in slot 0
of the frame after the core leaves reset.

The frame whose slot 0 ends at the acceptance edge carries the sample.
Subcarrier ``k`` of a sample is

``y_k = sat16((x_0·w_{0,k} + x_1·w_{1,k} + 1024) >>> 11)``

for each of I and Q, where ``x_l`` is layer ``l`` of the sample and ``w_{l,k}``
the folded weight of layer ``l`` and subcarrier ``k`` in the active weight set.

TX lanes
--------

The words of a sample accepted at edge ``a`` are launched at edges ``a + 6``
to ``a + 9``: subcarrier ``p`` on ``tx0_data`` and subcarrier ``4 + p`` on
``tx1_data`` at edge ``a + 6 + p``. ``tx0_frame`` and ``tx1_frame`` are high
with the words of ``p = 0``. The latency, counted to the last word of the
sample, is 9 cycles and never changes.

The lanes follow the frames without a gap. A frame in which no sample was
accepted, because ``s_axis_tready`` or ``s_axis_tvalid`` was low, carries
zero words, and its frame lane is still high in its first word cycle. While
the core is in reset, every lane, including the frame lanes, is 0. A sample
accepted while the live bank holds no folded table (after a core reset, before
the first swap) is sent as zero words.

``tx_fclk0`` and ``tx_fclk1`` carry ``core_clk``. Their rising edge is placed
about 11 ps after the lanes switch, so that the DAC, which samples on the
falling edge, sees each word in the middle of its window. Lanes switch within
±40 ps of the rising edge of their own group's clock at the pins, and within
50 ps of each other in a group.

Weights and beams
-----------------

A beam set holds 16 complex weights. Weight ``n`` (0 to 15) belongs to layer
``(n >> 2) & 1`` and subcarrier ``4·(n >> 3) + (n & 3)``, and occupies bits
``24n + 23`` to ``24n`` of the 384-bit row, with I above Q.

The raw codebook holds 256 rows, one per beam. The folded table has two banks
of 256 rows, A and B. One bank is live and the other idle. Each folded weight
is

``w' = sat12((w·c_k + 8192) >>> 14)``

for each of I and Q, where ``w`` is the raw weight and ``c_k`` the correction
of its subcarrier, taken when the refold started.

The beam is carried in ``s_axis_tuser`` of every accepted sample. The pending
beam is the beam of the latest sample accepted before a symbol strobe, that
is, at an edge earlier than the one that samples ``dfe_sym_strobe`` high. A
sample accepted at the strobe's own edge belongs to the following strobe, both
its beam and its weights: it is sent with the old set, and the first sample
after the strobe is the next one accepted.

At a strobe the block takes the pending beam and the bank that will then be
live, and loads that row into the active weights at the edge that follows the
acceptance edge of the first sample accepted after the strobe. That sample
and every later one use the new set for all eight subcarriers; earlier
samples use the old set for all eight. If a further strobe comes before any
sample has been accepted, it replaces the first strobe's beam and bank. A
sample accepted at a further strobe's own edge is the first sample after the
earlier strobe and takes its set.

If the row is not in the shadow register at the copy edge, the active weights
stay and the copy waits for the following strobe. With the stream running this
cannot happen, because a beam accepted in one frame has had at least five
cycles by the copy edge.

While ``CTRL.STREAM_EN`` is 0, the active weights follow the latest accepted
beam in the live bank without waiting for a strobe, so that the first samples
after the stream is enabled use them. The stream counts as disabled from the
second cycle after ``STREAM_EN`` is cleared and once no accepted sample is in
flight. Once the stream counts as disabled, a copy armed by a strobe is
dropped and the weights follow the beam as above.

Refold and bank swap
--------------------

A refold writes the idle bank with the folded table, 16 cycles a row and
4,096 cycles in all, and sets ``STATUS.SWAP_PENDING`` and
``IRQ_STATUS.REFOLD_DONE`` no later than 4,128 cycles after it starts. It
starts on ``COMMAND`` = REFOLD or after a calibration update. It takes a
snapshot of the eight corrections when it starts.

A swap that is pending at the edge that samples a strobe takes place at that
strobe: the idle bank becomes live and ``IRQ_STATUS.SWAP_DONE`` is set. A swap
that becomes pending at that same edge or later waits for the following strobe.
While ``CTRL.STREAM_EN`` is 0, a pending swap takes place at once.

A refold request made while a refold runs or a swap is pending is queued
(``STATUS.REFOLD_QUEUED``) and starts once the swap has happened, because the
pending bank must not be rewritten. Further requests merge with the queued
one.

The refold reads codebook row ``r`` once, in the ``r``-th 16-cycle period of
the refold. A row commit that completes before that read is folded; one that
completes after it is not folded until the next refold. Software should
commit the codebook before requesting the refold.

Calibration
-----------

When ``CTRL.CAL_EN`` is 1 and ``CAL_MASK`` is not 0, each guard period (a
rising edge of ``dfe_tdd_guard``) runs one burst on subcarrier ``k``, the next
subcarrier in ``CAL_MASK`` after the last one that was updated or found below
the floor, in cyclic order from 0. After a core reset the first is the lowest
set bit. A rising edge before the previous burst's decision starts no burst
and is not counted. ``CTRL.CAL_EN`` is sampled at the guard's rising edge, so
clearing it lets a running burst finish. An abort leaves the last subcarrier
unchanged, so the next burst takes ``CAL_NEXT``: the same subcarrier unless
``CAL_MASK`` has dropped it.

A burst runs as follows.

1. From the first frame boundary after the edge that samples the guard high,
   ``s_axis_tready`` stays low.
2. The pilot starts with the first frame after the last word of the last
   accepted sample has left the lanes, so no accepted sample is lost, and
   no sooner than the first pilot word can be fetched and multiplied. Let
   ``t0`` be the edge that launches the first word of pilot frame 0. It
   lies 8 to 11 edges after the edge that samples the guard high, and 8 to
   16 in the three-column build, whose samples take longer to leave.
3. In pilot frame ``n`` (0 to 2,047), launched at edges ``t0 + 4n`` to
   ``t0 + 4n + 3``, every lane word is zero except that of subcarrier ``k``,
   which carries ``sat16((p_n·c_k + 32) >>> 6)`` for each of I and Q. The
   frame lanes are high in the first cycle of each pilot frame.
4. The correlator takes the loopback words that the RX FIFO delivers at edges
   ``t0 + L + d + m``, for ``m`` from 0 to 8,191 and lag offsets ``d`` of −1,
   0 and +1, where ``L`` is ``CAL_LAG``. For each ``d`` it forms
   ``r_d = Σ y_m·conj(p_{m >> 2})`` exactly (40-bit accumulators cannot
   overflow here).
5. The lag offset with the largest ``|Re r_d| + |Im r_d|`` is chosen, on a tie
   0 before −1 before +1. Its response is
   ``e = sat16(r_d >>> CAL_NORM)`` for each of I and Q. ``CAL_RESPONSE`` and
   ``CAL_RESULT`` are written.
6. If ``|e_i| + |e_q|`` is below ``CAL_FLOOR``, or ``e`` is 0, no update is
   made and ``IRQ_STATUS.CAL_FLOOR`` is set. Otherwise the estimate is
   ``q = c_k / e``, with
   ``q_i = sat16(trunc((c_i·e_i + c_q·e_q)·16384 / (e_i² + e_q²)))`` and
   ``q_q = sat16(trunc((c_q·e_i − c_i·e_q)·16384 / (e_i² + e_q²)))``.
   The first update of a subcarrier after a core reset sets ``c_k = q``.
   Every later one sets ``c_k = sat16(c_k + ((q − c_k) >>> CAL_MU))`` for each
   of I and Q. ``IRQ_STATUS.CAL_UPDATE`` is set and a refold is requested.
7. The burst ends when the update or the floor decision is made. The
   update is made at most 209 + ``CAL_NORM`` cycles after the edge that
   delivers the last correlator word (240 at ``CAL_NORM`` = 31), and the floor
   decision at most 25 + ``CAL_NORM`` cycles after it. ``s_axis_tready``
   returns at the next frame boundary.

With a loopback of constant gain ``h``, the response after each update obeys
``e − 1 = (e_previous − 1)·(1 − 2^−MU)`` for any phase of ``h``, and the first
update brings ``e`` to 1 at once.

The burst is aborted, with no update, if the guard falls before the last
correlator word has arrived, or if the RX FIFO flags an error or an RX reset
occurs before the last correlator word has arrived. The guard counts as
falling before the last correlator word if the edge that samples it low is at
or before the edge that delivers that word. A burst that starts while the RX
FIFO is in reset is aborted and counted. An abort increments ``CAL_ABORTS`` and
sets ``IRQ_STATUS.CAL_ABORT``. A core reset ends any burst and clears the
counts.

After an abort, pilot words can still be launched up to the second edge after
the edge that samples the guard low (or flags the RX error or reset), and the
lanes then carry zero words until data resumes. The stream resumes at the next
frame boundary: ``s_axis_tready`` is high in the slot that starts at the first
frame boundary after the edge that samples the guard low.

Corrections are 1.0 (16384 + j0) after a core reset, so folded weights equal
raw weights until calibration has run.

RX loopback
-----------

``rx_data`` is captured on every rising edge of ``rx_clk`` and written into an
eight-entry asynchronous FIFO. Once both the RX and core resets have ended,
the core side waits until two entries are visible and then takes one word
every cycle without testing for empty, so the delay from the pins to the
correlator stays fixed until the next reset. That delay is ``F`` core cycles,
where ``F`` is 4 or 5 depending on the phase of ``rx_clk``, and can change at
each reset. ``L`` is set to the loopback delay plus 5, and is at least 1. The loopback
delay is the delay from the ``core_clk`` edge that launches a word to its
arrival at the ``rx_data`` pins, in core cycles rounded up. The lag search of step 5 then finds the true lag at
offset −1 or 0, and still at +1 should the loopback be one cycle longer than
programmed. The core side flags an
underflow when it sees no entry and an overflow when it sees six or more, and
then restarts two entries behind the write pointer, so one event is counted
once. A FIFO underflow or overflow increments
``RX_ERRORS``, sets ``IRQ_STATUS.RX_FIFO_ERROR`` and aborts a running burst.

Registers
---------

Registers are 32 bits wide and addressed in bytes. ``apb_paddr[1:0]`` is
ignored. Unused bits read 0 and ignore writes. An access to an address not
listed completes with ``apb_pslverr`` high, returns 0 and writes nothing. A
write to a read-only register is ignored without an error.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4257_01NN
     - 31:8 0x425701, 7:0 ``COLUMNS``
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - 0 ``STREAM_EN``, 1 ``CAL_EN``
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_0700
     - 0 ``LIVE_BANK`` (0 = A), 1 ``LIVE_VALID``, 2 ``REFOLD_BUSY``,
       3 ``SWAP_PENDING``, 4 ``REFOLD_QUEUED``, 5 ``CAL_BUSY``,
       6 ``RX_RUNNING``, 10:8 ``CAL_NEXT``, 23:16 ``CALIBRATED``
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - 0 ``REFOLD_DONE``, 1 ``SWAP_DONE``, 2 ``CAL_UPDATE``, 3 ``CAL_ABORT``,
       4 ``CAL_FLOOR``, 5 ``UNDERFLOW``, 6 ``RX_FIFO_ERROR``,
       7 ``SATURATION`` (from release 1.3)
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - as ``IRQ_STATUS``
   * - 0x014
     - ``COMMAND``
     - WO
     -
     - 2:0 1 REFOLD, 2 ROW_COMMIT, 3 ROW_FETCH, 4 PILOT_COMMIT, 5 PILOT_FETCH
   * - 0x018
     - ``ROW``
     - RW
     - 0
     - 7:0 codebook row for ROW_COMMIT and ROW_FETCH
   * - 0x01C
     - ``PILOT_ADDR``
     - RW
     - 0
     - 8:0 pilot word for PILOT_COMMIT and PILOT_FETCH
   * - 0x020
     - ``PILOT_LO``
     - RW
     - 0
     - bits 31:0 of the pilot staging word
   * - 0x024
     - ``PILOT_HI``
     - RW
     - 0
     - bits 63:32 of the pilot staging word
   * - 0x040 + 4n
     - ``STAGE[n]``, n = 0 to 15
     - RW
     - 0
     - 23:12 I, 11:0 Q of weight ``n`` of the row staging buffer
   * - 0x080
     - ``CAL_MASK``
     - RW
     - 0
     - 7:0 subcarriers to calibrate
   * - 0x084
     - ``CAL_LAG``
     - RW
     - 0
     - 13:0 ``L``
   * - 0x088
     - ``CAL_NORM``
     - RW
     - 0
     - 4:0 ``NORM``
   * - 0x08C
     - ``CAL_MU``
     - RW
     - 0
     - 3:0 ``MU``
   * - 0x090
     - ``CAL_FLOOR``
     - RW
     - 0
     - 16:0 floor on ``|e_i| + |e_q|``
   * - 0x094
     - ``CAL_RESULT``
     - RO
     - 0
     - 2:0 subcarrier of the last completed burst, 5:4 lag offset chosen
       (0 for −1, 1 for 0, 2 for +1), 8 1 if that burst updated ``c_k``
   * - 0x098
     - ``CAL_RESPONSE``
     - RO
     - 0
     - ``e`` of the last completed burst, I in 31:16, Q in 15:0
   * - 0x09C
     - ``CAL_ABORTS``
     - RW
     - 0
     - 15:0 aborted bursts, saturating; any write clears it
   * - 0x0A0
     - ``UNDERFLOWS``
     - RW
     - 0
     - 15:0 stream underflows, saturating; any write clears it
   * - 0x0A4
     - ``RX_ERRORS``
     - RW
     - 0
     - 15:0 RX FIFO errors, saturating; any write clears it
   * - 0x0A8
     - ``SATURATIONS``
     - RW
     - 0
     - 15:0 clipped TX subcarrier words, saturating; any write clears it
       (from release 1.3)
   * - 0x0C0 + 4k
     - ``CORR[k]``, k = 0 to 7
     - RW
     - 0x4000_0000
     - correction ``c_k``, I in 31:16, Q in 15:0

``STATUS.CAL_NEXT`` is the subcarrier of the next burst: the next set bit of
``CAL_MASK`` after the last subcarrier, in cyclic order. The last subcarrier is
7 after a core reset, so the first burst takes the lowest set bit. While
``CAL_MASK`` is 0, ``CAL_NEXT`` reads the last subcarrier (7 after a core
reset). ``STATUS.CALIBRATED`` bit ``k`` is 1 once subcarrier ``k`` has been
updated since the core reset. ``STATUS.RX_RUNNING`` is 1 once the RX FIFO has
started after both the RX and core resets.

A write to ``CAL_LAG``, ``CAL_NORM``, ``CAL_MU`` or ``CAL_FLOOR`` while
``STATUS.CAL_BUSY`` is 1 may or may not be used by that burst.

A ``COMMAND`` write with any other value in bits 2:0 completes with
``apb_pslverr`` high and does nothing. A read of ``COMMAND`` returns 0.

- ROW_COMMIT writes the 16 staging weights to codebook row ``ROW``. The access
  completes once the row is written, within 24 core cycles.
- ROW_FETCH reads codebook row ``ROW`` into the staging buffer, which then
  reads back through ``STAGE[n]``.
- PILOT_COMMIT writes the pilot staging word to pilot word ``PILOT_ADDR``;
  PILOT_FETCH reads it back into the staging word. Pilot sample ``n`` lies in
  word ``n >> 2``, in bits ``16j + 15`` to ``16j`` with ``j = n & 3``, I above
  Q. A pilot write while ``CTRL.CAL_EN`` is 1 may or may not be seen by a
  burst that runs at that time.
- REFOLD requests a refold and completes at once.

``IRQ_STATUS`` bits are set by their events and cleared by writing 1; an event
in the same cycle as the clearing write wins. ``apb_irq`` is high while
``IRQ_STATUS & IRQ_ENABLE`` is not 0, a few ``apb_clk`` cycles after the event.

A stream underflow is counted for a frame whose ``s_axis_tready`` was high in
slot 0 while ``s_axis_tvalid`` was low, the guard was low, and a sample has
been accepted since the last strobe. Gaps of TDD uplink periods, of bursts and
of a disabled stream are therefore not counted. A sample accepted at a strobe's
own edge counts as accepted after that strobe. A frame whose slot 0 ends at the
edge that samples a strobe is not counted.

A write to ``CORR[k]`` takes effect at the next refold. A burst on
subcarrier ``k`` uses the value of ``c_k`` taken when it starts, for the pilot
and for the update, so an update overwrites a write made during its burst.
When an update and a write to the same correction fall in the same cycle, the
update wins.

TX saturation count
~~~~~~~~~~~~~~~~~~~

From release 1.3, ``SATURATIONS`` counts the TX subcarrier words that the
beam matrix clipped, so that the digital front end can back its gain off.
Each data word on ``tx0_data`` or ``tx1_data`` carries one subcarrier sample,
so one accepted stream sample whose eight subcarriers all clip adds 8.

- A word counts once when ``sat16`` clipped its I part, its Q part or both,
  in ``y_k = sat16((x_0·w_{0,k} + x_1·w_{1,k} + 1024) >>> 11)``. A result that
  equals 32767 or −32768 without clipping does not count.
- It counts at the edge that launches it on the lanes: the count and
  ``IRQ_STATUS.SATURATION`` change at the same ``core_clk`` edge as the lane
  register. ``apb_irq`` follows as for the other bits.
- Zero words never count: the words of a frame in which no sample was
  accepted, the words of a sample accepted while the live bank holds no folded
  table, whose weights are all 0, and every word while the core is in reset.
  A core reset clears the count. An RX reset leaves it alone.
- Pilot words never count. During a calibration burst the lanes carry zeros
  and the pilot word, which ``sat16((p_n·c_k + 32) >>> 6)`` forms outside the
  beam matrix; neither counts, even where the pilot product clips. Data
  words that leave the lanes before the output select switches to the pilot
  count as usual.
- The two lanes carry two words, so the count rises by 2 at an edge that
  launches two clipped words. It stops at 0xFFFF: from 0xFFFE, two clipped
  words give 0xFFFF, and at 0xFFFF it stays.
- Any write clears it, whatever the data. A write takes effect at one core
  edge inside its access, and after that edge the count equals the number of
  clipped words launched at that edge (0, 1 or 2). A read samples the count
  at one core edge inside its access, so while the stream clips, a read
  returns the words launched between the two accesses' edges.
- A write of 1 to ``IRQ_STATUS.SATURATION`` at the edge of a new clipped
  word leaves the bit set: the event wins, as for every status bit.
- With ``COLUMNS`` = 3 the same rules hold. The four word cycles of each
  superframe that carry zero words never count.

``ID`` does not change with release 1.3. Release 1.2 completes an access to
0x0A8 with ``apb_pslverr`` high, as for every unlisted address, and release
1.3 completes it without, so software can tell the two apart. Software written
for release 1.2 that writes ones to unused bits of ``IRQ_ENABLE`` must write 0
to bit 7, or a clipping stream will hold ``apb_irq`` high. While clipping
persists, a handler can clear ``IRQ_ENABLE.SATURATION`` and poll the count.

APB accesses
------------

Every register lives in the core clock domain, so each access crosses to it
and back through a four-phase handshake. An access takes about six
``apb_clk`` cycles. ``apb_pready`` stays low while the access is under way.

Resets
------

Each reset input is asserted asynchronously and released through a
synchronizer in every domain that it clears. The logic of a domain is reset,
and released, by a register after that synchronizer, so both edges are timed.
A domain is in reset from the edge that applies its reset to the edge at which
it is released, two to four of its own clock edges after the input changes.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - effect on the other domains
   * - ``core_rst_n``
     - 40 ns
     - every core register: configuration, staging buffers, corrections,
       counts, bank validity, beams, both ends of the APB handshakes and of
       the RX FIFO
     - an APB access under way, or started before the APB side has left the
       reset, completes with ``apb_pslverr`` high once the APB side has left
       the reset; the RX FIFO restarts
   * - ``rx_rst_n``
     - 20 ns
     - the RX capture and both ends of the RX FIFO
     - a running burst is aborted and counted; the stream is unaffected
   * - ``apb_rst_n``
     - 40 ns
     - the APB side and both ends of each handshake
     - core registers keep their values; a command in progress is either
       performed whole or not at all

The minimum low time is set by the slowest domain that a reset clears and by
the handshakes between that domain and the core. ``core_rst_n`` and
``apb_rst_n`` both clear the APB side, whose reset is applied by the third
``apb_clk`` edge after the input falls (the two retiming flops, then the
logic's own synchronous reset), so up to 30 ns later. Until then the APB side
holds its power-up state, and so may the request it sends to the core. The
core leaves reset two to four ``core_clk`` edges after its input rises, and by
then the request that its synchronizer samples must be the one the APB reset
has cleared. Four ``apb_clk`` cycles, 40 ns, cover the three edges and the
phase of the first. ``rx_rst_n`` clears only the RX and core domains, which
both run at 1.0625 GHz and apply the reset within five edges, so its 20 ns is
set by the flops' pulse width with a wide margin.

Once every domain is running, a shorter pulse still resets each domain that it
clears, because the synchronizer's first two flops clear at once and hold the
reset until two edges after the input rises. The minimum therefore matters at
power-up, when every register starts unknown. At power-up, assert all three
resets together, hold each for at least its minimum, and release them in any
order.

- An access whose completion is registered before the APB side has applied
  the core reset (at its first two ``apb_clk`` edges) returns the core's
  answer from before the reset. Every later completion carries
  ``apb_pslverr``. A completion is registered at the ``apb_clk`` edge at which
  the requester samples ``apb_pready`` high.
- An access whose ``apb_psel`` is first sampled at or before the fourth
  ``apb_clk`` edge after ``core_rst_n`` rises completes with ``apb_pslverr``
  high and does nothing.
- This, and the error for an access started before the APB side has left the
  reset, hold where ``apb_rst_n`` is high at the last ``apb_clk`` edge before
  ``core_rst_n`` rises. Where ``apb_rst_n`` rises after that edge, the APB
  reset governs: an access that the APB side takes once it has left both
  resets is performed normally.
- While the APB side is in reset, ``apb_pready`` and ``apb_pslverr`` are low,
  from the cycle that ends with the edge that applies the reset.
  After it, ``apb_pready`` is held low until the core's acknowledge reads 0, so
  no command is replayed or lost.
- The core acts on a request only after it has seen the request low since its
  own reset ended. A request left high from before a core reset is therefore
  never performed.
- A command whose request reached the core before the reset may already
  have been performed when its access completes with ``apb_pslverr``, because
  the two domains see the reset at different times. The error therefore means
  that the outcome is unknown. Software reloads the staging buffers, which the
  core reset has cleared, and repeats the command. The request itself is never
  replayed by the block.
- An access whose request reaches the core after the core reset has ended is
  performed normally, even if the APB side has not yet seen that reset.
- Codebook, bank and pilot memories keep their contents through every reset.
  After a core reset neither bank is valid, so the lanes carry zero words until
  a refold has been swapped in.
- ``s_axis_tready`` is low in every cycle of a core reset, including the cycle
  whose end applies it, so no sample is accepted by logic in reset.

Three-column build
------------------

With ``COLUMNS`` = 3 the core works in superframes of 16 cycles.
``s_axis_tready`` is high in slots 0, 5 and 10, so three samples are taken
every 16 cycles and each subcarrier runs at 199.2 Msps. The words of a sample
accepted at edge ``a`` are launched at edges ``a + 8`` to ``a + 11``, in the
same lane order as with four columns, so the latency is 11 cycles. The four
cycles of each superframe that carry no word (edge offsets 1, 6, 7 and 12
from slot 0) carry zero words with the frame lanes low. Calibration bursts use
the four-cycle pilot frame of the four-column build. Underflows count per
slot in which ``s_axis_tready`` was high. ``ID[7:0]`` reads 3.

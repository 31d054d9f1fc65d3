Kalymnos-BWF design review
==========================

The plan was reviewed before the RTL was written, by reviewers who had only the
requirements and the plan, and again later on a second reading. Each finding
below gives the failing case, its severity, the fix that is now in the
specification or the design, and the bench run, run record or script that
covers it. Bench runs are named by their ``+test`` value.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Latency counted to the first word: an eight-stage pipeline puts the
       words of subcarriers 3 and 7 on the lanes at edge 11, over the bound of
       9, which only fits a count to the last word.
     - serious
     - Latency is counted to the last word. Saturation merges into the layer
       sum and the output select into the stage beside the lanes, so the first
       word leaves at edge 6 and the last at 9.
     - ``workload`` (``FIGURE latency_cycles``, asserted constant; locked goal
       at most 9)
   * - R2
     - The 780 ps stage budget left out clock skew, clock derate and the flop
       cost. A path built to it misses by about 117 ps.
     - serious
     - Stage budget of about 650 ps of logic and wire, SRAM read to register
       about 520 ps (plan, Budgets).
     - placed timing at SS with the worst paths by stage
       (runs, placement record)
   * - R3
     - Clocking the TX lane registers 78 ps early alone uses the 80 ps skew
       budget of ``core_clk``.
     - minor
     - Lane registers at the mean arrival; the forwarded clock is delayed by a
       chain matched to the clock-to-output.
     - per-lane TX skew report at SS and FF; clock report over every register
   * - R4
     - Five facing pairs and both strips fill the whole core width, with no
       room for gaps between back-to-back macros.
     - minor
     - Row width ``10 x 16.72 + 5 x 12 + 4g`` with the strips sized to the 53%
       core.
     - floorplan check in CI (utilization, macro rows, keep-outs)
   * - R5
     - Shadow validity tested at the strobe: a beam accepted one cycle before
       the strobe finds the shadow not loaded yet and slips a whole symbol.
     - serious
     - The strobe takes the beam and the target bank; validity is tested at
       the copy edge. A swap counts for a strobe only if it was pending at the
       strobe's edge.
     - ``beams`` (strobe 0 to 3 cycles after a TUSER change, refold ending 1 to
       4 cycles before a strobe)
   * - R6
     - The gradient loop ``c += c(1 − e)/2^MU`` saturates and never turns for
       loop phases from 120 to 240 degrees.
     - serious
     - ``c ← c + (c/e − c)/2^MU`` with a serial complex divide; the first
       update after a reset takes the full step.
     - ``calibration`` (loop phases 0, 90, 180 and 270 degrees); model self-test
   * - R7
     - A burst that switches the lanes at the next frame boundary overwrites
       the two accepted samples still in the pipeline.
     - serious
     - TREADY drops at the first frame boundary after the guard rises; the
       pilot starts after the last accepted sample has left the lanes.
     - ``guard`` (guard rising in every slot while the stream runs)
   * - R8
     - Every burst frame, disabled-stream frame and uplink frame counted as an
       underflow.
     - minor
     - An underflow needs TREADY high, TVALID low, the guard low and a sample
       accepted since the last strobe.
     - ``guard`` (count across a burst, an uplink gap, a disabled stream and
       one real underrun)
   * - R9
     - An RX or core reset alone clears one FIFO pointer, so the reader can see
       6 or 13 entries and read stale words.
     - serious
     - Either reset clears both pointers and holds both sides empty until both
       are released; a running burst is aborted.
     - ``rx`` (RX reset alone and core reset alone, mid-stream and mid-burst)
   * - R10
     - Toggle handshakes with one side reset replay or lose a command.
     - serious
     - Four-phase level handshakes; either reset clears both ends; the APB side
       holds PREADY low until the acknowledge reads 0; the core acts only on a
       request that it has seen low since its reset.
     - ``apb_reset`` (APB reset and core reset alone, swept across a row
       commit, a register write, a refold command and reads of known values,
       then an access in the first cycle after the reset)
   * - R11
     - A late-resolving synchronizer at the empty boundary stalls one FIFO read
       and shifts every later sample.
     - minor
     - The read side starts at two visible entries and then pops every cycle.
     - ``rx`` (``rx_clk`` phase swept over the period in eight steps)
   * - R12
     - TREADY registered high completes a handshake at the edge that applies
       the core reset.
     - minor
     - TREADY is gated by the timed core reset.
     - ``core_reset`` (reset asserted in each cycle of a frame)
   * - R13
     - A weight copy at a frame boundary gives part of the previous sample the
       new weight set.
     - serious
     - The copy is made at the edge after the acceptance edge of the first
       sample accepted after the strobe.
     - ``beams`` (every word against the model across beam changes and swaps,
       strobe in each slot)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A TUSER value accepted at the strobe's own edge is prefetched into the
       single shadow register before the copy, so the strobe applies the wrong
       beam or none.
     - serious
     - The strobe freezes the target beam and bank until the copy; later TUSER
       values are prefetched only after the copy.
     - ``beams`` (beams A, B at samples 0 and 4 with the strobe at 4; the
       sample at 8 uses A)
   * - S2
     - The reset synchronizer's output falls at an untimed point in the cycle,
       so flops across the die can take the reset at different edges and write
       a wrong codebook row or a mixed correction.
     - serious
     - Two plain flops after each synchronizer carry the reset to the logic, so
       assertion and release are both timed paths.
     - sign-off timing (the reset fan-out is timed in every mode and corner);
       the reset runs of the bench
   * - S3
     - With 30 ps setup and 8 ps hold uncertainty, the ±40 ps TX window is
       −32 to +10 ps, so aligning lanes and clock leaves about 2 ps late.
     - serious
     - The forwarded clock is aimed about 11 ps after the lanes at both
       corners, with 21 ps each side for skew and OCV, and each group's clock
       path is shared down to its last branch (plan, TX timing).
     - per-lane TX skew report at SS and FF after the clock tree
   * - S4
     - An access interrupted by a core reset either reports success for a row
       that was never written or commits a cleared staging buffer.
     - serious
     - The access completes with PSLVERR, the request is never resent, and the
       specification says that the outcome is unknown and that the staging
       buffer must be reloaded.
     - ``apb_reset`` (a completion without PSLVERR only at the first two
       ``apb_clk`` edges after the fall, with the register's value for a
       read; PSLVERR for every access started during the reset)
   * - S5
     - A reset can move the RX FIFO delay by one cycle, so the correlator pairs
       one word in four with the wrong chirp sample and the loop raises the
       correction by about a third without a flag.
     - serious
     - The correlator accumulates at lags L−1, L and L+1 and uses the largest,
       so each burst measures the lag again. ``CAL_RESULT`` reports the offset.
     - ``calibration`` and ``rx`` (true lag at L−1 and L+1 gives the same
       response, and the offset is found at every ``rx_clk`` phase)
   * - S6
     - With all three resets held for the 20 ns first specified, the APB side
       is reset only by the third ``apb_clk`` edge, up to 30 ns after the
       inputs fall, while the core leaves reset about 4 ns after they rise. The
       core then arms on a request from the APB side's power-up state, and the
       synthesized netlist leaves ``s_axis_tready``, ``apb_pready``,
       ``apb_pslverr`` and ``apb_irq`` unknown.
     - serious
     - ``core_rst_n`` and ``apb_rst_n`` must be held for 40 ns, four
       ``apb_clk`` cycles, so every domain is reset before the core leaves
       reset. ``rx_rst_n`` keeps 20 ns (interface, section Resets).
     - four-state test of the RTL, the synthesized and the final netlist at
       the specified minima; the bench's core and APB reset runs at 40 ns

Review of the clock and scan order change
-----------------------------------------

The change of release 1.2 to the clock and scan structure (scan chains ordered
along the tree, memory clocks moved to earlier taps, ``apb_clk`` delayed to
the ``core_clk`` insertion) was reviewed by one reviewer who had only the
requirements and the changed sections of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A chain still changes leaf at least once in 30 flops and at each cut.
       Where the later leaf is clocked after the earlier one, the shift path
       fails hold at FF, so "needs no hold delay" holds only within a leaf.
     - moderate
     - The plan now says that the links across leaves keep shift hold repair
       at the tree stage, global route and the ECO.
     - shift hold at SS, TT and FF in the sign-off run (signoff-08); hold
       buffers on scan inputs by stage (hold record, release 1.2)
   * - C2
     - A cut can end a chain on a synchronizer's first stage, and a walk that
       counts the reset synchronizers (which cannot be scan flops) shifts
       every cut.
     - moderate
     - The walk takes only the flops traced on the chains, which are all
       scan flops. Where a cut would end a chain on a first stage, the last
       flop of the piece that is not one is moved to the end, as at
       stitching.
     - ``crossings`` in the sign-off run; ``make scan-shift`` on the final
       netlist (signoff-08)
   * - C3
     - Chain ends fall anywhere in the die, so scan ports can get long nets.
     - minor
     - Pieces of equal length go to the chain whose ports are nearest.
     - scan input wire length in the tree stage log; shift setup in the
       sign-off run
   * - C4
     - With ``scan_en`` held at 1 no path crosses between the trees, so the
       ``apb_clk`` delay and the RX FIFO's shift hold buffers serve paths that
       shift mode should not time.
     - moderate
     - None. Sign-off's shift mode holds ``scan_en`` at 1 and still times the
       functional inputs of the scan flops, whose hold arc has no condition
       on SE, so those paths stay checked and no hold path is made false.
     - hold buffer report on the sign-off shift constraints, crossing sinks by
       tree (hold record, release 1.1 and 1.2)
   * - C5
     - Matching the means at SS does not match FF, and paths from the core
       into the APB side, which had about 180 ps of hold slack, lose it.
     - moderate
     - The match is judged at both corners in the run record, and hold repair
       covers both directions.
     - ``apb_clk`` and ``core_clk`` arrivals at SS and FF and crossing sinks by
       direction (hold record, release 1.2)
   * - C6
     - The match assumes that the test clock reaches the three clock ports at
       the same time, and no skew between them is stated.
     - moderate
     - The integration notes state the skew allowed between the three clock
       ports in scan shift.
     - integration notes, section Clocks
   * - C7
     - The APB budgets count from the mean ``apb_clk`` arrival, so the added
       insertion delays the APB outputs at the pins.
     - moderate
     - None in the constraints, since the locked budgets count from the
       registers' mean arrival. The timing views are measured from the pins
       and the integration notes give the new ``apb_clk`` insertion.
     - integration notes, section Clock insertion; the views of signoff-08
   * - C8
     - The read-path hold floor names no corner, and an earlier memory clock
       costs more at SS than at FF.
     - moderate
     - The floor applies to the worst read-path hold over both corners, which
       the tree stage times together.
     - hold at SS and FF in the sign-off run (signoff-08)
   * - C9
     - The 10 ps hold target is set on placement parasitics, and routing can
       use it up.
     - minor
     - Hold repair at global route and in the ECO adds what routing needs.
     - hold buffers on memory inputs by stage (hold record, release 1.2)

Review of the saturation count ECO
----------------------------------

The saturation count of release 1.3 (the specification's section TX saturation
count and the plan's section Release 1.3: saturation count) was reviewed by one
reviewer who had only the requirements, the changed specification and the ECO
plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The outcome of a clipped word at the clearing write's edge pointed to
       ``UNDERFLOWS``, for which the specification states no such rule, and
       ``UNDERFLOWS`` can never read 2.
     - moderate
     - The specification states the rule on its own: after the write's edge
       the count equals the clipped words launched at that edge.
     - bench run ``saturation``: clears at edges that launch 0, 1 and 2
       clipped words, each read back exactly
   * - S2
     - Edge-exact rules cannot be seen at the ports, since a write and a read
       act at one core edge inside an APB access, and the count could rise an
       edge late.
     - moderate
     - The specification ties the count to the edge of the lane register and
       says what a read sees while the stream clips. The bench finds the
       write's edge from ``CTRL.STREAM_EN`` and ``s_axis_tready``, and checks
       the collisions at exact edges.
     - bench run ``saturation`` (collisions); the bench's comment on the
       ready timing that the calibration assumes
   * - S3
     - "Sample" could mean the accepted stream sample or one subcarrier word,
       so one input whose eight products clip could count 1 or 8.
     - minor
     - The specification counts subcarrier words.
     - bench run ``saturation``: each subcarrier alone, and patterns of several
   * - S4
     - A release 1.2 driver that writes ones to unused ``IRQ_ENABLE`` bits gets
       an interrupt that it never clears, and ``ID`` does not tell the
       releases apart.
     - moderate
     - The specification says that 0x0A8 answers without ``apb_pslverr`` only
       in release 1.3, and what such a driver must write.
     - bench run ``registers``: 0x0A8 readable and writable without error
   * - S5
     - A changed clock gate enable would go unseen if only register inputs were
       compared, and a new register clocked by distance alone could land under
       another register group's gate.
     - serious
     - Clock gates and memories count as registers when the plan looks for
       changes. A new register takes its clock only from a leaf that drives a
       register of its own clock net in the patched netlist, the gated matrix
       clock for the clip flags, and the stage stops if there is none.
     - equivalence and gate-level bench of ``signoff/bwf_saturation.toml``
   * - S6
     - The clip test reuses the layer-sum nets, which lie on the matrix's
       worst paths, and repair could then resize and move frozen cells.
     - serious
     - Reuse stays, since the clip condition is tapped where each result is
       formed. Repair puts back any start cell that it grows beyond its free
       sites, removes no buffer, and legalizes only new cells, and the stage
       stops if a start cell moves.
     - ``[frozen]`` placement of the ECO sign-off; setup of the matrix paths
       before and after in the ECO record
   * - S7
     - Cells with only new neighbours had no start place, and sixteen counter
       flops could load one clock leaf.
     - moderate
     - Each new cell takes the mean place of its placed neighbours in rounds,
       and a leaf takes at most four new registers.
     - clock report of the ECO database (insertion and skew at SS and FF);
       the ECO log of clock leaves
   * - S8
     - Routing again near the TX ports could move lane or forwarded clock wires
       and use the M7 tracks that are kept free.
     - moderate
     - Only nets whose pins changed are routed again, plus nets at a pin that
       the router cannot reach. The ECO sessions read the base routing layers.
     - TX skew and lane reports and the design report (M7 reservation) of the
       ECO database
   * - S9
     - New flops could pile onto one chain, and the chain report would be out
       of date.
     - moderate
     - Each new flop joins the chain of its nearest register of the same
       clock, and the chain report is traced again from the database.
     - scan shift of the ECO database through every chain
   * - S10
     - The three-column logic of the change had no test.
     - moderate
     - The three-column test of the patched copy checks the count, the
       interrupt and the zero-word cycles.
     - ``tests/columns3/run.sh`` of the patched copy
   * - S11
     - The collisions and boundary cases had no named test.
     - moderate
     - The patched bench covers the sat16 boundary, 0xFFFE and 0xFFFF, the
       clear and interrupt collisions, pilot words, a core reset and a random
       workload against the model. RX and APB resets in mid-count are not
       tested.
     - bench runs ``saturation`` and ``saturation_workload``
   * - S12
     - The ECO sign-off had no targets of its own, and ``make signoff`` did not
       build the ECO's views or run the project's checks on it.
     - moderate
     - ``signoff/bwf_saturation.toml`` has goals for cells moved, cells added
       and nets routed again. ``make signoff`` applies the ECO, writes its
       views and runs the own checks on the ECO database.
     - ``make signoff`` (first run recorded in the ECO record)

Review of the spare cells and the merge
---------------------------------------

Release 1.4 merges the saturation count into the sources and designs spare
cells into the base layers (the plan's sections Saturation count and Spare
cells). One reviewer read the plan's draft, the insertion stage and the
merge while the first development run (spares-01, with the draft's
islands) was past placement, and before signoff-10 started. The reviewer
ran the insertion, placement and tree stages on release 1.2's globally
placed database and measured the result.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The insertion stage set the tie nets ``dont_touch`` before the spare
       inputs were connected, so it stopped at the first input (ODB-0373),
       and CI, which ended at global placement, did not run it.
     - serious
     - Pins, supplies and ties are connected first, and ``dont_touch`` is
       set last. CI's flow now ends after the spare stage.
     - ``make ci`` (flow step); the spare report's input check
   * - P2
     - ``global_connect`` passes over ``dont_touch`` cells without a message,
       so 572 spares had no supply and the stage's supply check stopped.
     - serious
     - ``global_connect`` runs before any cell is held.
     - the stage's supply check; LVS of signoff-10 (clean)
   * - P3
     - The flop bound of 20 um to a leaf with room failed for 13 of 56 flop
       and clock pairs, all in the west and east islands, and its
       derivation from the leaf span did not hold, since the span is kept
       only on leaves over the slew target.
     - serious
     - The bound is derived from the hold margin instead: 60 um of clock
       wire and a clock pin move a leaf's delay by about 4 ps, under the 5
       ps margin. Only leaves that are not behind a clock gate count. The
       west strip's empty south lost its island, apb_clk moved to the first
       north channel and rx_clk to the east island beside the RX registers.
     - ``make spare-report`` on the final database (leaf_distance: 51.5 um
       in signoff-10)
   * - P4
     - A fix to a register behind a clock gate needs a leaf of that gate, and
       the nearest ungated leaf can lie far away.
     - minor
     - The plan says that such a register is fixed with an ungated leaf and
       its enable folded into D by spare gates. Leaves of gates are not
       counted as room. Open: the report does not list the nearest leaf of
       each clock gate.
     - spare report's leaf table (ungated leaves only)
   * - P5
     - Joining the chain of the nearest flop of the same clock could put both
       new links across leaves, needing shift hold delay that metal cannot
       add.
     - serious
     - A used spare flop joins a chain between two consecutive flops of the
       leaf that clocks it (the plan's section Using a spare).
     - not run: no metal-only change has been made on release 1.4's database
   * - P6
     - The scan report is written only by the stitch and the tree stage, so
       a metal-only change would leave it stale and the scan-shift check
       would fail.
     - minor
     - The functional ECO script's chain step rewrites the report from the
       links it makes; a metal-only change takes that step.
     - not run, as P5
   * - P7
     - No flow exists for the metal-only release, and the functional ECO
       scripts create, size and place cells.
     - serious
     - The plan states the metal-only procedure and that only the routing
       and report steps of those scripts serve it. Open: the script of the
       metal-only change, which the next release writes.
     - not run, as P5
   * - P8
     - ``make spare-report`` had no rule, and the edge keep-out had no
       setting.
     - serious
     - The rule, the setting and the negative test are in the flow; the
       report is a step of ``make signoff`` and ships with the views.
     - ``make spare-report``, ``make spare-report-test``
   * - P9
     - The island bound's cost assumed a BUFx2 driving each leg and left out
       the island's own spread.
     - minor
     - The plan counts legs of up to 50 um behind an x1 gate, 120 to 160 ps
       for a three-gate fix, and says that a path with less slack uses an
       island buffer to drive the first leg.
     - spare report (island_distance)
   * - P10
     - An island's shared ties drive 16 and 38 inputs.
     - note
     - No change. The tie nets span about 5 um (4.6 ps slew at placement,
       limit 320 ps), and no fanout or capacitance limit applies. A used
       gate keeps its unused inputs on the tie net.
     - electrical and structure checks of signoff-10 (pass, no entry)
   * - P11
     - Repair, tree, leaf repair and legalization could resize, buffer, move
       or remove spares.
     - note
     - None seen on place and the tree: every spare kept its master and tie
       nets, no output was connected, no spare flop joined a clock net, and
       the largest distance from an island's centre was 3.8 um.
     - spare report on signoff-10's final database (mix, inputs, outputs,
       spread, scan and clock: pass)
   * - P12
     - The placement report counted spares as function cells.
     - minor
     - The placement report and the design report count spares apart.
     - ``build/bwf/reports/place.txt``, ``make design-report``
   * - P13
     - The merge could have changed more than the patches.
     - note
     - None found: the patches applied to release 1.3's commit give the
       merged sources, but for the saturation runs in ``design.json`` and the
       path of the saturation cases in the testbench, which equals the
       locked one.
     - lock check of ``signoff run``
   * - P14
     - Equivalence and gate-level simulation could trip on spare outputs
       that drive nothing and spare flops whose clock is tied.
     - note
     - None beforehand; spare flops' outputs stay unknown in simulation and
       drive nothing.
     - equiv, gatesim, rtl, structure and clocks of signoff-10 (all pass,
       no entry); four-state and scan-shift on its final database (pass)

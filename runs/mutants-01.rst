mutants-01: the five surviving mutants
======================================

The sign-off command's mutation check leaves the same five mutants alive in
signoff-11, its release run and CI of 47b15b9 and ff6905f (29 of 30 caught, 16
of 20 in control):

::

   survivor 7 (all): rtl/bwf_weights.v:133: 'strobe & ~stream_off' stuck at 1 as the condition of 'end else if (strobe & ~stream_off) begin', in the logic of weights_unit.target_bank_q
   survivor 94 (control): rtl/bwf_reset_sync.v:15: apb_core_reset_sync.meta is never reset
   survivor 97 (control): rtl/bwf_cal_solver.v:385: 'step == 3'd3' stuck at 0 as the condition of 'if (step == 3'd3) begin', in the logic of cal.solver.multiplicand
   survivor 98 (control): rtl/bwf_apb.v:456: apb.core_reset stuck at 0 as the condition of 'if (core_reset) begin', in the logic of apb.pilot_low_write
   survivor 99 (control): rtl/bwf_weights.v:128: bit 2 of the value after 'drain_q <= drain_q - 3'd1;' inverted, in the logic of weights_unit.drain_q (Yosys's $mux, pin Y, bit 2 of 3)

Each was made by hand in a copy of the RTL of 29f18cd and run beside the
unchanged block in a scratch copy of the bench that compares every output port
at every clock edge, on all ten bench runs. A scratch unit test of
``bwf_weights`` (2 million random cycles a seed) covered the stream-off corner
that the bench does not reach. Neither harness is part of the project, so
these figures cannot be rebuilt from it. No check was added to the bench.

- 7: ``target_bank_q`` is read only while a copy is pending, and a copy is
  armed only in the branch where the block also loads it. The two differ only
  when the stream is switched off with a copy pending before the last sample
  has drained and a swap happens at once. No sample can then be accepted, and
  once drained the copy is dropped and both load the same row. The unit test
  reached this corner 245 to 5,322 times a seed and saw the weights differ for
  a few cycles, never in a cycle where a sample used them. No port differed.
- 94: the APB side's core reset is still applied at once, but released at the
  third ``apb_clk`` edge after ``core_rst_n`` rises instead of the fourth, so
  the error completion after a core reset comes one cycle early (880 differing
  APB edges in ``apb_reset``). The specification (Resets) allows a release two
  to four edges after the input rises, so no rule of the specification tells
  the two apart, and no check was written.
- 97: the multiplicand keeps ``correction_q``, loaded at the start of step 3,
  where the block loads ``correction_q`` again for step 4, and
  ``burst_correction`` cannot change while the solver runs. The register never
  differed over 54 updates. Equivalent in effect.
- 98: the strobe can be set at the first edge of a core reset, but its only
  reader, ``pilot_stage``, is cleared by the same reset with priority, and the
  idle core state clears the strobe from the second edge on. No port differed.
- 99: the drain count runs 7, 2, 5, 0, so the stream counts as drained after
  4 cycles instead of 8. The columns take their weights at edges ``a + 2`` to
  ``a + 5`` of a sample accepted at ``a``, and the earliest change under the
  mutant is at ``a + 5``, which still samples the old value. The unit test saw
  the weights differ in 37,000 to 63,000 cycles a run, never in a cycle where
  a sample used them, unless the stream was off for about two cycles, which two
  ``CTRL`` writes cannot do. The three-column build takes its weights later and
  may expose it; that build's bench does not run this case.

Open: survivor 94 stays alive by the specification's latitude, and survivor 99
was not tried on the three-column build.

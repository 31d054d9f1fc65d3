First whole sign-off run
========================

``signoff run signoff/bwf.toml`` ran whole on the final database of route-01
(commit 2c8d7aa, ECO repair off) in 45 minutes. Its verdict was SIGNOFF FAIL,
because the pending list still held rows for checks that now pass. Those rows
are gone, and each remaining failure stands in signoff/pending with its figure.

Note that the ECO stage wrote the final database again 14 minutes into the
run, to rename the net that shorted ``scan_out[0]`` to an old tie. The
geometry did not change, so only the netlist checks (structure, equivalence,
gate simulation) may have read one version or the other.

``signoff run --only equiv,rtl,structure`` on the renamed database then passed
all three (out folder signoff-netlist). The ``qq_sum_q[27]`` registers had
their data input on the constant that synthesis named ``scan_out[0]``, so the
written netlist joined them to the scan output, and the two drivers of
``scan_out[0]`` had the same cause. Gate simulation has not been run again.

.. list-table::
   :header-rows: 1

   * - group
     - passed
     - failed, with the figure
   * - function
     - lock, design, bench (8 runs), coverage (99.7% of lines, 98.5% of branches),
       mutants (29 of 30, control 16 of 20), goals
     - gatesim: every run fails from the second random start and from all ones,
       because TREADY is high at edge 1 while the reset is still on its way
   * - logic
     - size (49,839 cells), crossings
     - equiv and rtl: ``qq_sum_q[27]`` of all four columns differs from the synthesized
       netlist and the RTL; structure: ``apb_paddr[1:0]`` unread, ``scan_out[0]``
       with two drivers (both fixed since, not rerun)
   * - timing
     - sdc, constrained, exceptions, corners, parasitics
     - slack: func hold −7.1 ps at SS and −7.9 ps at FF (11 and 34 endpoints), shift
       hold −172 ps on 119 crossing endpoints, shift removal −74 ps, shift output
       hold −58 ps; clocks: clock pin slew 114.7 ps at TT (limit 60) on 113 pins;
       electrical: scan_en and test_mode unbuffered (slew up to 187 ns), 115 ports
       without a buffer
   * - layout
     - placement, macros, grid, routing, antenna, power
     - ir: VDD 3.40%, VSS 7.75% (limit 3) in the south macro row
   * - decks
     - drc (87 of 435 windows, no marker outside the rules that stock blocks break),
       lvs
     -
   * - project
     - goals (265.67 Msps, latency 9)
     - record: no row in runs/signoff.csv yet

Own checks on the same database, parasitics written to a SPEF and read back,
one corner a session:

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - FF
     - verdict
   * - ``core_clk`` insertion, skew
     - 328.0 ps, 53.3 ps
     - 229.6 ps, 44.0 ps
     - pass
   * - ``rx_clk`` insertion, skew at the capture registers
     - 87.0 ps, 4.8 ps
     - 56.0 ps, 3.4 ps
     - pass
   * - memories against the register mean
     - +36.6 ps
     - +35.1 ps
     - not judged
   * - TX lanes, worst setup and hold in the ±40 ps window
     - +1.6 ps, +4.8 ps
     - +7.7 ps, +15.4 ps
     - pass
   * - TX lane to lane skew
     - 5.4 ps
     - 3.3 ps
     - pass
   * - RX capture margin, worst lane
     - 94.6 ps
     - 127.3 ps
     - pass
   * - scan shift, 16 chains, 6,429 flops
     - zero delay
     -
     - pass
   * - design report: utilization 31.8% outside the macros, SLVT 1.6%, M7 34.5%
     -
     -
     - pass
   * - four-state after 20 ns resets
     - RTL passes, netlists 4 of 8 control outputs unknown
     -
     - fail

An earlier pass of the clock and TX reports used extraction without reading
the SPEF back, which leaves the timer with no wire load; it read 232 ps of
insertion and is not used.

Next
----

The gate simulation needs the bench to judge TREADY only once the reset has
reached its register, or the port to be held low by the reset input itself.
The ``qq_sum_q[27]`` mismatch must be traced before the RTL is frozen. The ECO
needs a routable repair (func hold), the shift constraints need hold repair on
the crossings and the reset paths, scan_en and test_mode need buffer trees, and
the south macro row needs more of the grid or feed points nearer to it.

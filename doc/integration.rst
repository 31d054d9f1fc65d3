Kalymnos-BWF integration
========================

``bwf`` is handed to chip integration as a hard block of 289.44 by 144.72 um
in ASAP7, clocked by ``core_clk`` at 941 ps. Its signal pins are on M4 (east
and west edges) and M5 (north edge), its supplies ``VDD`` and ``VSS`` are the
M8 and M9 straps, and signal routing inside it uses M2 to M7. The ports and
registers are specified in *Kalymnos-BWF ports and registers*. This page
describes the views that you integrate and the timing that the top must
close around them.

Views
-----

Every view except the two black boxes is built from the final database
(routed, filled and after the timing ECO) and written to ``build/views/``.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - contents
   * - ``bwf.lef``
     - abstract
     - size, pins, and obstructions over the whole block on every layer it
       uses, except the reserved M7 bands
   * - ``bwf_slow.lib``, ``bwf_fast.lib``
     - timing model
     - cell ``bwf`` in the libraries ``bwf_slow`` (SS) and ``bwf_fast`` (FF),
       in ps and fF
   * - ``bwf.v``
     - gate netlist
     - every logic cell and macro, without the fill and tap cells and without
       supply connections
   * - ``bwf.spef``
     - parasitics
     - the routed nets, extracted with the kit's RCX rules
   * - ``bwf_slow.sdc``, ``bwf_fast.sdc``
     - constraints
     - the functional constraints of the block, resolved and self-contained
   * - ``bwf_pins.txt``
     - pin order
     - every signal pin with its edge, direction, layer and center
   * - ``bwf_spares.txt``
     - spare cells
     - every spare island with its cells, their places and their distances
       to the function's cells and to the clock leaves
   * - ``views/fiber_dac.v``, ``views/fiber_adc.v``
     - black boxes
     - the DAC and the ADC loopback, as empty modules with the ports that face
       the block
   * - ``views/fiber_dac.lib``, ``views/fiber_adc.max.lib``,
       ``views/fiber_adc.min.lib``, ``views/fiber_*.lef``
     - black-box timing and abstracts
     - the interface budgets that the block faces, at both corners

The two constraint files differ only in the registers that the port budgets
take as reference, because each is chosen nearest the mean clock arrival of
its own corner. Use ``bwf_slow.sdc`` with the SS libraries and
``bwf_fast.sdc`` with the FF libraries. Every file in ``build/views/`` is
written by ``flow/scripts/views.tcl``, and ``bwf_pins.txt`` says so in its
header. The black boxes are committed in ``views/``.

Spare cells
-----------

The block carries 27 islands of spare cells in its base layers, for a fix in
metal only. Each island holds two inverters, four buffers (BUFx2 to
BUFx6f), NAND2, NOR2, AND2, AOI21, OAI21, AOI22, OAI22, AO21, OA21, OA222,
XOR2 and XNOR2 gates and two SDFHx1 scan flops, all LVT, with one tie-high
and one tie-low cell that hold every spare input but the flops' clocks. No
spare output is connected and no spare flop is on a scan chain. Each spare
flop is a sink of an ungated leaf of its island's clock, so using it needs no
clock wire. The spare gates, ties and tie nets are ``dont_touch``. Their names begin with ``spare_`` and
then the island's name. ``bwf.v`` lists them with the function's cells.

``bwf_spares.txt`` is the spare report of the final database (``make
spare-report``). For each island it gives the centre, the clocks that its
flops can join, every cell with its master and place, and which function
cells have it as their nearest island. For each spare flop it names the
leaf net that clocks it, and for the other clock of an island that serves two
the nearest leaf net that is not behind a clock gate and drives fewer than 30
sinks, each with its distance. Every function cell lies within 40 um of a
complete island and every spare flop within 60 um of each such leaf. If you
change the block in metal at the top, clear ``dont_touch`` on the spares and
tie nets that you use, leave a used gate's unused inputs on their tie net,
and put a used spare flop on a chain between two flops of the leaf that
clocks it. The plan's section Spare cells gives the procedure.

Building the views
------------------

Run ``make views``. It runs the flow up to the final database if needed, then
one OpenROAD session for each corner, which takes about five minutes on
three cores. Each corner needs a session of its own because, with both
corners loaded, the model of the fast corner takes the clock-to-output delays
of the slow one, which hides hold misses at the top. The slow session also
writes the abstract, the netlist, the parasitics and the pin order, which do
not depend on the corner.

The session stops on an error in any of these cases:

* the database has a signal net without wires, or a constraint that matches
  nothing,
* a clock port is still driven when the model is written, or the timer sees
  no wire capacitance once the parasitics are read,
* the model lacks an arc that the top needs (below), an arc on any timed port,
  or has a negative delay,
* a forwarded clock is not fed by exactly one clock port, or the abstract has
  no M7 obstruction to cut,
* a view is missing or empty.

The model check is run first on a copy of the model with one required arc
removed, and the session stops if that copy passes.

Pin order
---------

Pins are evenly spaced along each edge in the order below. The exact centers
are in ``bwf_pins.txt``.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - order
   * - north, west half
     - M5
     - 122
     - west to east: ``apb_clk``, ``apb_rst_n``, ``apb_psel``,
       ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0:15]``,
       ``apb_pwdata[0:31]``, ``apb_prdata[0:31]``, ``apb_pready``,
       ``apb_pslverr``, ``apb_irq``, ``scan_en``, ``test_mode``,
       ``scan_in[0:15]``, ``scan_out[0:15]``
   * - east, north half
     - M4
     - 68
     - north to south: ``tx1_data[31:16]``, ``tx_fclk1``, ``tx1_frame``,
       ``tx1_data[15:0]``, ``tx0_data[31:16]``, ``tx_fclk0``, ``tx0_frame``,
       ``tx0_data[15:0]``
   * - east, middle
     - M4
     - 2
     - north to south: ``core_clk``, ``core_rst_n``
   * - east, south half
     - M4
     - 34
     - north to south: ``rx_data[31:16]``, ``rx_clk``, ``rx_data[15:0]``,
       ``rx_rst_n``
   * - west, central band
     - M4
     - 76
     - south to north: ``dfe_tdd_guard``, ``dfe_sym_strobe``,
       ``s_axis_tready``, ``s_axis_tvalid``, ``s_axis_tuser[0:7]``,
       ``s_axis_tdata[0:63]``

Each forwarded clock and frame lane sits in the middle of its own 32 data
lanes, and ``rx_clk`` in the middle of ``rx_data``, so that the top can route
each group as one matched bundle. The south edge has no pins.

Routing over the block
----------------------

The abstract blocks M1 to M9 over the whole block, apart from 24 vertical
bands on M7 that stay open for the fiber-port buses of the top. Each band is
4.032 um wide (63 tracks) on a pitch of 12.032 um, the first starting at
x = 4.352 um. Inside the block these bands are routing blockages, so no
shape of the block lies in them. The supply pins are the M9 straps (vertical),
1.8 um wide in VDD and VSS pairs on a 6.016 um pitch starting with VDD, and
the M8 straps (horizontal), 1.5 um wide in pairs on a 5.0 um pitch, 26 of
them. Connect the top grid to them from above.

Supply and IR drop
------------------

The block has one supply, ``VDD`` with ``VSS``. Its grid runs from the M1
and M2 rails through straps on M5, M6 and M7 to the M8 and M9 straps, which
are the supply pins. The memories' M4 pins join the grid through M5 straps
over each memory. Connect every M9 strap, since the block's own analysis feeds
each rail only there.

The requirement allows a static drop of 3% per rail in all. The block's
drop was analysed with a feed point on its M9 straps for each bump of a
rail, VDD and VSS each on a pitch of about 50 um, and with each memory
counted at 3 mW. On signoff-12's database the worst rail, VDD, drops 2.71%
(19.0 mV) and VSS 2.71% (18.9 mV), both beside the clock buffers of the
codebook memories at about (97.7, 38.6) um, so the top's grid and bumps may
add at most 0.29% before the sum reaches 3%. A coarser bump pitch than 50 um
raises the block's own share.

Timing at the top
-----------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - relation
   * - ``core_clk``
     - 941 ps
     - the block's main clock, from the top
   * - ``tx_fclk0``, ``tx_fclk1``
     - 941 ps
     - ``core_clk`` forwarded to the DAC pins, one a TX group, generated
       inside the block
   * - ``rx_clk``
     - 941 ps
     - from the ADC loopback, same reference as ``core_clk`` with an unknown
       phase, and asynchronous to it
   * - ``apb_clk``
     - 10 ns
     - asynchronous to the other clocks

Every crossing between ``core_clk``, ``rx_clk`` and ``apb_clk`` is inside
the block, through synchronizers and the RX FIFO, so declare the three clocks
asynchronous to one another at the top. Scan shift uses the same clock ports
with ``test_mode`` and ``scan_en`` high and is timed by the block's
shift-mode constraints only.

Those constraints launch the test clock at ``core_clk``, ``rx_clk`` and
``apb_clk`` at the same instant. The ``apb_clk`` tree is delayed inside the
block to the ``core_clk`` insertion for this reason, while paths from
``rx_clk`` into ``core_clk`` carry hold delay for the shorter ``rx_clk`` tree.
In shift, drive the three ports from one point of the test clock with less
skew between them than the worst shift hold slack of the paths that cross
from one port's tree to another's, or time scan shift flat at the top with
the real arrivals. A port that arrives late eats into the hold slack of the
paths into its registers. ``make shift-port-report`` gives these slacks for
each pair of ports. In signoff-12 the worst at FF is +7.7 ps, from
``apb_clk`` to ``core_clk``, and +12.8 ps from ``rx_clk`` to ``core_clk``.
From ``core_clk`` to ``apb_clk`` it is +38.9 ps, and no shift path joins
``rx_clk`` and ``apb_clk`` or leads into ``rx_clk``.


The top times the block from ``bwf_slow.lib`` and ``bwf_fast.lib``, each
corner for setup and hold. Every arc of the model is measured from the
block's pin, so the top's own clock tree, routing and derates are added to it
by the top's timing. The clock insertion below is signoff-12's, from its
clock report (which lists ``apb_clk`` without judging it). The arc
tables were read from signoff-02's views, so take the current figures from
the models.

Clock insertion
~~~~~~~~~~~~~~~

Each clock port carries the insertion delay of its tree inside the block,
from the earliest to the latest register (rising edge at the registers).
Balance the top's tree so that its sinks and the block's registers see about
the same arrival.

.. list-table::
   :header-rows: 1

   * - clock
     - SS, early to late (ps)
     - FF, early to late (ps)
   * - ``core_clk``
     - 273 to 334
     - 187 to 227
   * - ``rx_clk``
     - 84 to 87
     - 53 to 56
   * - ``apb_clk``
     - 284 to 294
     - 162 to 169

Forwarded clocks and TX lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tx_fclk0`` and ``tx_fclk1`` carry ``core_clk`` out of the block, and the
lanes of each group are launched by the rising edge of ``core_clk``. The block
places every lane within ±40 ps of the rising edge of its own forwarded
clock at its pins, and the clock is meant to follow the lanes by about 11 ps.
The DAC samples on the falling edge, about half a period after both.

In the model, each lane has a ``rising_edge`` arc from ``core_clk`` and each
forwarded clock a ``combinational`` arc from ``core_clk``, so lanes and clock
are both measured from the same edge at the same pin.

.. list-table::
   :header-rows: 1

   * - arc, 10 fF load
     - SS rise / fall (ps)
     - FF rise / fall (ps)
   * - ``core_clk`` to the group 0 lanes
     - 384.6 to 388.2 / 382.5 to 386.0
     - 247.5 to 250.8 / 247.6 to 250.9
   * - ``core_clk`` to ``tx_fclk0``
     - 394.4 / 432.8
     - 256.2 / 265.6
   * - ``core_clk`` to the group 1 lanes
     - 388.2 to 391.2 / 386.1 to 389.1
     - 251.3 to 254.1 / 251.4 to 254.2
   * - ``core_clk`` to ``tx_fclk1``
     - 397.0 / 435.9
     - 258.8 / 268.8

The rising edge of each forwarded clock thus follows its lanes by 5 to 10 ps
at both corners. Its falling edge comes 38 ps later than the rising edge at
SS, measured from the matching edge of ``core_clk``, and 9 ps later at FF,
because the buffers of the tree and the chain fall more slowly than they
rise. At SS the clock is therefore high for about 509 ps at the pin, and the
DAC samples about 38 ps later in the lane word than half a period.

To time the DAC interface at the top, create a generated clock on each
forwarded clock pin of the block and time the lanes at the DAC against its
falling edge:

.. code-block:: tcl

   create_generated_clock -name tx_fclk0 -source [get_ports core_clk] \
     -divide_by 1 [get_pins u_bwf/tx_fclk0]
   set_propagated_clock [get_clocks tx_fclk0]

The skew that the top adds between a lane and its clock comes out of the
DAC's window, not the block's. Route each group's 34 nets as one bundle of
equal length and load, and keep the forwarded clock on the same layers as its
lanes.

RX loopback
~~~~~~~~~~~

``rx_data`` is captured on the rising edge of ``rx_clk``. The block was
closed for data that changes between 200 ps and 741 ps after the rising edge
of ``rx_clk`` at its pins, which centres the ±200 ps capture window. The model
gives the setup and hold of each ``rx_data`` pin against ``rx_clk``:

.. list-table::
   :header-rows: 1

   * - check on ``rx_data[0]``
     - SS rise / fall (ps)
     - FF rise / fall (ps)
   * - setup
     - −44.1 / −49.6
     - −31.0 / −34.2
   * - hold
     - 62.3 / 76.8
     - 41.7 / 51.6

Over all 32 pins the setup lies between −65.4 and −44.1 ps at SS and the hold
between 62.3 and 87.0 ps, against −43.9 to −31.0 ps and 41.7 to 58.5 ps at
FF. Data that changes 200 ps after the clock at the pins therefore meets hold
with more than 100 ps to spare.

Route ``rx_clk`` and ``rx_data`` from the ADC as one matched bundle, so that
the ADC's launch keeps its phase at the block's pins.

Other ports
~~~~~~~~~~~

The stream, front-end and APB ports have setup and hold arcs against their
clock, and their outputs clock-to-output arcs. The block's own budgets for
them are in the constraint files. The resets are asynchronous in assertion.
Their arcs come from the one-period bound on the reset inputs, and the top
must not time them as synchronous data.

Resets
~~~~~~

``core_rst_n``, ``rx_rst_n`` and ``apb_rst_n`` are asserted asynchronously
and released through synchronizers inside the block, so the top need not
time their release. Hold ``core_rst_n`` and ``apb_rst_n`` low for at least
40 ns and ``rx_rst_n`` for at least 20 ns, with every clock running. At
power-up, assert all three together and release them in any order. Once the
block runs, each reset may be applied alone. The reasons for each minimum are
given in *Kalymnos-BWF ports and registers*, section Resets.

Black boxes and the integration check
-------------------------------------

The DAC and the ADC are delivered as black boxes. Their timing views hold the
interface budgets and serve at both corners. No document gives the DAC's own
window, so its view asks for the whole word that the ±40 ps lane budget leaves
around a falling edge half a period after the rising one.

.. list-table::
   :header-rows: 1

   * - view
     - timing
   * - ``fiber_dac.lib``
     - every lane must be stable from 430.5 ps before to 430.5 ps after the
       falling edge of its group's forwarded clock, with 10 fF on each pin
   * - ``fiber_adc.max.lib``, ``fiber_adc.min.lib``
     - ``rx_data`` changes 741 ps (read with ``-max``) and 200 ps (read with
       ``-min``) after the rising edge of ``rx_clk``

The LEF abstracts of the black boxes only let you link a top netlist. Their
outlines and pins are placeholders.

``make lane-report`` writes a per-lane table of the final database for each
corner: each TX lane's skew against its forwarded clock, each RX lane's
capture margin, the worst lane of each group and the lane-to-lane skew. It
fails if a lane is outside its budget.

``make integration-check`` times the views with both black boxes in a small
top netlist (``tests/integration``), one corner a session. It compares the
model's arrivals and RX requirements with the per-lane table and fails when
they differ by more than 2 ps. Because the model carries only the latest
arrival, DAC hold is also judged from the block's earliest arrival. It also
checks that ``bwf.lef`` matches the GDS and ``bwf_pins.txt``.
``make integration-check-test`` shows the check failing on damaged copies of
the views.

On signoff-12's views, as on those of every run since signoff-05, the
abstract matches the GDS and the pin order, the model's lane arrivals lie
within 1 ps of the block's, and at FF every TX lane meets the DAC's window
with at least 17.8 ps. At SS the forwarded clocks are high for about 504 ps,
so the DAC samples 34 ps late in the word, and every TX lane misses the DAC's
hold side, worst by 11.7 ps from the block's earliest arrivals and by 5.9 ps
on the model. This is open.

A forwarded clock chain of inverting stages (INVx4, NAND2x1 with tied
inputs, INVx6, INVx3) shortened the high time at SS to 494.5 ps on a routed
database, but it spread its early and late delays 9 ps wider than three
buffers, and the block's own TX window then failed at SS by 7.4 ps. Of
2,400 such chains timed on that database, none met the window at SS (see
runs/forward-chain-search.txt), so the chain is three buffers, as in
signoff-04. A top that needs the DAC's hold side at SS has these choices:
a DAC whose hold requirement at the falling edge is at most 418 ps at SS
(the view's 430.5 ps less signoff-12's worst miss of 11.7 ps), a duty-cycle
corrector on the forwarded clocks outside the block, or a DAC window defined
with the clock's measured high time in signoff-12, 504 ps at SS and 481 ps at
FF.

What the model does not cover
-----------------------------

* The arcs carry the latest arrival at the corner without the block's on-chip
  derates of 5% on cells and wires. Apply the top's derates to the block's
  arcs too.
* For the same reason, the model shows the lanes more slack against their
  forwarded clock in the ±40 ps window than the block's own timing with
  derates, which leaves 2.2 ps at SS in signoff-12. Do not close the lanes
  against their clock from the model, because that relation is closed inside
  the block at its pins.
* A clock port's driving cell is not counted in the arcs. With the block's
  ``BUFx4`` driver it would add about 9 ps to every ``core_clk`` arc, 11 ps
  to ``rx_clk`` and 29 ps to ``apb_clk``, which the top's own driver already
  provides.
* Paths inside the block, from register to register and across the
  clock-domain crossings, are not in the model. They belong to the block's
  own timing and are not repeated at the top.
* Only functional mode is modelled, with ``scan_en`` and ``test_mode`` low.
  The scan inputs, ``scan_en`` and ``test_mode`` have no arcs. Scan shift
  must be timed on the netlist with the block's shift-mode constraints, which
  are not among these views.
  ``apb_paddr[1:0]`` are not connected inside and have no arcs.
* The model holds no power, leakage or noise data, and the parasitics come
  from one extraction corner, used at both timing corners.
* The SRAM macros have only a typical timing view, which serves at both
  corners. These figures rest on it and are estimates: the slack of every
  path into or out of a memory at SS and FF, the hold buffers on memory
  inputs (407 of 1,679 at FF in signoff-12), the memories' share of the
  block's 135.0 mW (119.8 mW in signoff-12), and the IR drop, which counts
  each memory at 3 mW.
* The constraint files refer to registers inside the block. They serve for
  timing the netlist with the parasitics, not at the top with the model.

Placement with the corrected RTL
================================

The long paths that place-01 traced to the RTL were split: the pilot select is
registered ahead of its multiplier, the divide and loop steps of the solver
take two cycles each, the correlator and fold multipliers end stage 1 in
carry-save, and the matrix compresses both layers in carry-save at edge 3 so
that edge 4 is one add with a carry-select for saturation. Each column keeps
its own phase registers. The synthesized netlist has 54,133 cells and
20,670 um² with the macros; the outline is 289.44 by 144.72 um (core 280.80 by
140.40 um) at 53.6% utilization at the floorplan.

.. list-table::
   :header-rows: 1

   * - figure
     - place-01b
     - place-02
   * - core_clk WNS
     - −32.2 ps
     - +20.1 ps
   * - failing core_clk endpoints
     - 84
     - 0
   * - rx_clk WNS
     - +99.9 ps
     - +103.3 ps
   * - TNS, all groups
     - −6,395 ps
     - −5,868 ps (TX lanes only)
   * - placed cells
     - 62,143
     - 52,368
   * - cell area
     - 8,096 um²
     - 7,291 um²
   * - SLVT share
     - 5.0%
     - 0.2%

The worst endpoints of the report::

  tx0_frame (output)                     10.00  109.29  -99.29 (VIOLATED)
  tx0_data[11] (output)                  10.00   99.46  -89.46 (VIOLATED)
  apb.irq_status[0]$_SDFF_PP0_/D                          20.09 (MET)   core_clk

The 66 failing endpoints are the TX lanes, timed at the pins against forwarded
clocks that have no chain before the clock stage. The floorplan check passed
all 12 items on this database, after the power feed points were moved onto
the M9 straps of the new outline. Hold, the fast corner and the clock trees
were not judged.

Integration notes
=================

The SoC places four instances of ``ulfe``, one per carrier and polarization. Each is a flat
hard macro with its supply on M9 straps and its signal pins on the edges named below.
``make views`` writes the hand-off views (GDS, LEF, netlist, SPEF, SDC and Liberty at the slow
and fast corners) from the routed database. The released LEF and Liberty views in ``views/``
come from run 15's routed layout after its ECO (variant ``sp_eco``, release 1.3), and so do
the figures below.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - core
     - die 289.611 x 229.213 um (66,383 um2), core from (1.026, 1.080) um; 54.3%
       utilization at the floorplan
   * - west edge
     - ``fe_*`` from the abutting front end, ``core_rst_n``, and ``core_clk`` at the south-west
       corner, where the SoC's clock spine ends
   * - east edge
     - ``m_axis_*`` to the fronthaul MAC
   * - north edge
     - ``ahb_*``, ``hclk``, ``hresetn``, ``scan_*``
   * - routing inside the block
     - M1 to M7 for signals, M5 to M7 for clocks, M8 and M9 for the grid
   * - over the block
     - the block uses every routing layer of the kit, so the top routes nothing across it
       and its obstructions in the LEF cover M1 to M9

Clocks and resets
-----------------

``core_clk`` (1.125 GHz) and ``hclk`` (400 MHz) are asynchronous. The SoC's clock spine ends
at each instance's ``core_clk`` pin at the south-west corner, and the top's tree must match
the block's own insertion there. With sign-off's parasitics, ``core_clk`` reaches its
registers and macros between 285.6 and 340.9 ps at the slow corner, 315.8 ps on average, and
``hclk`` between 166.1 and 183.5 ps, counted with the SDC's driving cell on the clock port
(``make check-clock-tree``). The Liberty views, written without a driver, give ``core_clk``
insertion from 250.6 to 338.3 ps at the slow corner and from 185.8 to 258.2 ps at the fast,
and ``hclk`` 105.1 to 136.3 ps and 74.6 to 98.8 ps (Verification document, Hand-off
views). The views carry no derate, so the SoC must apply its
own: with the SDC's derates, flat timing asks up to 28.0 ps more setup and 26.0 ps more hold at
the inputs at the slow corner than the views do, and gives up to 32.1 ps more clock-to-output. The port
budgets below count from that mean, so the top's registers that talk to ``fe_`` and
``m_axis_`` must be clocked at the same arrival.

``core_rst_n`` may be asserted without a clock and is synchronized inside. ``hresetn`` must be
released synchronously with ``hclk``, as AMBA requires. At power-up both resets must overlap
for at least five ``hclk`` cycles, so that the handshake toggles between the domains start
cleared. Either reset may later be applied alone:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - what the ports see
   * - ``core_rst_n`` alone
     - ``m_axis_tvalid`` is low until after the release and a message in flight is cut, so
       the fronthaul MAC's stream port must share ``core_rst_n``. ``fe_valid`` is ignored.
       Until the AHB side has seen the release, accesses to core registers end with an ERROR
       response; the other registers keep their values.
   * - ``hresetn`` alone
     - every register except the counters and ``CORE_STATE[5:0]`` returns to its reset
       value, ``ahb_irq`` is low, and both banks and the
       header queue belong to the processor. A message in flight on the stream is completed
       with zero PRBs up to its ``tlast``, and no later message is sent.
   * - both
     - as at power-up

The Interface document (Clocks and resets) gives the full rule. No transfer between the
domains starts from a reset of one domain alone.

After any reset the block stays disabled until the processor writes ``SYMBOL_INDEX`` and
``CTRL.ENABLE``.

Port timing
-----------

The block is timed with these budgets at the slow corner, counted from the mean clock
arrival at the block's registers. Each input is driven by a ``BUFx2_ASAP7_75t_L`` and each
output loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ports
     - outside the block
     - clock
   * - ``fe_*`` inputs
     - 320 ps
     - ``core_clk``
   * - ``m_axis_tready`` input, other ``m_axis_*`` outputs
     - 450 ps
     - ``core_clk``
   * - ``ahb_*`` and ``hresetn`` inputs, ``ahb_*`` outputs
     - 1.1 ns
     - ``hclk``

Power
-----

The supply pins are the M9 straps, 2 um wide over the full core height. The VDD straps are
centred at x = 7.426 + 10k um and the VSS straps at x = 2.426 + 10k um. The SoC's bumps for
the block form one array per rail at a 50 um pitch, with the VSS bumps 25 um east of the VDD
bumps and the whole array centred on the die:

.. list-table::
   :header-rows: 1
   :widths: 12 52 24 12

   * - rail
     - bump columns, x (um)
     - bump rows, y (um)
     - bumps
   * - VDD
     - 7.305, 57.305, 107.305, 157.305, 207.305, 257.305
     - 14.606 + 50j, j = 0 to 4
     - 30
   * - VSS
     - 32.305, 82.305, 132.305, 182.305, 232.305, 282.305
     - 14.606 + 50j, j = 0 to 4
     - 30

Every bump then lies on a strap of its own rail, and its 16 um pad meets that strap at the
four source points of the static drop analysis, 2 um and 6 um on either side of the bump's
centre along the strap (``signoff/ulfe.power.toml``, written by ``tools/power_sources.tcl``
through ``make power-sources``). The generator centres the array on the die of the
floorplan it reads and stops if a bump has no strap of its rail under its pad, so the table
follows the outline. The SoC must place its bumps in the same way, or feed the straps through
its own redistribution layer.

The block's share of the drop limit is 2% of the supply on each rail. Sign-off's static
drop at this bump plan is 1.75% on VDD and 1.38% on VSS, at the power of the workload below.

One instance draws 101.2 mW at the typical corner while it runs the testbench's ``workload``
run (one carrier at the full symbol rate, ``core_clk`` at 888.8 ps and ``hclk`` at 2.5 ns),
by sign-off's power analysis of the routed netlist with the activity of that run on it:

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - group
     - mW
   * - clock tree (buffers and gates)
     - 20.3
   * - registers
     - 21.0
   * - SRAM and register file macros (estimate)
     - 47.5
   * - other logic
     - 12.4
   * - total (leakage 1.6)
     - 101.2

The macros' share rests on the typical-only SRAM models and the fixed additions of
``power.macro_mw`` (3 mW for each 256x256 SRAM and 1.5 mW for each other macro), so the total
and the drop are estimates. Glitch power is not counted, since the activity comes from a
simulation without cell delays.

Integration notes
=================

The SoC places four instances of ``ulfe``, one per carrier and polarization. Each is a flat
hard macro with its supply on M9 straps and its signal pins on the edges named below. The
hand-off views (GDS, LEF, netlist, SPEF, SDC and Liberty at the slow and fast corners) are
not built yet, because detailed routing has not finished. Until then the outline below is
the one of the global route database of run 5 and can still change.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - core
     - die 289.9 x 229.4 um, core 287.8 x 227.1 um; 54.1% utilization at the floorplan and
       59.6% after global routing (run 5, variant ``sp``)
   * - west edge
     - ``fe_*`` from the abutting front end, ``core_rst_n``, and ``core_clk`` at the south-west
       corner, where the SoC's clock spine ends
   * - east edge
     - ``m_axis_*`` to the fronthaul MAC
   * - north edge
     - ``ahb_*``, ``hclk``, ``hresetn``, ``scan_*``
   * - routing inside the block
     - M1 to M7 for signals and clocks, M8 and M9 for the grid

Clocks and resets
-----------------

``core_clk`` (1.125 GHz) and ``hclk`` (400 MHz) are asynchronous. ``core_rst_n`` may be
asserted without a clock and is synchronized inside. ``hresetn`` must be released
synchronously with ``hclk``, as AMBA requires. The fronthaul MAC's stream port must share
``core_rst_n``, because a core reset cuts a message in flight. After either reset the block
stays disabled until the processor writes ``SYMBOL_INDEX`` and ``CTRL.ENABLE``.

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

The supply pins are the M9 straps. The static drop inside the block is analysed with each
rail fed at the SoC's bumps over the block, at a 50 um pitch per rail, with the VSS bumps
25 um east of the VDD bumps. Each bump is taken as centred on the nearest M9 strap of its
rail, which a 16 um pad always covers at the 21.6 um strap pitch, and feeds four source
points along that strap under the pad (``signoff/ulfe.power.toml``, written by
``make power-sources``). The SoC must place its bumps over the straps in the same way, or
feed the straps through its own redistribution layer. The block's share of the drop
limit is 2% of the supply. The SRAM macros count at 3 mW for each 256x256 and 1.5 mW for
each other macro, and the block is estimated at 60 mW. The analysis has not been run yet.

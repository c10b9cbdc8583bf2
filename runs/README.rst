Runs
====

Each row is one run of the flow from the committed files named. Timing is the flow's own
estimate in ``func`` with placement parasitics: at the slow corner with ideal clocks up to
run 3, over both corners after the clock tree and hold repair in run 4, and after global
routing and its repair, with global route parasitics, in run 5, and sign-off timing of the routed
layout (``signoff run``, extracted wires, worst of every corner and mode) from run 6 on. Areas are
standard cells without macros (the eight macros add 18,443 um2).

.. list-table::
   :header-rows: 1
   :widths: 8 12 16 9 10 8 9 9 19

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells, area
   * - 1
     - 6b38bdd
     - synthesis
     -
     -
     -
     -
     -
     - 212,769 cells, 33,368 flops
   * - 2
     - 9cb6de5
     - detailed placement
     - -84.2
     - -2,876
     - -15.9
     - not routed
     - not routed
     - 199,326 cells, 25,872 um2
   * - 3
     - d3b649e
     - detailed placement
     - +43.7
     - 0
     - -19.6
     - not routed
     - not routed
     - 108,530 cells, 18,808 um2
   * - 4
     - 84be184, 7544213
     - clock tree (base); global routing (fp2, 26cdd3f; fp3, 20d8bbd)
     - +2.6
     - 0
     - +6.7
     - 303 (fp2) and 128 (fp3) after 25 extra iterations
     - not routed
     - 6,848 hold buffers, 1,296 of them at scan inputs
   * - 5
     - e8b2de7 to 84e7c59 (``sp``)
     - global routing; detailed routing started
     - +1.5
     - 0
     - met
     - 0
     - first pass of the first attempt: 46,593
     - 109,532 cells synthesized; 122,463 after global routing, 20,506 um2
   * - 6
     - 4dc3798 to b69fc1a (``sp``)
     - detailed routing capped at two passes, GDS, views, full sign-off
     - +9.3
     - 0
     - -6.9
     - 0
     - 3,906 (router); 108 shorts
     - 122,463 cells, 20,506 um2
   * - 7
     - 0290861 to c4d7c4f (``sp``, ``ga``); ``ga_named`` signed off at f333b33
     - detailed routing uncapped, GDS, views, full sign-off of ``ga_named``
     - +11.6
     - 0
     - -1.19
     - 0 (``ga``); 134 (``sp``)
     - 3 (M4 spacing at the stacked SRAMs); no short
     - 109,041 cells synthesized
   * - 8
     - a8b3686 (flow to GDS); ECO, views and sign-off fa6dae3 to 26e2818 (``sp``, ``sp_eco``)
     - detailed routing uncapped, ECO by threshold-voltage swaps, GDS, views, full sign-off
     - +6.6
     - 0
     - +2.0
     - 0
     - 0
     - 120,102 standard cells routed, 20,355 um2
   * - 9
     - d0f702e (clean clone, flow to the tree), 8998914 (global routing on)
     - clock tree variants on one placement; global routing; detailed routing stopped
       unconverged after pass 15 (363); the same route capped at two passes; no sign-off
     - +0.8 (global route estimate)
     - 0
     - met (global route estimate)
     - 0 at 0% of M5 to M7 held back; 88 at 5%
     - 363 uncapped (stopped); 8,388 capped
     - 8,908 hold buffers after the tree (run 8: 9,291)
   * - 10
     - 32aec20 (clean clone, ``make signoff`` to GDS); the same clone at e4ec7fa and
       3a5816c (ECO, views, sign-off) (``sp``, ``sp_eco``); release 1.1
     - detailed routing uncapped, ECO with 3 swaps and 6 hold buffers, GDS, views, full
       sign-off (SIGNOFF PASS); clock insertion 388.4 ps open
     - +18.0
     - 0
     - +2.5
     - 0
     - 0
     - 118,694 standard cells routed, 20,246 um2; 8,883 hold buffers after the tree
   * - 11
     - 445da31 on run 10's placed database (clock tree stage only, ``ct``)
     - four builds of the project's clock distribution, with the estimate that routes the
       clock nets alone; core_clk 343.3 ps at SS estimated (build 3); build 3 through global
       routing and the uncapped detailed route (0 violations after pass 6); no extraction
       or sign-off of it
     -
     -
     -
     -
     -
     - 6,449 hold buffers after the tree (run 10: 8,883)
   * - 12
     - 24ee01c (clean clone, ``make signoff``)
     - detailed routing uncapped (0 violations after pass 6); stopped at the start of the ECO
       stage (STA-0138 in ``flow/eco.tcl``); core_clk 332.0 ps at SS on the routed ``sp``
     -
     -
     -
     - 0
     - 0 (router)
     - 6,449 hold buffers after the tree, 515 at global routing
   * - 13
     - 1f2df03 (clean clone, ``make signoff``), views at 2743e4a; release 1.2's first layout,
       not signed off, of the RTL before its four port mends
     - detailed routing uncapped, ECO with 11 swaps and no routing, GDS, views, the project's
       checks (8 of 8), ``signoff run --record``: 28 classes pass, ``routing`` fails on one
       Corner_Spacing marker; core_clk 332.0 ps at SS
     - +23.5
     - 0
     - +5.2
     - 0
     - 1 (sign-off ``routing``), 0 (router)
     - 20,027 um2 after the ECO; 6,449 hold buffers after the tree, 515 at global routing
   * - 14
     - 194f13f (clean clone, ``make signoff``), views and record at 648e35e and 7cf4801;
       release 1.2
     - the RTL with the four port mends at 54.2% utilization; detailed routing uncapped (0
       violations after pass 7), ECO with 6 swaps and no routing, GDS, views, the project's
       checks (8 of 8), ``signoff run --record``: SIGNOFF PASS; core_clk 333.9 ps at SS
     - +22.5
     - 0
     - +5.1
     - 0
     - 0 (sign-off ``routing``), 0 (router)
     - 20,149 um2 after the ECO; 6,267 hold buffers after the tree, 632 at global routing
   * - 15
     - 52ea0c8 (clean clone, ``make signoff``), views and record at d4f134a and 8772ce1;
       release 1.3
     - the RTL with the mends at a cut and at an AHB reset; detailed routing uncapped (0
       violations after pass 6), ECO with 5 swaps and no routing, GDS, views, the project's checks (8 of 8), ``signoff
       run --record``: SIGNOFF PASS; core_clk 340.9 ps at SS
     - +6.9
     - 0
     - +5.1
     - 0
     - 0 (sign-off ``routing``), 0 (router)
     - 20,249 um2 after the ECO; 7,023 hold buffers after the tree, 34 at global routing

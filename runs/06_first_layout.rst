Run 6: padded cells, the first routed layout and the first full sign-off
=======================================================================

Run 6 rebuilt the design from the committed files of commit 4dc3798 (RTL of e8b2de7, flow of
84e7c59), since the build folder of run 5 was gone. Stages up to the clock tree ran at eight
threads, global and detailed routing at 14. Variants: ``sp`` is the committed flow;
``pd`` is ``sp`` with every cell that the placer moves padded by one site a side in
legalization (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``), which ran at six threads up to
the clock tree.

Rebuild
-------

The ``sp`` rebuild repeated run 5 exactly: 9,920 hold buffers after the tree, a global route
of 1,194,313 um with no overflow after seven extra iterations, and after its repair setup
+1.5 ps and hold 9.7 ps against the 10 ps margin. Stage times: synthesis 11 minutes,
floorplan 3, global placement 15, resizing and detailed placement 4, clock tree 7, global
routing 28 (pin access took under a minute at 14 threads, against 16 minutes in run 5).

Also run on the frozen RTL (commit 4dc3798): ``signoff run --only coverage`` passed (394 of 394
items, 47 s), and the four-state reset check passed on the RTL and on the synthesized
netlist, also with ``--strict-tlast`` (Verification document, Four-state reset check).

Padding against the M2 violations (variant ``pd``)
--------------------------------------------------

Run 5's first detailed-routing pass left 36,751 violations, most of them end-of-line
keep-out, shorts and spacing on M2, the layer on which the router reaches the cells' M1
pins. ``pd`` tested whether abutting cells crowd those pin accesses. Its first
legalization stopped with DPL-0033: the 1,417 slice flops that ``flow/slices.tcl`` puts side
by side failed the padding check. ``flow/slice_padding.tcl`` gives the cells placed before
the placer (slice flops and tap cells, 11,356 in all) no padding, and the flow sources it
before each legalization. Against ``sp``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``sp``
     - ``pd``
   * - wirelength after detailed placement (HPWL, um)
     - 759,505
     - 770,244
   * - hold buffers after the tree
     - 9,920
     - 10,384
   * - global route: extra iterations, overflow, wire (um)
     - 7, 0, 1,194,313
     - 16, 0, 1,276,522
   * - setup / hold after the global route repair (ps)
     - +1.5 / 9.7
     - +0.4 / 10.0
   * - first detailed-routing pass: time, violations
     - 43 min, 36,751 (run 5)
     - 35 min, 37,732

``pd``'s first pass::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0      0    438      0    433      0     25      0
   EOL                  0      0   1324      0    174      0    179      0     23      0      4
   Metal Spacing      201      0    637      0   1658      0    345      0    223      0     34
   Recheck             52      0   9279      0   5662      0   1274      0    337      0    111
   Short                0      1   2055     75    418     26    356     65    523     17     82
   eolKeepOut           0      0   9990      0    515      0    913      0    192      0     15
   [INFO DRT-0267] cpu time = 07:29:18, elapsed time = 00:35:10, memory = 43677.05 (MB), peak = 46665.84 (MB)

Padding did not lower the violations, and cost 7% of global route wire, so abutment is not
what crowds M2. ``sp`` stays the project's layout; ``pd`` stays in ``flow/config.mk`` for
comparison. ``pd``'s router was stopped in its second pass.

The first routed layout (variant ``sp``)
----------------------------------------

Detailed routing of ``sp`` started from its global route database with the router capped at
its second pass and without antenna rounds (``make finish ROUTE_LAST_PASS=1``; run directly as
the flow's ``finish`` with ``DETAILED_ROUTE_END_ITERATION=1 SKIP_ANTENNA_REPAIR_POST_DRT=1``
at 14 threads), so that the layout reaches GDS and sign-off in this session.
The first pass repeated run 5 exactly (36,751 violations, 31 minutes). The second pass took
43 minutes and left 3,906, a tenth::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Corner Spacing       0      1      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    121      0     47      0      5      0      2
   EOL                  0    217      0     25      0     25      0      3      0      0      0
   Metal Spacing       70     45      0    447      0     44      0     12      0      0      0
   Recheck             17    667      0    446      0     42      0      0      0      0      0
   Short                0    102      1     86      0     31      1      2      0      1      0
   eolKeepOut           0   1248      0     69      0    111      0     18      0      0      0
   [INFO DRT-0267] cpu time = 08:36:21, elapsed time = 00:43:24, memory = 42125.49 (MB), peak = 46487.62 (MB)
   Total wire length = 958715 um.

The whole routing stage took 84 minutes at up to 47.6 GB. The violations lie all over the die
(``tools/drc_map.py`` on the router's report: 410 tiles of 10 um hold markers, and the densest
tenth of them holds 32%), with no single hot spot; the densest tile holds 47. The router was
still converging fast when its cap stopped it, so the next route runs uncapped.

Fill, the flow's final report (extraction and the flow's own drop estimate) and the GDS took
16 minutes. The flow's own drop estimate reads 21.0% worst and 2.4% average on VDD at 0.447 W,
its default activity and sources; sign-off's ``ir`` check, with the feed points of
``signoff/ulfe.power.toml``, is the one that counts. The final database holds 122,463
standard cells, 177,904 fill cells and 8,056 taps.

The project's own checks on the routed database (``6_final.odb``, ``6_final.v``,
``6_final.spef``), each run as ``tools/run_signoff.sh`` runs it:

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - check
     - result
     - figure
   * - scan shift simulation
     - pass
     - 16 of 16 chains shift over 2,087 cycles (27,909 flops), 286 s
   * - four-state reset, routed netlist
     - pass
     - no control output unknown in 1,005 ``core_clk`` and 357 ``hclk`` cycles, 72 s
   * - clock insertion and skew, slow
     - fail
     - ``core_clk`` 510.8 ps and 135.6 ps (27,456 registers, 8 macro pins); ``hclk`` 186.8 ps
       and 22.0 ps
   * - clock insertion and skew, fast
     - fail
     - ``core_clk`` 347.6 ps and 91.5 ps; ``hclk`` 122.4 ps and 17.1 ps
   * - outline, aspect and utilization
     - pass
     - core 287.8 x 227.1 um, aspect 1.268
   * - SLVT share
     - pass
     - 26.7% of 122,463 cells (LVT 31.0%, RVT 42.2%)
   * - slices of requirement 8
     - pass
     - 3,300 slice flops on their sites

Views
-----

``make views`` wrote the GDS, LEF, netlist, SPEF, SDC and the Liberty views at the slow and
fast corners, each Liberty view in a session with one corner, from the routed database. Its
script first failed on a procedure of the flow's that it had not loaded
(``env_var_exists_and_non_empty``), then on a variable name that the flow's Liberty reader
overwrites; both are fixed in ``tools/write_views.tcl``.

View check
~~~~~~~~~~

The check is described in the Verification document (Hand-off views); these are its results
on this run's views.

The views below were written by ``make views`` with the scripts of commit c833d42, from run
6's routed database (variant ``sp``), with sign-off's parasitics of that database
(``build/signoff/eco_sp/parasitics``) for both corners. Sign-off extracts the three
corners with one rule file, so ``SS.spef`` and ``FF.spef`` are the same file, byte for byte.
``make check-views`` on these views passed in 15 min 1 s at two threads beside the detailed
route of run 7: 20 s for the layout session and about 7 minutes for each timing session.

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - session
     - lines
     - result
   * - layout
     - size, 243 LEF pins with 269 rectangles, 269 GDS pin shapes, labels, obstructions on
       M1 to M9, drawn extent, pin access, other views
     - pass
   * - slow, fast
     - 241 pins, ``VDD`` and ``VSS`` as ``pg_pin`` at 0.63 V and 0.77 V, SPEF equal, clock
       pins, 205 setup and 204 hold arcs, 214 clock-to-output arcs, 8 clock insertion arcs
     - pass

The lines that are not ``ok`` are these. Each timing session also printed 956 warnings
STA-1010 (no common period between ``core_clk`` and ``hclk``), as in run 6's check.

- ``note the GDS name property of the pin shapes gives the net's name for 16 ports, such as
  scan_out[0] as scan_out_gated_0``. The labels carry the ports' names.
- ``note 2 setup and hold arcs of the view that the SDC's exceptions leave untimed: hresetn
  hold fall to core_clk; hresetn hold rise to core_clk``, at both corners. The SDC leaves
  ``hresetn`` to ``core_clk`` untimed as a crossing from ``hclk``.
- ``note slow clock-to-output read at each pin's own capacitance differs from flat timing at
  the SDC's load by up to -14.06 ps (m_axis_tdata[63] rise)``, and -6.61 ps at the fast
  corner. The tables now start at the external load, so this is the load's own share.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - clock-to-output at 5 fF against flat timing
     - run 6's views
     - these views
   * - slow, largest difference
     - +13.97 ps (``m_axis_tdata[63]`` rise)
     - -0.12 ps (``m_axis_tdata[11]`` fall)
   * - fast, largest difference
     - +6.47 ps (``m_axis_tdata[63]`` rise)
     - -0.08 ps (``m_axis_tdata[10]`` fall)
   * - slow arcs beyond 2 ps
     - 209 of 214
     - 0 of 214

The setup, hold and clock insertion arcs agree with flat timing without a driver and without
derates within 0.001 ps at both corners. The largest differences to the signed-off flat
timing with the SDC's derates, view less flat, are these (ps):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - arc
     - slow
     - fast
   * - setup
     - -32.17 (``fe_valid`` fall)
     - -21.56 (``fe_valid`` fall)
   * - hold
     - -32.52 (``fe_valid`` fall)
     - -21.73 (``fe_valid`` fall)
   * - clock-to-output at 5 fF
     - -32.07 (``ahb_hrdata[30]`` fall)
     - -19.74 (``m_axis_tvalid`` fall)

The views give the top's clock tree this insertion at the macro's clock pins, from the
clock port's edge without a driver and without derates (ps):

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - clock
     - corner
     - earliest, rise and fall
     - latest, rise and fall
   * - ``core_clk``
     - slow
     - 325.3, 351.5
     - 467.8, 506.7
   * - ``hclk``
     - slow
     - 114.2, 124.9
     - 135.9, 148.1
   * - ``core_clk``
     - fast
     - 227.6, 235.5
     - 322.7, 341.6
   * - ``hclk``
     - fast
     - 80.6, 83.4
     - 100.3, 105.5

These figures leave out the ``BUFx2_ASAP7_75t_L`` that the clock tree script puts on the
clock port (510.8 ps latest at the slow corner in run 6, over registers and macros). With the
SDC's derates the latest ``core_clk`` rise is 491.2 ps at the slow corner and 338.8 ps at the
fast corner.

These points remained for the SoC with run 6's views:

- The views carry no derate. Against the signed-off flat timing they ask up to 32.5 ps less
  setup and hold at the ``fe_`` inputs at the slow corner, and give clock-to-output up to
  32.1 ps earlier. The SoC must derate the macro's arcs itself.
- Each output has one clock-to-output value, from its latest path. The earliest flat path to
  ``ahb_hrdata[30]`` lies 358.8 ps (slow) and 184.8 ps (fast) below the table at 5 fF, so a
  hold check at the SoC sees the latest path.
- The views give ``hresetn`` a hold arc to ``core_clk`` at both corners, which the SDC leaves
  untimed.
- The tables are indexed by the load outside the macro. The ``capacitance`` of an output pin
  is the macro's own wire on that port, up to 5.18 fF on a port with an arc
  (``m_axis_tdata[30]``). A timer that adds it to the net's load reads the table later by that
  share. This was not checked with the SoC's timer.

Sign-off
--------

``signoff run signoff/ulfe.toml -D variant=sp -j 10 --record`` on the routed database, GDS
and netlist of ``sp``, every check in ``func`` and ``shift`` at every corner. The tool's lines
(notes shortened where marked)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 99 s
   PASS  size         2 of 2 items passed, 108 s
   PASS  structure    7 of 7 items passed, 122 s
   PASS  design       14 of 14 items passed, 128 s
   PASS  bench        15 of 15 items passed, 129 s
   PASS  coverage     394 of 394 items passed, 228 s
   PASS  equiv        6 of 6 items passed, 374 s
   PASS  crossings    9 of 9 items passed, 456 s
   PASS  grid         7 of 7 items passed, 728 s
   FAIL  lvs          6 of 7 items passed, 1247 s
           fail shorts: 108 shorts: VSS to clknet_4_1_0_u_reorder/mantissa_clk[5] to
           clknet_leaf_21_hclk_regs to clknet_leaf_6_u_reorder/buffer_clk[4], VDD to net21760 to
           u_fft/u_dl1/net20850 to u_fft/u_stage2/_0608_, ... and 103 more
   FAIL  electrical   6 of 13 items passed, 1286 s
           fail slew/func/SS: 21 pins over; worst scan_out_gate_0/B 0.617 ns (at most 0.32),
           scan_out_gate_1/B 0.5976 ns (at most 0.32)
           (TT 12 pins, FF 9 pins; shift the same)
           fail port_buffers: 17 ports meet logic with no buffer or pad between: scan_in[0],
           scan_out[0], scan_out[10], scan_out[11], scan_out[12] and 12 more
   PASS  parasitics   3 of 3 items passed, 1296 s
   OPEN  slack        36 of 42 items passed, 1312 s
           fail hold/func/SS: -0.006929 ns (at least 0), scan_in[0] to
           g_branch[0].u_branch/integrator1_i[10]$_DFF_P_/SI; 1 of 57697 endpoints miss
           fail hold/func/TT: -0.004577 ns (at least 0), the same path
           fail hold/func/FF: -0.006756 ns (at least 0), g_branch[0].u_branch/comb_q[2]$_DFF_P_/QN
           to u_prach_fft/store_lane[107]$_DFF_P_/D; 9 of 57697 endpoints miss, by 0.01863 ns in all
           (shift the same at each corner)
   PASS  corners      11 of 11 items passed, 1312 s
   FAIL  gatesim      22 of 23 items passed, 1426 s
           fail pending/*: nothing fails under the pending row ulfe:gatesim: remove the row
   PASS  macros       15 of 15 items passed, 1467 s
   PASS  power        4 of 4 items passed, 1512 s
   PASS  exceptions   3 of 3 items passed, 2358 s
   PASS  constrained  19 of 19 items passed, 2360 s
   FAIL  clocks       13 of 16 items passed, 2360 s
           fail port_skew/func/SS/core_clk: 0.048566 ns (at most 0.04444),
           g_branch[0].u_branch/sample_count[2]$_SDFFE_PN0P_/CLK at 0.3753, mean 0.4239; 1 of 118
           port registers over
           fail slew/func/TT: 91.687 ps (at most 60), u_reorder/g_lane[3].mantissas[73]$_DFF_P_/CLK;
           213 of 27911 pins over (shift the same)
   PASS  sdc          21 of 21 items passed, 2361 s
   FAIL  ir           0 of 2 items passed, 2438 s
           fail drop/VSS: 4.1627 % (at most 2), 29.1 mV at u_section/u_desc/u_macro (284.666, 211.104)
           fail drop/VDD: 2.7444 % (at most 2), 19.2 mV at u_section/u_desc/u_macro (284.666, 211.488)
   FAIL  drc          3 of 10 items passed, 3032 s
           fail rule/M4.AUX.3: 12 of 'M4 may not bend'; M4.S.1: 14; M4.S.2: 22; M5.S.2: 4;
           V3.S.2: 2; V4.S.1-2-3: 15; V5.S.1-2-3: 2
           note: the deck ran on 134 of the die's 667 windows; --seed draws others
           note: 72640 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3037 s
           (survivors 2, 19, 25, 101, 102 and 103, as listed in the Verification document)
   PASS  rtl          7 of 7 items passed, 3282 s
           note: not a full proof: 2 of 85993 compare points rest on 20000 random cycles
           (u_section.u_walk.complete[1], u_section.u_walk.payload[0])

   OPEN  routing      4 of 30 items passed, 4113 s
           fail rules/Lef58EolKeepOut/M2: 1251 ..., rules/Lef58SpacingEndOfLine/M2: 217,
           rules/Lef58CutSpacingTable/V3: 120, V4: 47, V5: 5, V6: 2, rules/Lef58EolKeepOut/M3: 69,
           M4: 111, M5: 18, rules/Cut_Short/V2: 1, V4: 1, rules/Corner_Spacing/M2: 2
           and 14 more in report.json
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=101.26 period_ns=0.8888 setup_slack_ns=0.009299 hold_slack_ns=-0.006929 ...
   SIGNOFF FAIL ulfe (not signed off): 20 passed; failed: gatesim, ir, drc, lvs, clocks,
   electrical; open: routing, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 69 minutes at ten jobs; the routing check alone took 68 of them. ``runs/signoff.csv``
holds the figures that it wrote. Power at sign-off's activity is 101.3 mW, against the 60 mW
that the Integration document plans for the IR feed points.

Setup is met at every corner and in both modes (``core_clk`` +9.3 ps at SS in ``func``,
``hclk`` +787 ps), 7.8 ps better than the flow's estimate after global routing. The
gate-level simulation passes on the routed netlist, so its pending row is gone. What fails
is listed in ``signoff/pending`` by check:

- routing, lvs and drc follow from the capped route: the router's 3,906 violations include
  shorts, 108 of which join nets in the GDS (some to VSS and VDD).
- slack: hold misses of at most 6.9 ps, no ECO run yet (``make eco``).
- electrical: the scan-out gates and scan ports that ``flow/scan_stitch.tcl`` adds come
  after the flow buffers its ports, so the 16 scan outputs and one scan input have no
  buffer, and the scan-out gates drive long wires to the north edge.
- clocks: clock-pin slew at TT on 213 pins, and one port register 4.2 ps outside the band
  of design review R13, which is not built.
- ir: the drop is worst at the register file macro in the north-east corner, on VSS more
  than on VDD.

``tools/drc_map.py`` was seen to fail on a report with an unreadable line and on an empty one
(exit 1 with the line named, and ``no marker in the report``) before it read the router's.

The landing check (``.ci/run``) passed on clean clones of commits b69fc1a and 41e379b with an
empty HOME (``ci: 4 passed, 0 failed``).

What the next route needs
-------------------------

- Routing: run the router uncapped from this global route database (``make finish`` without
  ``ROUTE_LAST_PASS``); its second pass cut the violations by nine tenths, so a few more
  passes should bring them to zero. Memory reaches 47.6 GB with the swap file; the router
  cannot share the machine with a sign-off run.
- Hold: ``make eco`` on the clean route, with sign-off's parasitics.
- Scan ports: buffer the scan ports and the scan-out gates after stitching, so that the flow's
  repair sees them.
- Port register R13: the one register outside the band, ``g_branch[0].u_branch``'s
  ``sample_count[2]``, is clocked early (375.3 ps against the mean of 423.9 ps at SS; inside
  the band at TT and FF), so a delay on its own clock pin would bring it in. Clock-pin slew
  at TT (213 pins over 60 ps): the leaf nets behind it are still to be read out.
- IR: the north-east register file macro lies beyond the last column of feed points; the
  straps and feed points around it.

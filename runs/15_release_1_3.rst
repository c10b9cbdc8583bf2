Run 15: release 1.3, the mends at a cut and at an AHB reset laid out and signed off
===================================================================================

Run 15 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of 52ea0c8 with an empty
build folder, an empty HOME, the locked limits beside the clone and ``signoff`` 1.6d, on the
machine of runs 12 to 14 (15 cores, 48 GB and a 40 GB swap file). It lays out the RTL with
the two mends of release 1.3 (ff71bb8, the packer's pending bytes at a cut, and 52ea0c8, the
symbols in flight at an AHB reset). The detailed route ran at 12 threads, the other flow steps
at 8, and ``signoff run`` at 12 beside the project's checks. ``signoff run --release``
followed in the same clone once the record was committed there.

What the clone took in during the run
-------------------------------------

No file that the flow reads changed after the start. While the layout ran, the clone took in
main's later commits by fast-forward: the Specification and Verification text of the mends,
the IR feed points written again from this run's floorplan (0fceed8, ``make power-sources``),
the bench rounds that catch both defects (c5843a9 and dc3f569 in ``ahb``, ``overrun`` and
``ahb_reset``) and the mutant work of the new draw. ``git diff 52ea0c8`` over ``rtl``,
``flow``, ``constraints``, ``tools`` and the ``Makefile`` was empty at the sign-off. The
watcher then committed the built views (d4f134a) before ``signoff run`` started.

The mended RTL gave a die of 289.611 x 229.213 um (66,383 um2) at the flow's 54.2%, 0.045 um
narrower than run 14's, and 54.3% at the floorplan by the outline check. The M9 straps did
not move, and the bump array, centred on the die, moved by up to 0.12 um.

The run
-------

``make signoff`` started at 12:07:35 and ended at 15:11:58, 3 h 4 min, without a stop. The
landing check ran on a clean clone of 1f794ab beside the ECO stage and the views (passed,
1,171 s), and the bench, coverage and mutant runs of the mended RTL at two threads beside the
detailed route.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - step
     - elapsed
     - result
   * - synthesis
     - 5 min
     - 109,524 cells (sign-off's count; run 14: 109,825)
   * - floorplan and placement
     - 13 min
     - die 289.611 x 229.213 um; 3,300 slice flops on their sites
   * - clock tree
     - 4 min
     - 311 taps of at most 9 leaf cells, 7,119 free registers on 381 leaf buffers, 1,753
       gate clones, 8 macro pins; 7,023 hold buffers (run 14: 6,267)
   * - global routing and its repair
     - 18 min
     - no overflow (M2 48.5%, M3 43.4%, M4 27.8%, M5 15.5%), 1,192,753 um; setup -10.8 ps
       on 1 endpoint before repair and +3.1 ps after it, 2 buffers; 34 hold buffers (run 14:
       632)
   * - detailed routing, uncapped, 12 threads
     - 1 h 10 min (step 1 h 16 min)
     - 0 violations after pass 6; the router peaked at 47,454 MB, with at most 5.0 GB in the
       swap file while the bench and mutant runs shared the machine; antenna check 0 pins
   * - fill, final report and GDS
     - 4 min
     - cell area 20,249 um2 after the ECO (sign-off's figure; run 14: 20,149)
   * - ``make eco-parasitics`` on ``sp``
     - 6 min
     - sign-off's SPEF at SS, TT and FF
   * - ECO stage (``make eco``)
     - 7 min
     - setup +6.9 ps, hold +1.8 ps at FF before; 1 data-path swap and 4 leaf-driver swaps
       took hold to +5.1 ps; no cell added and no wire changed, so the routed parasitics were
       kept
   * - views of ``sp_eco``
     - 8 min
     - LEF, GDS, netlist, SDC of both modes, Liberty and SPEF at both corners; committed in
       the clone by the watcher
   * - ``signoff run --record``, and the project's checks beside it
     - 42 min (-j 12)
     - SIGNOFF PASS, 29 classes passed and 5 not applicable; the project's checks 8 of 8
   * - ``signoff run --release``, in the same clone after the record's commit
     - 48 min (-j 13)
     - SIGNOFF PASS, 31 classes passed, ``faults`` (4 of 4) and ``record`` (17 of 17) among
       them

The detailed route, pass by pass, against run 14 (both at 12 threads on this machine):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - pass
     - violations
     - time
     - run 14 violations
     - run 14 time
   * - 0
     - 38,524
     - 20 min 41 s
     - 39,154
     - 25 min 35 s
   * - 1
     - 4,260
     - 25 min 14 s
     - 4,532
     - 36 min 58 s
   * - 2
     - 2,566
     - 12 min 34 s
     - 2,891
     - 17 min 4 s
   * - 3
     - 94
     - 5 min 38 s
     - 53
     - 10 min 21 s
   * - 4
     - 25
     - 1 min 9 s
     - 9
     - 1 min 21 s
   * - 5
     - 25
     - 6 s
     - 6
     - 6 s
   * - 6
     - 0
     - 4 min 37 s
     - 6
     - 8 s
   * - 7
     -
     -
     - 0
     - 2 min 46 s

The clock distribution on the routed layout
-------------------------------------------

``make check-clock-tree`` on the routed layout after the ECO, with sign-off's parasitics of
each corner (the project's checks of run 15):

.. code-block:: text

   clock      registers macros  earliest    latest      mean      skew
   core_clk       27569      8     285.6     340.9     315.8      55.3    (slow)
   core_clk       27569      8     208.8     255.4     231.8      46.5    (fast)
   hclk             455      1     166.1     183.5     177.0      17.4    (slow)
   hclk             455      1     102.9     120.2     112.9      17.3    (fast)

The latest ``core_clk`` path at SS by stage (arrival at each driver's output), against run 14
and the Specification's budget (Clock tree):

.. list-table::
   :header-rows: 1
   :widths: 30 20 17 17 16

   * - stage
     - cell
     - run 15, ps
     - run 14, ps
     - budget, ps
   * - trunk (three stages)
     - BUFx16f
     - 114.9
     - 121.0
     - 120
   * - level 1
     - BUFx24
     - 67.8
     - 65.7
     - 60
   * - level 2
     - BUFx24
     - 59.0
     - 63.8
     - 60
   * - tap
     - BUFx24
     - 62.7
     - 46.3
     - 45
   * - gate clone and wire to the register
     - ICGx4
     - 36.6
     - 37.2
     - 45
   * - total
     -
     - 340.9
     - 333.9
     - 330

The insertion is 9.1 ps under the Specification's 350 ps and 10.9 ps over the section's
330 ps budget. The latest sink is ``u_prach_fft/store_lane[11]`` behind its lane gate, and
the excess lies in its tap (``core_clk_tap_104_buffer``, 62.7 ps against 45). Skew rose from
48.4 to 55.3 ps, within the 80 ps limit. The tap's cluster was not studied further in this
release.

The ECO stage
-------------

.. code-block:: text

   eco: before repair: setup 6.9, hold 1.8, 0 slew and 0 capacitance violations
   eco_hold_swap: 1 cells swapped to a slower flavour, 0 tries undone
   eco_leaf_swap: 4 leaf drivers swapped to a slower flavour, 0 tries undone
   eco: after the swaps: setup 6.9, hold 5.1, 0 slew and 0 capacitance violations
   eco: no miss is left, so no cell is added and the routing stays as it is

Setup closes at +6.9 ps, against +22.5 ps in run 14. The worst path was not read in this
release.

Sign-off
--------

``signoff run`` inside ``make signoff`` (``runs/15_signoff_excerpt.txt``)::

   PASS  routing      6 of 6 items passed, 2486 s
   figures: bench_symbol_cycles=10033 bench_deadline_cycles=5497 synth_cells=1.0952e+05 die_area_um2=66383 core_area_um2=65294 cell_area_um2=20249 wire_length_um=9.5944e+05 power_mw=101.16 period_ns=0.8888 setup_slack_ns=0.00685 hold_slack_ns=0.00512 timed_endpoints=1.1949e+05 exceptions=18 excepted_endpoints=2826 max_delays_ns=25.378
   SIGNOFF PASS ulfe: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every class passed, ``routing``, ``drc``, ``lvs``, ``slack`` (45 of 45), ``clocks`` (16 of
16), ``ir``, ``gatesim`` (24 of 24), ``rtl`` and ``mutants`` among them. The project's checks
passed 8 of 8: scan shift on the routed netlist, the four-state reset check on the RTL and on
the routed netlist, the clock tree at both corners, outline (54.3% at the floorplan),
threshold voltage share (SLVT 27.6% of cells), 3,300 slice flops on their sites, and the views
against the routed database.

``signoff run signoff/ulfe.toml -D variant=sp_eco -j 13 --release`` then ran in the same
clone on the same build, after the record's commit 8772ce1, from 15:13:17 to 16:01:39::

   PASS  faults       4 of 4 items passed, 507 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ulfe: 31 passed; not applicable: frozen, antenna, levels

Its ``ir`` class read 1.75% (12.3 mV) on VDD and 1.38% (9.7 mV) on VSS with the feed points of
0fceed8, and its ``power`` class 101.2 mW at TT on the ``workload`` run (clock tree 20.3,
registers 21.0, macros 47.5 as estimated, other logic 12.4, leakage 1.6 mW; grouped by cell
from the class's per-instance table).

Elapsed from the start of ``make signoff`` to the end of the release run: 3 h 54 min.

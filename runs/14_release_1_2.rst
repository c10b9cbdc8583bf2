Run 14: release 1.2, the mended RTL laid out and signed off
===========================================================

Run 14 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of 194f13f with an empty
build folder, an empty HOME, the locked limits beside the clone and ``signoff`` 1.6d, on the
machine of runs 12 and 13 (15 cores, 48 GB and a 40 GB swap file). It lays out the RTL with
the four port mends (commits 495fc58, c15e8fa, 455eb0b and ae99d03), which release 1.2's
first layout (run 13, ``runs/12_release_1_2.rst``) did not have. The detailed
route ran at 12 threads, the other flow steps at 8, and ``signoff run`` at 12 beside the
project's checks. ``signoff run --release`` followed in the same clone once the record was
committed there.

The outline
-----------

At ``CORE_UTILIZATION`` 54 the mended netlist gave a die of 290.188 x 229.669 um (66,647 um2),
over the 66,500 um2 that the limits allow. Commit 8989b39 sets 54.2, which gave 289.656 x
229.248 um (66,403 um2) and 54.3% at the floorplan by the outline check, within its 54% and
one point, and writes the IR feed points again from that floorplan (``make power-sources``).
A first start of run 14 on 8989b39 (at 03:41) stopped after placement in 25 minutes, on the
floorplan check's own test that ``CORE_UTILIZATION`` is exactly 54. Commit 194f13f lets it
stand from 54 to 54.5; the check then failed on the placed database with 55 and passed with
54.2. Run 14 was started again from an empty clone of 194f13f.

The run
-------

``make signoff`` started at 04:12:11 and ended at 07:55:16, 3 h 43 min, without a stop. The
watcher that commits the built views in the clone before sign-off (commit 648e35e) held it
for under a second. That commit also empties ``signoff/pending``, whose only row was run 13's
routing marker, so that this run judges it. The landing check's flow part and the early
sign-off ran beside synthesis and placement (about 20 minutes at six threads), and a first
trial of the reroute stage on run 13's database ran at four threads until 04:16.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - step
     - elapsed
     - result
   * - synthesis
     - 6 min
     - 109,825 cells (sign-off's count; run 13: 108,757)
   * - floorplan and placement
     - 18 min
     - die 289.656 x 229.248 um; 3,300 slice flops on their sites
   * - clock tree
     - 6 min
     - 306 taps of at most 9 leaf cells, 7,116 free registers on 390 leaf buffers, 1,768
       gate clones, 8 macro pins; 6,267 hold buffers (run 13: 6,449)
   * - global routing and its repair
     - 18 min
     - no overflow (M2 47.8%, M3 42.7%, M4 27.9%, M5 15.3%), 1,178,065 um; setup -40.7 ps
       on 26 endpoints before repair and +0.1 ps after it, 5 buffers; 632 hold buffers
       (run 13: 515)
   * - detailed routing, uncapped, 12 threads
     - 1 h 34 min (step 1 h 42 min)
     - 0 violations after pass 7; the router peaked at 47,661 MB, the process at 48.8 GB,
       with at most 1.5 GB in the swap file; antenna check 0 nets
   * - fill, final report and GDS
     - 7 min
     - cell area 20,149 um2 after the ECO (sign-off's figure; run 13: 20,027)
   * - ``make eco-parasitics`` on ``sp``
     - 9 min
     - sign-off's SPEF at SS, TT and FF
   * - ECO stage (``make eco``)
     - 9 min
     - setup +22.5 ps, hold +3.1 ps at FF before; 1 data-path swap and 5 leaf-driver swaps
       took hold to +5.1 ps; no cell added and no wire changed, so the routed parasitics were
       kept
   * - views of ``sp_eco``
     - 8 min
     - LEF, GDS, netlist, SDC of both modes, Liberty and SPEF at both corners; committed in
       the clone by the watcher
   * - ``signoff run --record``, and the project's checks beside it
     - 41 min (-j 12)
     - SIGNOFF PASS, 29 classes passed and 5 not applicable; the project's checks 8 of 8
   * - ``signoff run --release``, by hand in the same clone after the record's commit
     - 40 min (-j 13)
     - SIGNOFF PASS, 31 classes passed, ``faults`` (4 of 4) and ``record`` (17 of 17) among
       them

The detailed route, pass by pass, against run 13 (both at 12 threads on this machine):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - pass
     - violations
     - time
     - run 13 violations
     - run 13 time
   * - 0
     - 39,154
     - 25 min 35 s
     - 39,381
     - 25 min 3 s
   * - 1
     - 4,532
     - 36 min 58 s
     - 4,422
     - 32 min 18 s
   * - 2
     - 2,891
     - 17 min 4 s
     - 2,670
     - 17 min 28 s
   * - 3
     - 53
     - 10 min 21 s
     - 60
     - 6 min 53 s
   * - 4
     - 9
     - 1 min 21 s
     - 14
     - 15 s
   * - 5
     - 6
     - 6 s
     - 14
     - 3 s
   * - 6
     - 6
     - 8 s
     - 0
     - 2 min 57 s
   * - 7
     - 0
     - 2 min 46 s
     -
     -

The clock distribution on the routed layout
-------------------------------------------

``make check-clock-tree`` on the routed layout after the ECO, with sign-off's parasitics of
each corner (the project's checks of run 14):

.. code-block:: text

   clock      registers macros  earliest    latest      mean      skew
   core_clk       27566      8     285.5     333.9     312.7      48.4    (slow)
   core_clk       27566      8     208.3     246.5     228.4      38.3    (fast)
   hclk             455      1     169.8     189.7     181.0      19.9    (slow)
   hclk             455      1     106.5     123.0     114.5      16.6    (fast)

The latest ``core_clk`` path at SS by stage (arrival at each driver's output), against run 13
and the Specification's budget (Clock tree):

.. list-table::
   :header-rows: 1
   :widths: 30 20 17 17 16

   * - stage
     - cell
     - run 14, ps
     - run 13, ps
     - budget, ps
   * - trunk (three stages)
     - BUFx16f
     - 121.0
     - 118.3
     - 120
   * - level 1
     - BUFx24
     - 65.7
     - 67.6
     - 60
   * - level 2
     - BUFx24
     - 63.8
     - 57.7
     - 60
   * - tap
     - BUFx24
     - 46.3
     - 48.8
     - 45
   * - gate clone and wire to the register
     - ICGx4
     - 37.2
     - 39.6
     - 45
   * - total
     -
     - 333.9
     - 332.0
     - 330

The insertion is 16.1 ps under the Specification's 350 ps and 3.9 ps over the section's
330 ps budget. The latest sink is a register of the section command queue,
``u_section/u_cmd_fifo/entries[70]``, behind its push gate.

The ECO stage
-------------

.. code-block:: text

   eco: before repair: setup 22.5, hold 3.1, 0 slew and 0 capacitance violations
   eco_hold_swap: 1 cells swapped to a slower flavour, 0 tries undone
   eco_leaf_swap: 5 leaf drivers swapped to a slower flavour, 0 tries undone
   eco: after the swaps: setup 22.5, hold 5.1, 0 slew and 0 capacitance violations
   eco: no miss is left, so no cell is added and the routing stays as it is

Sign-off
--------

``signoff run`` inside ``make signoff`` (``runs/14_signoff_excerpt.txt``)::

   PASS  routing      6 of 6 items passed, 2448 s
   figures: bench_symbol_cycles=10033 bench_deadline_cycles=5497 synth_cells=1.0982e+05 die_area_um2=66403 core_area_um2=65306 cell_area_um2=20149 wire_length_um=9.4695e+05 power_mw=100.8 period_ns=0.8888 setup_slack_ns=0.022475 hold_slack_ns=0.005072 timed_endpoints=1.195e+05 exceptions=18 excepted_endpoints=3666 max_delays_ns=25.378
   SIGNOFF PASS ulfe: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every class passed, ``routing``, ``drc``, ``lvs``, ``slack`` (45 of 45), ``clocks`` (16 of
16), ``ir``, ``rtl`` and ``mutants`` among them. The routing marker of run 13 has no
counterpart on this layout, so the reroute stage (``make reroute``, commit f575b6f) did not
run in this release. The project's checks passed 8 of 8: scan shift on the routed netlist,
the four-state reset check on the RTL and on the routed netlist, the clock tree at both
corners, outline (54.3% at the floorplan), threshold voltage share (SLVT 25.5% of cells),
3,300 slice flops on their sites, and the views against the routed database.

``signoff run signoff/ulfe.toml -D variant=sp_eco -j 13 --release`` then ran by hand in the
same clone on the same build, after the record's commit 7cf4801, from 07:57:45 to 08:37:36::

   PASS  faults       4 of 4 items passed, 446 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ulfe: 31 passed; not applicable: frozen, antenna, levels

Its ``ir`` class read 1.65% (11.5 mV) on VDD and 1.32% (9.3 mV) on VSS with the feed points of
8989b39, and its ``power`` class 100.8 mW at TT on the ``workload`` run (clock tree 20.3,
registers 20.9, macros 47.5 as estimated, other logic 12.1, leakage 1.6 mW).

Elapsed from the start of ``make signoff`` to the end of the release run: 4 h 25 min.

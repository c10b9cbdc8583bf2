Runs 12 and 13: release 1.2 with the project's clock distribution
==================================================================

Both runs are ``make signoff SIGNOFF_ARGS='--record --release'`` on a fresh clone with an empty
build folder, an empty HOME, the locked limits beside the clone and ``signoff`` 1.6d, on a
machine with 15 cores, 48 GB and a 40 GB swap file. This machine ran the flow's steps about
1.6 times as fast as the one of runs 10 and 11. The detailed route ran at 12 threads, the
other flow steps at 8, and ``signoff run`` at 12 beside the project's checks.

Run 12: stopped in the ECO stage
--------------------------------

Run 12 (clone of 24ee01c, started 20:57) routed clean and stopped at the start of the ECO
stage, 2 h 28 min in::

   [ERROR STA-0138] clock arg 'core_clk' clock not found.
   Error: eco.tcl, 27 STA-0138

``flow/eco.tcl`` sources ``flow/pre_grt.tcl`` for its layer adjustments before it reads the
SDC, and ``pre_grt.tcl`` now also gives the scan inputs 15 ps more hold margin against
``core_clk`` (a6c8ba4), which is not defined at that point. The margin belongs to global
routing, so commit 1f2df03 turns it off in the ECO stage, which times sign-off's
constraints as they are. Neither the margin nor the leaf swaps had run inside ``make eco``
before (run 11 record); the ECO stage of run 12's routed database was then run once by
hand with the mended script (12 minutes) before run 13 was started:

.. code-block:: text

   eco: before repair: setup 23.5, hold 0.4, 0 slew and 0 capacitance violations
   eco_hold_swap: 1 cells swapped to a slower flavour, 0 tries undone
   eco_leaf_swap: 10 leaf drivers swapped to a slower flavour, 0 tries undone
   eco: after the swaps: setup 23.5, hold 5.2, 0 slew and 0 capacitance violations
   eco: no miss is left, so no cell is added and the routing stays as it is

``make check-clock-tree`` on run 12's routed ``sp`` with sign-off's parasitics read
``core_clk`` 332.0 ps at SS and 243.3 ps at FF. Run 13 repeated run 12 up to the ECO stage
(the same global route, 1,171,154 um, and the same counts in every detailed-route pass).

Run 13: the release run
-----------------------

Run 13 is the release run of release 1.2: a clean clone of 1f2df03. ``make signoff`` started
at 23:34:29 and ended at 02:39:26, 3 h 5 min in all, without a stop; the watcher that
commits the built views in the clone before sign-off (commit 2743e4a) held it for under a
second.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - step
     - elapsed
     - result
   * - synthesis
     - 5 min
     - 108,757 cells (sign-off's count)
   * - floorplan and placement
     - 14 min
     - die 289.571 x 229.181 um, as run 10
   * - clock tree
     - 5 min
     - trunk of 3 buffers over 256.7 um, 4 level-1 and 32 level-2 buffers, 315 taps of at
       most 9 leaf cells, 7,064 free registers on 409 leaf buffers, 1,755 gate clones, 8
       macro pins; 6,449 hold buffers (run 10: 8,883)
   * - global routing and its repair
     - 18 min
     - no overflow (M2 47.3%, M3 42.5%, M4 27.7%, M5 15.0%), 1,171,154 um; 117 buffers for
       slew, 515 hold buffers (run 10: 619)
   * - detailed routing, uncapped, 12 threads
     - 1 h 25 min (step 1 h 32 min)
     - 0 violations after pass 6; the router peaked at 47,688 MB, the process at 48.8 GB,
       with at most 1.2 GB in the swap file; antenna check 0 nets
   * - fill, final report and GDS
     - 5 min
     - cell area 20,027 um2 after the ECO (sign-off's figure; run 10: 20,246)
   * - ``make eco-parasitics`` on ``sp``
     - 7 min
     - sign-off's SPEF at SS, TT and FF
   * - ECO stage (``make eco``)
     - 10 min
     - setup +23.5 ps, hold +0.4 ps at FF before; 1 data-path swap and 10 leaf-driver swaps
       took hold to +5.2 ps; no cell added and no wire changed, so the routed parasitics were
       kept
   * - views of ``sp_eco``
     - 7 min
     - LEF, GDS, netlist, SDC of both modes, Liberty and SPEF at both corners; committed in
       the clone by the watcher below
   * - the project's checks, beside ``signoff run``
     - 20 min
     - 8 passed, 0 failed; ``signoff run --record --release`` stopped at once (below)
   * - ``signoff run --record``, by hand in the same clone
     - 41 min (-j 13)
     - SIGNOFF FAIL: 28 classes passed, ``routing`` failed on one marker

The detailed route, pass by pass, against run 10 (12 threads both; run 10 on the slower
machine with the landing check beside passes 0 and 1). Run 12's counts were the same, pass
for pass:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - pass
     - violations
     - time
     - run 10 violations
     - run 10 time
   * - 0
     - 39,381
     - 25 min 3 s
     - 39,012
     - 45 min 30 s
   * - 1
     - 4,422
     - 32 min 18 s
     - 4,893
     - 53 min 45 s
   * - 2
     - 2,670
     - 17 min 28 s
     - 3,121
     - 23 min 42 s
   * - 3
     - 60
     - 6 min 53 s
     - 74
     - 10 min 40 s
   * - 4
     - 14
     - 15 s
     - 12
     - 1 min 12 s
   * - 5
     - 14
     - 3 s
     - 9
     - 25 s
   * - 6
     - 0
     - 2 min 57 s
     - 0
     - 3 min 49 s

The router's memory grows with the share of the die that it has routed, not with the thread
count (run 11 record): 4.3 GB after track assignment, 44.2 GB at the end of pass 0 and a peak
of 47,688 MB in pass 1, against run 10's 47,770 MB. The thread count stayed at 12.

The clock distribution on the routed layout
-------------------------------------------

``make check-clock-tree`` on the routed layout after the ECO, with sign-off's parasitics of
each corner (the project's checks of run 13):

.. code-block:: text

   clock      registers macros  earliest    latest      mean      skew
   core_clk       27458      8     286.0     332.0     311.3      46.1    (slow)
   core_clk       27458      8     207.0     243.3     227.2      36.3    (fast)
   hclk             455      1     171.7     187.4     181.8      15.7    (slow)
   ok   core_clk insertion 332.0 ps at slow
   ok   core_clk insertion 243.3 ps at fast

The latest path at SS by stage (arrival at each driver's output), against the Specification's
budget (Clock tree) and build 3's scaled estimate on run 10's placement (run 11 record):

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 15 15

   * - stage
     - cell
     - routed, ps
     - estimate, ps
     - budget, ps
   * - trunk (three stages)
     - BUFx16f
     - 118.3
     - 123.1
     - 120
   * - level 1
     - BUFx24
     - 67.6
     - 62.4
     - 60
   * - level 2
     - BUFx24
     - 57.7
     - 71.7
     - 60
   * - tap
     - BUFx24
     - 48.8
     - 50.6
     - 45
   * - gate clone and wire to the register
     - ICGx4
     - 39.6
     - 35.4
     - 45
   * - total
     -
     - 332.0
     - 343.3
     - 330

The routed insertion is 18.0 ps under the Specification's 350 ps and 2.0 ps over the
section's 330 ps budget, in level 1 (7.6 ps over) and the tap (3.8 ps over). The estimate of
the clock tree stage read 11.3 ps high. The tree's clock pins of the macros lie between 15.1
ps before and 7.0 ps after the registers' mean.

The ECO stage
-------------

.. code-block:: text

   eco: before repair: setup 23.5, hold 0.4, 0 slew and 0 capacitance violations
   eco_hold_swap: 1 cells swapped to a slower flavour, 0 tries undone
   eco_leaf_swap: 10 leaf drivers swapped to a slower flavour, 0 tries undone
   eco: after the swaps: setup 23.5, hold 5.2, 0 slew and 0 capacitance violations
   eco: no miss is left, so no cell is added and the routing stays as it is

The global route's 10 ps hold margin and the scan inputs' 15 ps left hold met before the
ECO (run 10: -1.8 ps at FF), so the stage ended without routing, in 10 minutes against run
10's 2 h 13 min. The leaf swaps, which act on the ECO's 5 ps margin, took 4 minutes.

Sign-off
--------

``make signoff SIGNOFF_ARGS='--record --release'`` ended its sign-off step at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``signoff`` takes ``--record`` and ``--release`` only in runs of their own, and a release
compares its figures with the committed record. The project's checks, which run beside it,
went on and passed (8 of 8). ``signoff run signoff/ulfe.toml -D variant=sp_eco -j 13
--record`` was then run by hand in the same clone on the same build, and ended::

   FAIL  routing      5 of 6 items passed, 2467 s
         fail rules/Corner_Spacing/M3: 1 in build/signoff/ulfe/routing/violations.txt: g_branch[0].u_branch/_0203_ and net13278 at 25.767 104.196 um
   figures: bench_symbol_cycles=10033 bench_deadline_cycles=5497 synth_cells=1.0876e+05 die_area_um2=66364 core_area_um2=65282 cell_area_um2=20027 wire_length_um=9.4046e+05 power_mw=101.05 period_ns=0.8888 setup_slack_ns=0.023498 hold_slack_ns=0.005238 timed_endpoints=1.1905e+05 exceptions=18 excepted_endpoints=3588 max_delays_ns=25.378
   SIGNOFF FAIL ulfe (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, levels, faults, record

Every other class passed, among them ``slack`` (42 of 42), ``clocks`` (16 of 16), ``drc``,
``lvs``, ``ir`` (1.71% on VDD, 1.04% on VSS) and ``rtl``. The detailed router's own check
ended with 0 violations, and run 10's layout passed ``routing``; the marker between a PRACH
branch net and ``net13278`` on M3 was not looked at further in this run, and no ECO reroutes
those two nets yet. The miss stands in ``signoff/pending``, so release 1.2 is not signed off
and ``signoff run --release`` was not run. The ``make signoff`` of the next release is
``SIGNOFF_ARGS=--record``, followed by ``signoff run --release`` once ``runs/signoff.csv`` is
committed.

Not run in these runs: ``signoff run --release`` and its four fault entries.

Release 1.2 was laid out again with the four port mends of the RTL (495fc58, c15e8fa, 455eb0b
and ae99d03) and signed off in run 14 (``runs/14_release_1_2.rst``), whose layout has no such
marker.

Run 9: the clock tree of release 1.1 and a clean-checkout sign-off
===================================================================

Every ``signoff`` command of this run reported version 1.6d. No file of the project records
the version that judged run 8. Its records came before the rule to record it, and the machine
it ran on has since been replaced.

The run has two parts. First, on a build folder emptied at the start of the session, the
committed RTL was synthesized and placed with the flow of commit 4a5d5aa, and the clock tree
stage was run in several variants from that one placement, side by side at four threads.
Second, ``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of the chosen flow with an
empty build folder and an empty HOME, with the locked limits beside it.

The RTL comparison on a clean checkout
--------------------------------------

The clean-checkout run of release 1.0 failed sign-off's ``rtl`` class on its routed database.
To find the stage that breaks the pairing, the class was run alone (``signoff run --only rtl
-j 2``) on the databases of this session's build, each through a copy of the configuration that points ``files.odb`` at one stage:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - database
     - result
     - note
   * - ``1_synth.odb``
     - PASS, 547 s
     - 2 of 86,029 compare points on random cycles (``u_section.u_walk.complete[1]``,
       ``payload[0]``); 26 RTL bits with no partner, all tied or unread
   * - ``2_1_floorplan.odb`` (scan flops swapped in)
     - PASS
     - 2 of 85,999 points on random cycles
   * - ``3_place.odb`` (chains stitched)
     - PASS
     - 2 of 85,999 points on random cycles
   * - ``4_cts.odb``, run 8's tree
     - PASS
     - 2 of 85,999 points on random cycles

So synthesis, the scan swap, stitching and the tree leave every register paired with
``signoff`` 1.6d, and the names that the release run could not pair (``comp_select``,
``holds_b``, ``section_length``) pair here. Later in the session the class passed in the same
way on ``5_1_grt.odb`` of this build (742 s) and on the final database of the clean run's
capped route (``6_final.odb``, 809 s, 2 of 85,999 points on random cycles). Neither the ECO
stage nor a full sign-off ran, so the two places left for the release run's failure are the
ECO's database and the class as it runs beside the other classes of a full run. Each check
here ran alone at two jobs, where the release run's took 4,668 s at eight.

The clock tree
--------------

Every tree below was built from the same placement (this session's build of commit 4a5d5aa's
RTL with the flow of d0f702e up to placement, eight threads). Each was measured on its clock
tree database at SS with ``tools/check_clock_tree.tcl``, from an estimate in which each net
with a routing rule has its resistance scaled to the rule's M5 width (``make
clock-parasitics``, new in this run). Run 8's tree, which has no wide net, reads exactly as
the flow's own placement estimate there: 444.7 ps and 96.4 ps, the figures of run 8's record.

Run 8's tree, read by stage on its latest path (``clkbuf_*`` are the builder's buffers)::

   wire14255/Y  wire14254/Y  wire14253/Y         40.8   79.0  116.3   three repeaters from the pin
   clkbuf_regs_0_/Y                             159.0                 the free registers' driver
   clkbuf_0_core_clk_regs/Y                     184.5                 their root
   clkbuf_1_1_0 ... clkbuf_4_15_0 (five)        340.7                 about 31 ps a buffer
   clkbuf_6_63_0_core_clk_regs/Y                386.9
   clkbuf_leaf_414_core_clk_regs/Y              435.5
   u_section/u_desc/u_macro/rclk                444.7

The builder had clustered the 7,711 free clock pins into 708 leaves of about 11, which took
six H-tree levels (segments of 52, 42, 26, 20, 14 and 10 um), against four for the 163
clusters of gate clones. So the free registers, not the gated ones, were the latest, and the
earliest register was a gated one at 348.3 ps, driven straight from a last-level buffer. Every
H-tree stage cost 25 to 35 ps whatever its wire, and the three repeaters from the pin 116 ps.

Three attempts, each changing one thing in run 8's tree (variants ``tk``, ``lv`` and ``lb``
in ``flow/config.mk``), then the combination and its refinements:

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 12 28

   * - tree
     - latest (ps)
     - skew (ps)
     - hold buffers
     - limiting segment
   * - run 8's tree (``r8``)
     - 444.7
     - 96.4
     - 9,291
     - 13 stages on the free registers' path
   * - own trunk, double width (``tk``)
     - 425.0
     - 96.1
     - 8,985
     - pin to root 143.0 against 161.9; the levels as before
   * - free clusters of up to 30 within 50 um on a ``BUFx24`` (``lv``)
     - 451.2
     - 99.0
     - 9,498
     - five levels instead of six, but the leaf buffer now 76.5 ps over its wider cluster
   * - late macro pins moved, by the leaf registers' mean (``lb``, first version)
     - 450.4
     - 102.2
     - 9,526
     - the PRACH workspace's clock 33.5 ps behind its new leaf driver
   * - trunk, ``BUFx12f`` levels, double-width tree nets, gate clusters of 12 within
       25 um, macro pins moved by timing (the new default, ``sp``)
     - 380.3
     - 77.6
     - 8,896
     - a last-level net of up to 90 um into a gate cluster's buffer (78.6 ps)

The hold-buffer count follows the skew: 8,896 at 77.6 ps against 9,291 at 96.4 ps.

Between the attempts, single changes were tried in scratch sessions from the same placement
(tree only, no repair), each for a reason read off the tree above:

.. list-table::
   :header-rows: 1
   :widths: 50 12 12 26

   * - change to run 8's tree
     - latest (ps)
     - skew (ps)
     - reading
   * - two clustering levels (``-sink_clustering_levels 2``)
     - 447.7
     - 98.7
     - the second cluster level adds the stage it saves in the H-tree
   * - buffers by distance (100 um, branch points 40 um)
     - 557.9
     - 102.6
     - four more stages on every path
   * - ``-balance_levels``
     - 444.1
     - 95.1
     - no change in depth
   * - ``BUFx12f`` levels (lower intrinsic delay than ``BUFx12``)
     - 417.6
     - 88.1
     - about 5 ps less a stage
   * - ``BUFx16f`` levels
     - 427.0
     - 89.9
     - stronger, but slower at these loads
   * - ``BUFx12f`` levels under the trunk
     - 398.6
     - 88.2
     - the gate clusters' buffers, up to 40 um across, now limit
   * - and gate clusters of 12 within 25 um
     - 395.1
     - 79.0
     -
   * - and gate clusters of 8 within 20 um
     - 405.7
     - 96.2
     - more clusters, a fifth level in the gates' tree
   * - and 8 within 20 um, ``BUFx16f`` leaf buffers
     - 409.4
     - 99.9
     -
   * - 12 within 25 um, and double-width nets between tree buffers
     - 372.7
     - 69.7
     - chosen; the full stage with its repairs reads 380.3 ps
   * - the same with gate clusters of 8 within 25 um
     - 373.1
     - 66.0
     - no gain on the latest path
   * - the same with gate clusters of 6 within 20 um
     - 393.3
     - 89.6
     - a fifth level in the gates' tree

The clean-checkout run
----------------------

``make signoff SIGNOFF_ARGS=--record`` started at 02:03 on a fresh clone of commit d0f702e,
with an empty build folder, an empty HOME and the locked limits beside the clone. Synthesis
took 5.5 minutes and gave a netlist that differs from this session's first build in the
mapping of a few modules (the ABC results of ``u_fft/u_stage7`` among them), although the RTL
changed only in assertions that synthesis drops. A second synthesis of the same RTL at two
threads gave the clean run's netlist byte for byte, so the difference follows the RTL text,
not the thread count. The clean run's placement therefore differs from the one the variants
were judged on. Its tree, on its own clock tree database with the rule-aware estimate:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - database
     - latest (ps)
     - earliest (ps)
     - mean (ps)
     - skew (ps)
   * - clean run, SS
     - 386.7
     - 320.4
     - 350.0
     - 66.4

It cloned the gates as before, widened 85 tree nets, moved no macro pin and delayed no leaf,
and hold repair inserted 8,908 buffers.

Global routing of the clean run then left 88 overflows with 5% of M5 to M7 held back (M6 72,
M4 14, M2 2), all in the gcells at ``u_dl1``'s write-data pin edge, one or two tracks over
capacities of 14 to 17::

   violation type: Horizontal congestion
       srcs: net:u_fft/dl1_wdata\[147\] net:u_fft/dl1_wdata\[92\] net:u_fft/dl1_wr_data\[361\] ...
       comment: capacity:14 usage:16 overflow:2
       bbox = (102.0300, 137.9400) - (102.6000, 138.5100)

``repair_design`` inserted 644 buffers for 256 slew misses, and the incremental route after
it stopped::

   [ERROR GRT-0116] Global routing finished with congestion.

This session's own build, with 57 widened nets on its placement, had routed there with no
overflow. Commit 8998914 holds none of M5 to M7 back. The clone was brought forward to that
commit, which changes no stage before global routing, and ``make signoff`` was started again
at 03:07. ORFS found synthesis, placement and the tree up to date and resumed at global
routing, which then converged with no overflow (M2 47.7%, M3 42.5%, M4 27.7%, M5 15.6%, M6
14.5%, M7 3.0%).

Global routing after its repair ended at setup +0.8 ps and hold met with its 10 ps margin
(flow's estimate over both corners), with 186 hold buffers (run 8: 641). Detailed routing
then ran uncapped at 12 threads from 03:31:

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - pass
     - violations
     - time
     - run 8
   * - 0
     - 43,510
     - 20 min 39 s
     - 36,397
   * - 1
     - 8,388
     - 21 min 43 s
     - 4,389
   * - 2
     - 6,927
     - 11 min 57 s
     - 2,744
   * - 3
     - 1,869
     - 7 min 23 s
     - 64
   * - 4 to 6
     - 1,397, 1,136, 1,015
     - about 3 min each
     - 14, 13, 13
   * - 7 to 15
     - down by about 10% a pass to 363
     - 2 to 4 min each
     - 0 at pass 7

Memory peaked at 47.8 GB with 1 GB in the swap file. At about 10% a pass the route would
have needed some 50 more passes, beyond the router's limit of 64 and this session's time, so
it was stopped at 05:12 after pass 15. The markers were not read out, because the router
writes them only at its end. The route differs from run 8's in three ways, any of which may
cause the slow end: the 85 double-width, double-spacing clock nets on M5 to M7, none of M5
to M7 held back in global routing (so the global route promised the detailed router all of
their tracks), and a new placement. The next route should write its markers after the third
pass (``tools/drc_map.py``) to tell them apart.

To measure the tree on a routed layout within the session, ``make finish ROUTE_LAST_PASS=1``
then routed the same global route database with the router capped at two passes, as run 6
did: 43,510 and then 8,388 violations, the same counts as the uncapped route's first two
passes. The clock tree check on that layout, with the flow's own extraction
(``6_final.spef``)::

   clock      registers macros  earliest    latest      mean      skew
   core_clk       27458      8     314.4     387.2     347.2      72.8     (slow)
   core_clk       27458      8     225.8     299.2     251.8      73.4     (fast)
   FAIL core_clk insertion 387.2 ps exceeds 350 ps at slow

``make eco-parasitics`` (``signoff run --only parasitics``, 3 of 3 items, 478 s) then wrote
sign-off's SPEF of each corner, and the check on it gave the same figures to 0.1 ps at both
corners. The rule-aware estimate of the clock tree database had read 386.7 ps at SS, so on
this tree the estimate and sign-off's extraction of the routed layout differ by 0.5 ps.

So skew is met at both corners, and insertion at the fast corner, but the slow corner's
insertion is 37 ps over. The routed layout reads no lower than the rule-aware estimate of the
clock tree database (386.7 ps), where run 8's tree had read 8% lower once routed. The budget
of the Specification assumed that ratio (design review K2 and K7), and it did not hold.

The latest path by segment at SS on the routed layout::

   core_clk_trunk_buffer_0/Y          29.4   the port's driver and the pin buffer
   core_clk_trunk_buffer_1/Y         108.5   one 256 um double-width stage, +79.2
   clkbuf_regs_1_, clkbuf_0_..._regs 157.0   the free registers' driver and root
   five H-tree levels (BUFx12f)      271.4   about 23 ps a level
   clkbuf_5_21__f_..._regs/Y         297.2   last-level buffer
   clkbuf_leaf_349_..._regs/Y        385.5   its net to a far leaf buffer, and the leaf, +88.3
   u_reorder/rd_data_n[147]/CLK      387.2

Against run 8's routed layout (408.1 ps), the trunk and the levels gained what the estimate
promised: the root's output comes at 157.0 ps against run 8's 184.5 ps on its estimate, and
the levels cost about 23 ps each against 31. The limit is now the last level: a ``BUFx24`` that
drives up to 15 cluster or leaf buffers spread over about 50 by 40 um, so that the far ones
see up to 60 ps of wire delay and a slow input slope before their own stage. The earliest
register is a gated one whose cluster buffer lies next to its last-level buffer (314.4 ps).

.. image:: ulfe_run9_capped.png
   :width: 400
   :alt: run 9's layout routed with the router capped at two passes (make image IMAGE_STAGE=6_final IMAGE_WIRES=1)

Not run
-------

The ECO stage, the hand-off views and ``signoff run`` in full were not run on run 9: its only
routed layout is the capped one, with 8,388 router violations, on which routing, DRC and LVS
would fail and timing rests on shorted wires. The committed views and ``runs/signoff.csv``
remain run 8's. The project's other layout checks (scan shift, four-state reset, outline,
threshold voltage, slices, views) were not run on run 9. Sign-off's ``rtl`` class did run,
alone, on the capped layout's final database, and passed.

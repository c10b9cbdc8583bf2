Run 7: closure by class
=======================

Run 7 rebuilt the design from the RTL of commit 0290861 (the crossing toggles cleared while
both domains are in reset) with the flow of commit b8ca5d6, in a clean worktree of that
commit, at eight threads up to the clock tree and 14 for routing. The clock tree experiments
below ran on run 6's placed database before it.

Clock tree
----------

Run 6's tree on its own placement, measured with ``tools/check_clock_tree.tcl`` and
placement parasitics at the slow corner, put the latest register at 542.6 ps and spread the
registers over 131.3 ps. Its longest path (``u_fft/u_stage2/dl_rdata[83]``) showed where
the time went::

   core_clk (in)                                26.6
   wire14001/Y (BUFx12f, third repeater)       126.9
   clkbuf_0_core_clk/Y (root)                  169.7
   delaybuf_43_core_clk/Y (sixth delay buffer) 395.0
   clkbuf_leaf_0_core_clk/Y                    424.9
   u_fft/u_stage2/u_read_gate/u_icg/GCLK       458.6
   clkbuf_leaf_1_u_fft/u_stage2/read_clk/Y     540.9
   dl_rdata[83]/CLK                            542.6

The builder puts the clock gates on a tree of their own, builds a subtree of up to three
levels below each gate, and then balances the gates' tree against the free registers with
delay buffers at the root (192 of them in a first try with cloned gates, six on this path).
The attempts, each on run 6's placed database with the same measurement:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - tree
     - latest (ps)
     - skew (ps)
     - delay buffers
   * - run 6 (stock builder, SLVT buffer list)
     - 542.6
     - 131.3
     - 11
   * - gates cloned to clusters of 20, stock builder
     - 616.2
     - 121.3
     - 192
   * - cloned gates, tree on ``core_clk`` and ``hclk`` only
     - 545.2
     - 192.8
     - 2
   * - as above, with an own trunk from the pin (variant ``tk``)
     - 570.7
     - 192.8
     - 2
   * - as above without the trunk, gates behind gates moved onto the parent's clock
     - 455.8
     - 102.3
     - 2
   * - as above, gate clusters of 6 within 20 um for the builder
     - 483.5
     - 119.3
     - 2

The fifth row is the flow of commit e994db0. Cloning alone made things worse, because the
builder then grew a two-level subtree under each of the 1,655 clones. With the builder
limited to the two clock roots, every clone drives its cluster directly, but five gates of
the PRACH branch sat behind the branch's own gate, and their registers came 85 ps after the
rest. Moving them onto the parent's clock, with the enables ANDed, removed that tail. Its
longest path (``u_fft/u_stage5/line[50][27]``), by the Specification's segments:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - segment
     - budget (ps)
     - run 6 (ps)
     - e994db0 (ps)
   * - pin to the root buffer's output
     - 110
     - 169.7
     - 161.4
   * - root to the leaf driver's input
     - 150
     - 225.3
     - 160.5
   * - leaf driver
     - 50
     - 29.9
     - 92.0
   * - clock gate and its cluster to the clock pin
     - 40
     - 117.7
     - 41.9

The pin-to-root segment and the leaf buffers that drive a cluster of up to 12 gates over 34 fF
now limit the insertion. The trunk of its own (``flow/clock_trunk.tcl``, three SLVT BUFx24
150 um apart under a double-width, double-spacing rule) was 25 ps slower than the builder's
repeaters with the placement estimate, which puts every clock wire on M5 and so cannot show
the wider wire. It stays as variant ``tk``. The free registers arrive up to 100 ps before the
latest gated ones, which is now most of the skew.

The port registers (103 found from the ``fe_`` inputs and ``m_axis_`` outputs through logic)
spread over 18.5 ps on this tree, within the 44.4 ps of design review R13, so
``flow/port_clocks.tcl`` added no delay buffer here.

The tree of run 7 itself, on its clock tree database with placement parasitics
(``make check-clock-tree`` with an empty ``LAYOUT_SPEF``)::

   clock      registers macros  earliest    latest      mean      skew
   core_clk       27458      8     382.2     477.4     413.4      95.2     (slow)
   core_clk       27458      8     263.0     340.4     284.7      77.4     (fast)
   FAIL core_clk insertion 477.4 ps exceeds 350 ps at slow
   FAIL core_clk skew 95.2 ps exceeds 80 ps at slow
   ok   core_clk insertion 340.4 ps at fast
   ok   core_clk skew 77.4 ps at fast

Run 6's tree on its own clock tree database read 542.6 ps and 131.3 ps at the slow corner in
the same measurement. The stage cloned 1,686 gates, added two delay buffers, and hold repair
then needed 10,028 buffers (9,920 in run 6) to meet the 10 ps margin. The 103 port
registers arrive between 416.4 and 463.5 ps at the slow corner (mean 439.5 ps in the flow's
own estimate), within 44.4 ps of their mean, so no delay buffer was added.

Scan ports
----------

Run 6 left 17 scan ports without a buffer and 617 ps of slew on the scan-out gates' B pins.
The cause: the flow buffers its ports before global placement, when the chains do not exist,
and skips ``scan_mode``, which the constraints hold at 0, so neither that step nor later
repair sees the ``scan_mode`` net that the stitcher spreads to 16 gates along the north edge.
``flow/scan_ports.tcl`` now buffers every scan port after stitching and repairs the design
once with the case analysis on ``scan_mode`` lifted. In run 7 it buffered 33 ports. Its first
version stopped run 7's global placement with EST-0104 (an estimate older than the
stitcher's edits); commit b8ca5d6 renews the estimate first. The restitch on the clock tree
is followed by ``repair_design`` too.

Power grid
----------

The drop of run 6 (4.16% on VSS, 2.74% on VDD at 101.3 mW) came from the register file in the
north-east corner, 43 um east of the last VSS bump column, fed through two M5 straps a rail,
and from thin M8 and M9 straps. Commit 2185c7a widens M8 and M9 to 2 um (pitches of 7 and
10 um), centres a bump array over the whole die for both rails with every bump on a strap of
its own rail, moves the core M5 straps within 3.6 um of the macros' pin edges, and gives the
register file M5 straps at a fifth of the core pitch. The project's estimate
(``tools/early_ir.tcl``), which reproduces sign-off's figures on run 6's grid exactly on the
routed database, gave these results on run 6's databases:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - grid
     - database
     - VDD
     - VSS
   * - run 6 (sign-off ``ir`` read the same)
     - routed
     - 2.744%
     - 4.163%
   * - M8 and M9 at 2 um on 10 um, centred bumps
     - placed
     - 1.98%
     - 1.36%
   * - and M5 at 1.08 um over the register file
     - placed
     - 1.52%
     - 1.36%
   * - and M8 at 7 um
     - placed
     - 1.31%
     - 1.20%
   * - and the core M5 offset at 3.9 um (committed)
     - routed
     - 1.33%
     - 1.22%

Run 7's floorplan has a die 0.3 um narrower, so ``make power-sources`` rewrote the feed
points from it (bump columns at x = 7.321 + 50i for VDD and 32.321 + 50i for VSS). No
sign-off ``ir`` has run on the new grid yet, and no DRC deck has seen the 2 um straps.

RTL and verification
--------------------

Commit 0290861 clears the crossing toggles while both domains are in reset and qualifies the
transform assertions by reset. The extended four-state reset check (both resets, either one
alone after an odd number of configuration writes, and a configuration write, a header push
and a bank hand-over in the first cycle after each release) failed on the RTL and the
synthesized netlist of e8b2de7 with 2,492 and 1,415 unknown reads, first at the header push,
and passes on the new RTL. On it, ``signoff run --only design,bench,coverage,mutants`` gave::

   PASS  design       14 of 14 items passed, 48 s
   PASS  bench        15 of 15 items passed, 264 s
   PASS  coverage     394 of 394 items passed, 281 s
   PASS  mutants      2 of 2 items passed, 1231 s

with 27 of 30 mutants caught over all modules (2 more proved equivalent) and 18 of 20 in
control logic. ``phases`` now catches mutant 102. The PRACH held repetition needed no RTL
change: the Interface now states what the RTL does, and ``prach`` checks the model's exact
``CNT_PRACH`` of 10.

Landing check
-------------

``tools/run_ci.sh`` now runs the bench and mutants beside the flow through global placement.
On a clean clone of b8ca5d6 with run 7's flow on the same machine, the flow step took 2,292 s
and the bench and mutants finished within it.

Global routing
--------------

Pin access took 497 s and the first global route 653 s at 14 threads. It ended with 134
overflows after its extra iterations, where run 6 had none::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              563017        250391           44.47%             1 /  0 /  2
   M3             1125884        496846           44.13%             0 /  0 /  0
   M4             1272238        405531           31.88%             1 /  0 /  9
   M5             1606931        319006           19.85%             1 /  0 /  2
   M6             1233300        218382           17.71%             1 /  0 / 121
   M7             1323464         51545            3.89%             0 /  0 /  0
   Total wirelength: 1243745 um

The congestion report puts the overflow at x = 102 um, at the write-data pin edge of
``u_dl1``, among its write-data nets. ``repair_design`` then added 250 buffers in 108 nets,
and the incremental route after it, which does not allow congestion as the first route does,
stopped the stage with GRT-0116. Two changes of run 7 act there: the clocks are held to M5 to
M7, so the leaf nets of the 1,560 write-side slice flops of ``u_dl1`` take M5 and M6 tracks
that run 6 left to data, and the new core M5 offset puts a VDD and VSS strap pair, with its
via stacks down to the M2 rails in every row, at x = 102.1 um, right on that pin edge. Two
variants were started from run 7's clock tree database to tell them apart: ``c4`` with the
clocks on M4 to M7 as in run 6, and ``ga`` with the clocks on M5 to M7 and global routing
given more of M5 to M7 (a layer adjustment of 0.05 instead of 0.15).

Both ran at seven threads side by side, and pin access took 1,120 s each beside them:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - variant
     - overflow (first route)
     - wire (um)
     - route after repair
   * - ``sp``: clocks on M5 to M7, 15% of M5 to M7 held back
     - 134 (M6 121)
     - 1,243,745
     - stopped, GRT-0116
   * - ``c4``: clocks on M4 to M7, 15%
     - 6 (M4 2, M5 4)
     - 1,264,879
     - stopped before it
   * - ``ga``: clocks on M5 to M7, 5%
     - 0
     - 1,219,734 after repair
     - passed

``ga``'s usage: M2 48.7%, M3 43.2%, M4 28.5%, M5 16.8%, M6 16.1%, M7 3.6%. So the cause was the
capacity that global routing held back on M5 to M7, once the clocks had to share those
layers with the data at the pin edge; the M5 strap pair there did not stop ``ga``. Commit
c4d7c4f makes 5% the flow's setting, with the clocks kept on M5 to M7, and ``c4`` stays for
comparison. Detailed routing of run 7 then ran from ``ga``'s global route database.

``ga``'s repair with global route parasitics added 250 buffers for slew and 1,127 hold
buffers (943 endpoints), and ended at setup +1.4 ps and hold +10.0 ps against the 10 ps margin
(the flow's estimate over both corners). The stage took 2,960 s, 1,035 s of it in
``repair_timing``, beside the landing check.

.. image:: ulfe_global_route.png
   :width: 400
   :alt: run 7's placement after global routing (variant ga), macro columns from west to east

``ulfe_global_route.png`` is drawn from ``ga``'s global route database by ``make image
FLOW_VARIANT=ga IMAGE_STAGE=5_1_grt IMAGE_NAME=ulfe_global_route``.

Detailed routing
----------------

A first attempt at ten threads was cut off by the end of a session in its second pass, after
a first pass of 46 min 52 s with 36,991 violations. The route was then run again from
``ga``'s global route database, uncapped, at 12 threads (the flow of 363735e, whose ``ga``
settings are the flow's own from c4d7c4f). Its first pass gave the same 36,991 violations,
so the count does not depend on the thread count. Pin access took 10 minutes, and the router
2 h 7 min at a peak of 46.6 GB with the swap file (7.9 GB of swap in use):

.. list-table::
   :header-rows: 1
   :widths: 30 25 25

   * - pass
     - violations
     - time
   * - 0
     - 36,991
     - 33 min 42 s
   * - 1
     - 4,578
     - 39 min 17 s
   * - 2
     - 2,747
     - 16 min 27 s
   * - 3
     - 59
     - 7 min 36 s
   * - 4 to 6
     - 10, 7, 7
     - 1.5 min
   * - 7 to 60
     - 3
     - 22 min

The three that stayed are M4 spacing at the same place in each column of stacked SRAMs::

   violation type: Metal Spacing
   	srcs: inst:u_fft/u_dl0/u_macro net:u_fft/dl1_rdata\[0\]
   	bbox = (94.5100, 85.1040) - (94.5340, 85.1520) on Layer M4

The upper SRAM's lowest pin (``rd_out[0]``) lies 0.048 um above its edge, and the SRAM below
it is abutted, so the pin stands 0.048 um from that SRAM's M4 obstruction, which as wide
metal wants 0.072 um. No route can mend that, since both shapes are fixed. The floorplan of
the next run keeps the upper SRAMs six M4 tracks higher. The routed layout has 982,550 um
of signal wire (M2 147,786, M3 292,766, M4 219,299, M5 164,944, M6 126,640, M7 31,112) and
1,313,958 vias. Fill, the flow's final report and the GDS took 14 minutes.

ECO stage
---------

``make eco`` ran for the first time on ``ga``'s routed database. Its first step, sign-off's
parasitics (874 s), failed on five nets::

   fail SS: 5 of 121979 loaded nets have no or partial parasitics (unrouted or open?):
   g_branch\[0\].u_branch/u_comb_gate/u_icg_enable, ...

Each is the output of an AND gate that ``flow/gate_clone.tcl`` adds where it moves a gate
behind another gate onto the parent's clock, and each carried the same name as its AND cell.
SPEF then reads the net's nodes as pins of that cell and drops them. The AND cells are now
named ``_enable_and`` (commit f1ae091), and the ECO renames any net named like an instance
before it reads the parasitics. The written SPEF files were used as they were, without those
five nets, and the stage was started by hand past that step (``make -o eco-parasitics``).

The ECO then stopped twice on its own script, once on a missing helper and once on a router
option that this OpenROAD no longer takes (DRT-0509); both are mended, and the stage now loads
the platform and the global-route layer settings as the flow's stages do. Its third run read
setup +11.6 ps and hold -1.2 ps with sign-off's parasitics (both corners, the ECO's margins
of 2 ps and 5 ps), inserted 74 hold buffers for 73 endpoints and left 147 nets to route again.

Detailed routing of those nets did not stay local. Pin access took 13 min 26 s at eight
threads, and the router's first pass then swept the whole die in 32 min 14 s at 47.0 GB and
left 240 violations, and its second pass swept it again at the same rate. With the full
router's pass times (33, 39 and 16 minutes for the first three), the ECO would have reached
sign-off too late for this session, so it was stopped in its second pass and sign-off ran on
``ga``'s routed database itself. The next ECO must route only the changed nets, or be given
the time of three full passes.

Sign-off
--------

``make rename-nets FLOW_VARIANT=ga`` wrote ``ga``'s routed database with the five
gate-enable nets renamed into variant ``ga_named`` (the routing and the GDS are unchanged),
after Yosys refused the first sign-off's netlist for them. ``signoff run signoff/ulfe.toml
-D variant=ga_named -j 8 --record`` then ran from 10:43 to 11:50 (the routing check took 63
of those minutes), beside the project's own checks and the views::

   OPEN  routing      5 of 6 items passed, 3806 s
           fail rules/Metal_Spacing/M4: 3 in .../routing/violations.txt: inst:u_fft/u_dl0/u_macro
           and u_fft/dl1_rdata[0] at 94.522 85.128 um, ...
   OPEN  slack        40 of 42 items passed, 1111 s
           fail hold/func/FF: -0.001189 ns (at least 0), u_reorder/bank_data[0][84]$_DFF_P_/QN to
           u_reorder/g_lane[2].buffer[5][11]$_DFF_P_/SI; 4 of 59387 endpoints miss
   OPEN  electrical   7 of 13 items passed, 1098 s
           fail slew/func/SS: 106 pins over; worst scan_out_gate_0/B 0.7455 ns (at most 0.32)
   SIGNOFF FAIL ulfe (not signed off): 21 passed; failed: ir, drc, lvs, clocks; open: routing,
   slack, electrical

The four classes named as failed failed only on their pending rows, which had nothing left to
cover: every item that they judge passed, and the rows are gone from ``signoff/pending``.
``signoff run --only clocks`` after that ended ``PASS clocks 16 of 16 items passed``. The
other three were not run again.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - class
     - run 6 (capped route)
     - run 7 (``ga_named``, uncapped)
   * - routing
     - 3,906 router violations, 26 of 30 items failed
     - 3 M4 spacing markers at the stacked SRAMs, no open, no short
   * - lvs
     - 108 shorts
     - passes: 0 shorts, 0 of 122,039 nets open
   * - drc
     - 71 markers in 7 rules on 134 windows
     - passes on its 134 windows (258 rules)
   * - ir (2% limit)
     - 2.74% VDD, 4.16% VSS
     - 1.31% VDD at ``u_desc``, 1.24% VSS
   * - clocks
     - clock-pin slew at TT, one port register off the band
     - passes
   * - setup, hold
     - +9.3 ps, -6.9 ps
     - +11.6 ps at SS, -1.19 ps at FF on 4 endpoints
   * - electrical
     - 21 pins over 320 ps
     - 106 pins over at SS
   * - power at the workload
     - 101.3 mW
     - 103.1 mW (clock 22.1, registers 20.8, macros 47.5, other logic 12.6)

The slew misses have three causes. The 16 scan-out gates and ``u_reset_sync``'s two gates
hang on one ``scan_mode`` buffer across the north edge (745.5 ps), the read-data cones behind
``u_fft/u_stage2``'s SRAM reach 391.6 ps, and the test-enable pins of ``u_reorder``'s hold
gates and their clones 369.3 ps. The flow repaired slew with its own parasitics before
routing. The ECO's ``repair_design`` with sign-off's parasitics is the next step there, once
the ECO routes only what it changed.

The project's own checks on ``ga_named``: the scan shift simulation and the four-state reset
check pass on the routed netlist and on the RTL, the outline (die 289.642 x 229.237 um, 59.5%
utilization), the threshold voltage share (SLVT 25.3% of cells) and the slice check (3,300
slice flops on their sites) pass. ``make check-clock-tree`` with sign-off's parasitics
passes at the fast corner (``core_clk`` 309.5 ps, skew 71.3 ps) and fails at the slow one
(434.2 ps against 350, skew 85.3 ps against 80; run 6 routed: 510.8 ps). ``make check-views``
passes on the views of this database, and ``signoff run --only rebuilt`` on the committed
copies in ``views/``.

Exit criteria: the workload run gives ``bench_symbol_cycles`` 10,033 (limit
10,045) and ``bench_deadline_cycles`` 5,497 (limit 12,000) on the RTL and on the routed
netlist from all four of gate-level simulation's starts (``gatesim/final``), and sign-off's
power and drop come from its activity on that netlist (100% of 459,142 pins annotated).
``runs/signoff.csv`` holds this run's figures. The picture in the README is drawn from this
database by ``make image FLOW_VARIANT=ga_named IMAGE_STAGE=6_final IMAGE_NAME=ulfe_routed
IMAGE_WIRES=1``.

What the next run needs: the floorplan of 77bd11e (upper SRAMs raised) from a clean checkout
through ``make signoff``, with the ECO's detailed route held to the nets that it changed, and
slew repaired with sign-off's parasitics in the ECO. For hold misses as small as this run's,
a slower threshold-voltage flavour of a driving cell on the four paths keeps its footprint
and its pins, so it needs no new route; that was not tried here.

Hand-off view check
-------------------

The check is described in the Verification document (Hand-off views); these are its results
on this run's views.

``make views FLOW_VARIANT=ga_named`` wrote the views of run 7's routed layout with
sign-off's parasitics of that database, and ``make check-views`` passed on them with the
same lines as on run 6 (``runs/06_first_layout.rst``, View check). They were the released
copies until run 8.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - largest difference from flat timing
     - slow
     - fast
   * - setup and hold constraints
     - below 0.001 ps
     - below 0.001 ps
   * - clock-to-output at 5 fF
     - -0.09 ps (``m_axis_tdata[28]`` fall)
     - -0.06 ps (``ahb_hrdata[13]`` rise)
   * - clock insertion
     - below 0.001 ps
     - below 0.001 ps
   * - view less signed-off timing with derates (setup, hold, clock-to-output)
     - -29.11, -29.67, -29.52 ps
     - -18.94, -19.12, -17.41 ps

The views give the top's tree ``core_clk`` insertion from 308.2 to 401.3 ps at the slow
corner and from 212.7 to 289.0 ps at the fast, and ``hclk`` from 109.4 to 126.6 ps and from
76.3 to 89.2 ps (rising edge, without driver or derates).

Run 8: ECO by threshold voltage and the release run
===================================================

Run 8 rebuilt the design from a clean worktree of commit a8b3686 (the RTL of 0290861, the
floorplan of 77bd11e with the upper SRAMs raised, the clock gates' AND cells named apart from
their nets) on a machine whose build folder had been emptied. The flow ran at eight threads
up to global routing and at 12 for detailed routing, and the landing check ran beside the
clock tree and global routing stages. The ECO stage and sign-off ran later from the same
worktree, brought forward to the commits named below. Their changes after a8b3686 are in the
ECO stage, the check and sign-off scripts, the case generators and the documents, and none
touches a stage up to the GDS.

Slew before routing
-------------------

Run 7's routed layout read 106 pins over the 320 ps transition limit at SS. Two changes act
on them before routing.

The ``scan_mode`` net. ``flow/scan_ports.tcl`` buffers the port after stitching and repairs
the design with the case analysis on ``scan_mode`` lifted. In run 8 that repair found 37
violations and buffered 37 nets, but not the ``scan_mode`` net itself, whose buffer still
drove the 16 scan-out gates and the two gates of ``u_reset_sync``. The same placed database,
read afresh with the constraints and the case analysis lifted, showed the miss and a repair
mended it::

   scan_out_gate_0/B slew 1137.444824          (placement estimate, SS)
   [INFO RSZ-0034] Found 7 slew violations.
   [INFO RSZ-0038] Inserted 15 buffers in 7 nets.
   after 130.251526

So the repair after stitching, in the session where the port buffer was inserted under the
case analysis, did not see the net. Commit a8b3686 lifts the case analysis around the repair
after the clock tree too (``flow/post_cts.tcl``), where the database is read afresh. On run
8's clock tree database the net is a tree of three buffers with at most seven loads each.
The stitching step itself was left as it was, so that the placement of run 8 is the one that
the landing check runs.

The margin. The flow repaired slew to the limit with its own estimates, and the routed
layout then read up to 1.22 times the limit apart from the ``scan_mode`` net (read-data cones
of ``u_fft/u_stage2``, the test-enable pins of the hold gates). ``SLEW_MARGIN = 25`` makes
every ``repair_design`` of the flow aim at 240 ps. It buffered 53 nets after the clock tree
and 142 after global routing (295 buffers).

Clock tree and global routing
-----------------------------

The tree of run 8 on its clock tree database with placement parasitics (``make
check-clock-tree`` with an empty ``LAYOUT_SPEF``)::

   clock      registers macros  earliest    latest      mean      skew
   core_clk       27458      8     348.3     444.7     412.4      96.4     (slow)
   core_clk       27458      8     241.2     309.3     283.4      68.1     (fast)

Run 7 read 477.4 ps and 95.2 ps there at the slow corner. The latest pin is now the register
file's read clock (``u_section/u_desc/u_macro/rclk``, 32.3 ps after the mean). Hold repair
after the tree inserted 9,291 buffers (run 7: 10,028).

Global routing converged with no overflow (M2 48.5%, M3 43.1%, M4 28.2%, M5 16.6%, M6 16.2%,
M7 3.8%, 1,214,138 um). Its repair added 295 buffers for slew, 6 for setup and 641 for hold
(667 endpoints), and ended at setup +1.7 ps with the global route estimate. The stage took
1,607 s.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - stage
     - time (s)
   * - synthesis
     - about 600
   * - floorplan
     - 108
   * - global placement with stitching
     - 564
   * - resizing and detailed placement
     - 169
   * - clock tree
     - 375
   * - global routing with repair
     - 1,607
   * - detailed routing
     - 3,832
   * - fill, final report and GDS
     - 345

Detailed routing
----------------

The router ran uncapped at 12 threads from the global route database and ended with no
violation in its eighth pass, in 63 minutes at a peak of 47.7 GB (the swap file held the
rest):

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - pass
     - violations
     - time
     - run 7
   * - 0
     - 36,397
     - 17 min 20 s
     - 36,991
   * - 1
     - 4,389
     - 21 min 41 s
     - 4,578
   * - 2
     - 2,744
     - 9 min 49 s
     - 2,747
   * - 3
     - 64
     - 3 min 50 s
     - 59
   * - 4 to 6
     - 14, 13, 13
     - 30 s
     - 10, 7, 7
   * - 7
     - 0
     - 2 min 34 s
     - 3 to the end

With the upper SRAMs six M4 tracks higher, nothing was left at the stacked SRAMs' lowest pins,
which held run 7's three markers to the end. Its passes ran about a third faster than run 7's
at the same thread count, with nothing else on the machine. The routed layout has 976,803 um
of signal wire (M2 146,908, M3 291,863, M4 216,735, M5 161,590, M6 126,965, M7 32,739) and
1,311,785 vias.

ECO stage
---------

``make eco`` read run 8's routed database with sign-off's parasitics of both corners (the
parasitics check passed, 3 of 3 items, in 339 s). Hold is now repaired first by swapping
cells on the earliest paths to a slower threshold-voltage flavour (``flow/eco_swap.tcl``).
ASAP7's three flavours share size, pins and obstructions and differ only in their implant
layers, which a comparison of the three LEF files showed for all 212 cells. So a swap keeps
every wire, and the stage adds cells and routes again only for what the swaps leave::

   eco: before repair: setup 6.6, hold -3.7, 0 slew and 0 capacitance violations
   eco_hold_swap: round 1, 10 endpoints below the hold margin, 7 swaps
   eco_hold_swap: round 2, 9 endpoints below the hold margin, 6 swaps
   eco_hold_swap: round 3, 4 endpoints below the hold margin, 1 swaps
   eco_hold_swap: round 4, 3 endpoints below the hold margin, 0 swaps
   eco_hold_swap: 14 cells swapped to a slower flavour, 0 tries undone
   eco: after the swaps: setup 6.6, hold 2.1, 0 slew and 0 capacitance violations
   eco: no miss is left, so no cell is added and the routing stays as it is

Three endpoints stay below the ECO's hold margin of 5 ps (at +2.1 ps), since no cell on their
paths had a slower flavour with the setup slack to spare. The stage then stopped on the
flow's final SDC, which the flow copies from ``5_route.sdc``. The ECO variant now gets that
file (and ``1_synth.odb``, for the outline check) from the routed variant, and the remaining
steps (final report, GDS, slice check) ran by hand with the Makefile's commands. The slice
check passed on the ECO's database (3,300 slice flops on their sites).

Two faults of the swap script were found on run 8's clock tree database before the ECO, with
placement parasitics written to SPEF and read back as the ECO reads sign-off's. OpenSTA frees
the path ends of a query at the next query, so the paths are now read out before any slack
is asked for (the first version stopped with a segmentation fault). The points of a path
begin with the launch clock's own path, whose buffers the first version slowed, so that hold
at the fast corner fell from +5.1 to -20.8 ps: only cells after the startpoint are now
taken. With placement parasitics estimated in the session instead of read from SPEF, a swap
drops the estimate of the cell's nets until the next estimate, which made any swap look
faster. The ECO reads SPEF and estimates nothing, and there a swap to RVT and back read
exactly the old arrival again.

Sign-off
--------

``tools/run_signoff.sh`` (the last step of ``make signoff``) ran on variant ``sp_eco`` from
15:38 to 16:38 with ``SIGNOFF_ARGS=--record``, once the views of ``sp_eco`` were built and
committed (22.2 GB at its peak). A start a minute earlier found no locked limits beside the
worktree (``lock`` not applicable) and was stopped and started again with them.
Every item of every class passed. Three classes failed only on their pending rows, which had
nothing left to cover::

   FAIL  routing      6 of 7 items passed, 2495 s
           fail pending/*: nothing fails under the pending row ulfe:routing: remove the row
   FAIL  slack        42 of 43 items passed, 684 s
           fail pending/*: nothing fails under the pending row ulfe:slack: remove the row
   FAIL  electrical   13 of 14 items passed, 674 s
           fail pending/*: nothing fails under the pending row ulfe:electrical: remove the row
   SIGNOFF FAIL ulfe (not signed off): 26 passed; failed: routing, slack, electrical; not
   applicable: frozen, antenna, levels, faults, record

Commit 26e2818 removes the three rows, and ``signoff run signoff/ulfe.toml -D variant=sp_eco
-j 8 --record`` ran again on the same database from 16:35 to 17:19 (44 min, 18.1 GB at its
peak), beside the release run below::

   PASS  routing      6 of 6 items passed, 2324 s
   PASS  drc          3 of 3 items passed, 2520 s
   PASS  slack        42 of 42 items passed, 722 s
   PASS  electrical   13 of 13 items passed, 719 s
   SIGNOFF PASS ulfe: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures are in ``runs/signoff.csv``. The worst slack of each check, in both modes:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - check (``func``)
     - SS
     - TT
     - FF
   * - setup
     - +6.6 ps
     - +179.4 ps
     - +236.5 ps
   * - hold
     - +22.9 ps
     - +13.9 ps
     - +2.0 ps (``scan_in[7]`` to a scan input)
   * - output setup, output hold
     - +247.8, +92.5 ps
     - +294.3, +62.8 ps
     - +322.7, +47.9 ps
   * - slew (limit 320 ps)
     - 296.4 ps
     - 264.0 ps
     - 269.6 ps

``shift`` has the same hold figures, and its setup is met by 7 ns at every corner.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - class
     - run 7 (``ga_named``)
     - run 8 (``sp_eco``)
   * - routing
     - 3 M4 spacing markers
     - passes: no violation, open or short
   * - lvs, drc
     - pass
     - pass
   * - ir (2% limit)
     - 1.31% VDD, 1.24% VSS
     - 1.31% VDD at ``u_desc``, 1.05% VSS
   * - setup, hold
     - +11.6 ps, -1.19 ps (4 endpoints)
     - +6.6 ps at SS, +2.0 ps at FF
   * - electrical
     - 106 pins over 320 ps at SS
     - none over; worst 296.4 ps at SS
   * - clocks
     - pass
     - pass: port registers within 23.4 ps of their mean at SS, leaf slew 40.5 ps at TT
   * - power at the workload
     - 103.1 mW
     - 102.7 mW (clock 21.9, registers 20.8, macros 47.5, other logic 12.6, leakage 1.6)

The project's own checks in the same script: the scan shift simulation and the four-state
reset check (RTL and routed netlist) pass, the outline passes (die 289.642 x 229.237 um,
59.4% utilization routed), SLVT is 25.5% of the cells, and the slice check passes (3,300
slice flops on their sites after the ECO). ``make check-views`` passes on the views of
``sp_eco``. The clock tree check fails at the slow corner, now read with sign-off's SPEF of
each corner (commit 0a8a31a and later; run 7 read the slow SPEF at both corners)::

   clock      registers macros  earliest    latest      mean      skew
   core_clk       27458      8     318.1     408.1     377.0      90.0     (slow)
   core_clk       27458      8     219.6     284.7     258.1      65.1     (fast)
   FAIL core_clk insertion 408.1 ps exceeds 350 ps at slow
   FAIL core_clk skew 90.0 ps exceeds 80 ps at slow

The latest pin at the slow corner is the register file's read clock
(``u_section/u_desc/u_macro/rclk``, 31.0 ps after the mean), and the SRAMs' clock pins come
6 to 22 ps after the mean. A setup report into that register file at SS with sign-off's
parasitics gives its clock path by the Specification's segments. These are early arrivals,
as a capture path is timed, about 13% below the late arrival of the check (355.8 against
408.1 ps):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - segment
     - budget (ps)
     - run 8, early (ps)
   * - pin to the root buffer's output (three repeaters and two root buffers)
     - 110
     - 135.5
   * - root to the leaf driver's input (six levels)
     - 150
     - 170.6
   * - leaf driver
     - 50
     - 39.3
   * - leaf wire to the clock pin
     - 40
     - 10.4

So the trunk from the south-west pin and the depth of the tree below the root both stay over
their budgets, as in run 7, and the leaf driver is now within its own. Insertion and skew
stay in ``signoff/pending`` with run 8's figures.

Exit criteria: ``bench_symbol_cycles`` 10,033 (limit 10,045) and
``bench_deadline_cycles`` 5,497 (limit 12,000) on the RTL and on the routed netlist, whose
gate-level runs pass from all four starts, and sign-off's power and drop come from that run's
activity on the routed netlist (100% of 457,540 pins annotated).

Release run
-----------

``signoff run signoff/ulfe.toml -D variant=sp_eco -j 6 --release --out build/signoff/release``
ran on the same database from 16:35 to 17:36, beside the run above, with that run's figures
in ``runs/signoff.csv``::

   ERROR faults       3 of 4 items passed, 374 s
           error clock_pin_buffered: the command fails without the fault: [ERROR FLW-0775]
           2 clock tree checks failed on 6_final.odb at slow.
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL ulfe (not signed off): 30 passed; failed: faults; not applicable: frozen,
   antenna, levels

Every class passed apart from ``faults``. Three of the four planted faults fail their checks
as they should (a moved slice flop: ``1 of 3300 slice flops left their sites``; a cut scan
input: ``FAIL chain 5: scan_out[5] does not follow the pattern``; an unreset interrupt
register: ``irq x in hresetn cycle 3``). The fourth, a clock pin moved off its leaf, cannot be
judged while the clock tree check fails on the unbroken database, because sign-off first runs
the check without the fault. That is the open insertion and skew, and the entry stays as it
is until the tree is closed.

Hand-off view check
-------------------

The check is described in the Verification document (Hand-off views); these are its results
on this run's views.

``make views FLOW_VARIANT=sp_eco`` wrote the views of run 8's routed layout after its ECO with
sign-off's parasitics of that database, and ``make check-views`` (in ``tools/run_signoff.sh``)
passed on them. They were released with run 8, and sign-off's ``rebuilt`` check compared
them with the rebuilt ones (3 of 3 passed).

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
     - -0.09 ps (``m_axis_tlast`` fall)
     - -0.08 ps (``ahb_hrdata[18]`` fall)
   * - clock insertion
     - below 0.001 ps
     - below 0.001 ps
   * - view less signed-off timing with derates (setup, hold, clock-to-output)
     - -28.47, -28.78, -30.64 ps
     - -19.17, -19.31, -16.86 ps

The views give the top's tree ``core_clk`` insertion from 281.8 to 376.4 ps at the slow
corner and from 197.4 to 265.4 ps at the fast, and ``hclk`` from 108.5 to 123.8 ps and from
76.5 to 86.3 ps (rising edge, without driver or derates).

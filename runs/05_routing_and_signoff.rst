Run 5: RTL comparison, SLVT clock tree, spaced write slices, routing and sign-off
=================================================================================

Run 5 starts from the RTL and synthesis hook of commit e8b2de7 and the flow of commits 9d29ba5
and later (named below). All stages ran at eight threads unless a line says otherwise.
Variants: ``base`` is the committed flow with the slices packed from the SRAM edge; ``ct3``
is ``base``'s placement with the clock tree buffers that commit 9d29ba5 then made the
default; ``sp`` is the committed flow with one flop width left free behind each write-side
slice flop (``SLICE_WRITE_GAP = 1``).

Synthesis and the RTL comparison
--------------------------------

Commit e8b2de7 maps the register arrays to one register per word before memory inference
(``flow/synth_arrays.tcl``) and removes the four kinds of register that synthesis merged or
tied (see the Verification document, RTL comparison). Synthesis gave 109,532 cells
(35,083 um2, 23.2% of it sequential) against 108,562 before. The ``rtl`` check, run on the
floorplan database with the scan flops swapped in (a copy of the configuration pointing
``files.odb`` at ``2_1_floorplan.odb``), passed::

   note: not a full proof: 2 of 85993 compare points rest on 20000 random cycles
   (u_section.u_walk.complete[1], u_section.u_walk.payload[0])
   SIGNOFF PARTIAL rtl_fp (not signed off): 1 passed

Clock tree
----------

Commit 9d29ba5 builds the tree from SLVT ``BUFx12`` buffers under a ``BUFx24`` root
(``CTS_ARGS``), the third attempt at the insertion target after the macro pins on the
register tree and larger clusters in run 4. Figures from ``tools/check_clock_tree.tcl`` on
the tree databases with placement parasitics (one corner a session), and from the flow's
hold repair after the tree:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - ``base``, tool's buffers
     - ``ct3``, SLVT buffers
     - ``sp``, SLVT buffers
   * - ``core_clk`` longest insertion, slow / fast (ps)
     - 648.2 / 456.7
     - 585.7 / 415.0
     - 542.6 / 372.9
   * - ``core_clk`` skew, slow / fast (ps)
     - 175.9 / 141.0
     - 136.7 / 108.5
     - 131.3 / 93.7
   * - ``hclk`` insertion and skew, slow (ps)
     - 237.5, 21.4
     - 208.9, 15.5
     - 207.2, 19.3
   * - hold endpoints before repair
     - 7,251
     - 6,024
     - 5,025
   * - hold buffers inserted
     - 13,414
     - 11,872
     - 9,920
   * - worst setup / hold after repair (ps)
     - +0.4 / -4.0
     - +3.5 / met
     - +1.5 / met

``base`` and ``ct3`` share one placement; ``ct3`` ran at six threads. The SLVT tree took 60
ps off the insertion and 40 ps off the skew, and the tree still misses 350 ps and 80 ps. What
limits it is unchanged from run 4: the tree builder balances the branches behind the 76 clock
gates with delay buffers at the root of the register tree, and the trunk runs from the
south-west pin. Three attempts have now missed the target (run 4: macro pins on the register
tree, larger clusters; run 5: SLVT buffers), so the insertion and skew stay in the pending
list with the ``sp`` figures.

Hold repair found 7,251 endpoints on ``base`` against 6,419 in run 4. The ``base`` tree of
run 5 was also the one that showed that ``flow/scan_reorder.tcl`` replaced its input file:
a second tree run from the same placement would have reordered the reordered chains. Commit
6d4c159 keeps the stitched order in a copy; the ``sp`` tree is the first one built with it,
from its own stitch. The ``base`` figures above come from a first tree run on its stitch.

Write-side slices and global routing
------------------------------------

Every earlier global route overflowed in front of ``u_dl1``'s write-data pins (y 125 to 162
um), inside the pin mouth. The mouth turned out not to be empty: the slice script places its
flops at the floorplan, before the placer, and a soft blockage does not stop it. The 2,415
cells in ``u_dl1``'s mouth on the floorplan database of ``base`` are slice flops. The write
side of ``u_dl1`` holds 1,560 of them (the two write windows and the butterfly input of
stages 2 to 4, and the first twiddle's product) on the 136 rows of its write-data pins, about
11.5 a row, packed from the SRAM edge into a wall 10 um wide. Each flop's data comes from the
east, its output goes east to the three-way write multiplexer and the multiplexer's output
comes back west to the pin, so every row asked for about 25 wires across the wall's east
side. Utilization in 5 um columns over those rows (``base``, then ``sp``)::

   base: x 94 0.54, 99 1.01, 104 0.98, 109 0.54, 114 0.37, 119 0.35, 124 0.25, 129 0.34
   sp:   x 94 0.36, 99 0.66, 104 0.66, 109 0.66, 114 0.67, 119 0.46, 124 0.71, 129 0.42

Variant ``sp`` (commit 9d29ba5) leaves one flop width free behind each write-side slice flop
and opens the write-data rows of the two delay-line mouths, so that the multiplexers sit
among their flops; every flop keeps the row of its pin (requirement 8). Its global route
converged in its first extra iterations with no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1158699        431374           37.23%             0 /  0 /  0
   M3             1655892        596337           36.01%             0 /  0 /  0
   M4             1272642        263781           20.73%             0 /  0 /  0
   M5             1418987        178539           12.58%             0 /  0 /  0
   M6             1080547        168850           15.63%             0 /  0 /  0
   M7             1154511         24671            2.14%             0 /  0 /  0
   Total          7741278       1663552           21.49%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1192585 um

Repair at global route parasitics left setup at +0.8 ps and inserted 802 hold buffers to meet
the 10 ps hold margin. The stage took 31 minutes, 16 of them in pin access. Commit 53f3ccd made
``sp`` the project's variant.

Detailed routing
----------------

The first detailed route of ``sp`` (commit 53f3ccd, eight threads) spent 25 minutes in pin
access and 63 minutes in its first pass, at up to 45 GB, and ended that pass with 46,593
violations, two thirds of them on M2::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0      0    470      0    200      0     16      0
   EOL                  0      0   2400      0    465      0    178      0     11      0      2
   Metal Spacing      210      0   1034      0   2328      0    255      0    156      0      5
   Recheck             54      0   9768      0   5955      0   1051      0    123      0     21
   Short                0      2   4161    188   1044     37    284     38    173      5     23
   eolKeepOut           0      0  13545      0   1444      0    844      0     90      0      6
   [INFO DRT-0267] cpu time = 08:00:37, elapsed time = 01:03:03, memory = 43313.38 (MB), peak = 45000.24 (MB)
   Total wire length = 968231 um.

The second pass had reached 20% after 15 minutes, slower than the first, and the run was
stopped: at that pace the router would not have finished within a working session. A
60 GB swap file on the build disk was added while it ran, since memory had reached 42 GB of
47; no page was swapped out. Global routing had left M2 and M3 at 37% and 36% of their
capacity and the layers above at 2 to 21%, so commit 84e7c59 gives global routing less of M2
and M3 and more of M4 to M7 (``flow/pre_grt.tcl``), and routes at 14 threads.

With those adjustments (commit 84e7c59, 14 threads from global routing on), global routing
again converged with no overflow, after seven extra iterations, and moved a third of M2's
demand to M4 to M7::

   M2              566378        272948           48.19%             0 /  0 /  0
   M3             1129110        480667           42.57%             0 /  0 /  0
   M4             1272642        373391           29.34%             0 /  0 /  0
   M5             1609295        275616           17.13%             0 /  0 /  0
   M6             1232911        212296           17.22%             0 /  0 /  0
   M7             1325752         49167            3.71%             0 /  0 /  0
   Total          7136088       1664085           23.32%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1194313 um

Repair at global route parasitics then left setup at +1.5 ps and hold above zero (9.7 ps
against the 10 ps margin, no buffer added). The first pass of detailed routing took 43
minutes at 14 threads and ended with 36,751 violations, against 46,593 before, still most
on M2::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0      0    424      0    376      0     31      0
   EOL                  0      0   1406      0    177      0    163      0     17      0      4
   Metal Spacing      231      0    706      0   1547      0    336      0    213      0     21
   Recheck             48      0   8663      0   5386      0   1217      0    274      0     44
   Short                0      1   2038     77    408     31    300     63    407     11     66
   eolKeepOut           0      0  10494      0    555      0    805      0    171      0     12
   [INFO DRT-0267] cpu time = 08:57:05, elapsed time = 00:42:52, memory = 43746.57 (MB), peak = 46854.40 (MB)
   Total wire length = 961812 um.

The second pass had reached 20% after 11 minutes (15 in the first attempt), at 46.6 GB,
when the session ended the run; its last line is ``Completing 20% with 36751 violations.``

Detailed routing of this design takes longer than what is left of a session after the
stages before it (about two hours from synthesis to global routing at these thread counts).
The global route database of commit 84e7c59 is the starting point for the next session's
detailed route; its inputs have not changed since.

Sign-off and the project's checks so far
----------------------------------------

No routed database exists yet, so ``signoff run`` in full, the hand-off views and the checks
that need a layout with wires (routing, antenna, drc, lvs, ir, parasitics, slack, clocks,
electrical, gatesim) were not run in run 5. What was run on the ``sp`` databases:

``signoff run`` with ``--only size,structure,equiv,rtl,crossings`` on the clock tree database
(a copy of the configuration pointing ``files.odb`` at ``4_cts.odb``), three jobs::

   PASS  size         2 of 2 items passed, 157 s
   PASS  structure    7 of 7 items passed, 166 s
   PASS  equiv        6 of 6 items passed, 382 s
   PASS  crossings    9 of 9 items passed, 448 s
   PASS  rtl          7 of 7 items passed, 1486 s
           note: not a full proof: 2 of 85993 compare points rest on 20000 random cycles
           (u_section.u_walk.complete[1], u_section.u_walk.payload[0])

The scan shift simulation on the clock tree database (``tools/scan_shift/run.sh``)::

   scan_shift: 27909 scan flops traced on 16 chains
   scan_shift: traced chains equal the stitcher list .../sp/scan_chains.txt
   scan_shift: 16 of 16 chains shift correctly over 2087 cycles
   SCAN SHIFT PASS

The outline, threshold voltage and slice checks on the global route database::

   core       1.026     1.080   287.820   227.070     65355.3   1.268
   5_1_grt.odb               20505.5      18443.4        234.9    59.6%
   SLVT share 26.7% of cells, within 32%.
   Slice flops on their sites: 3300

The landing check (``.ci/run``) passed on a clean clone of commit 53f3ccd with an empty HOME
(``ci: 4 passed, 0 failed``).

Run 10: release 1.1 from a clean checkout, with a legal clock rule
==================================================================

Every ``signoff`` command of this run reported version 1.6d.

Why run 9's detailed route did not converge
-------------------------------------------

Run 9's uncapped detailed route had written its marker reports after passes 5, 10 and 15.
``tools/drc_map.py`` read them:

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - after pass
     - markers
     - kind
   * - 5
     - 1,136
     - 1,125 'Rect Only' on M5, 5 on M6, 5 metal spacing on M5, 1 on M6
   * - 10
     - 609
     - all 'Rect Only' on M5
   * - 15
     - 363
     - all 'Rect Only' on M5

Every marker of pass 15 lies on a clock net of the rule ``clock_trunk`` (the trunk and the nets
between tree buffers, for instance 24 on ``clknet_4_6__leaf_core_clk_trunk``), each a notch of
about 24 by 27 nm where a wire of the rule meets a via or a default-width piece of the same
net. The rule gave those nets double the default width. The kit's technology file allows on
M5 the widths 0.024 um or 0.12 um and more (``WIDTHTABLE``), on M6 and M7 0.032 um or 0.16 um
and more, and marks M2 to M7 rectangles-only. A 0.048 um M5 wire is therefore outside the
kit's widths, and its joins cannot be drawn as rectangles, which the router could not resolve
pass after pass. Signal nets had converged: none of the 363 was on a signal net.

The fix (commit 4d4740d): the rule keeps the default widths on M5 to M7 at double spacing
(``flow/clock_rule.tcl``). The next legal widths, 0.12 um on M5 and 0.16 um on M6 and M7
(five times the default), were estimated and probed after the choice (the last two sections
below).

The trunk at default width
--------------------------

At default width the trunk's wire costs twice its double-width resistance, so its stage count
was chosen again. ``flow/clock_trunk.tcl`` read ``TRUNK_STAGE_LENGTH`` wrongly: the setting
was multiplied by the database unit only when it was absent, through the precedence of the
``expr`` arguments (1,916 buffers came out for a setting of 150). That is fixed. From run 9's
placement, the clock tree stage ran in full (with its repairs, four threads each) in three
variants, measured with the flow's estimate at SS by ``leaf_balance``'s report and
``make check-clock-tree``:

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14 18

   * - trunk
     - latest (ps)
     - earliest (ps)
     - mean (ps)
     - hold buffers
   * - one stage of 287 um (run 9's tree under the legal rule)
     - 453.8
     - 382.6
     - 415.9
     - 8,908 (run 9)
   * - two stages of 144 um (``tb``, taken)
     - 432.5
     - 361.3
     - 394.7
     - 8,883
   * - three stages of 96 um (``tc``)
     - 442.4
     - 371.2
     - 404.6
     - 8,882
   * - two stages of ``BUFx24`` (``td``)
     - 447.7
     - 376.6
     - 409.9
     - 8,889

Run 9's tree under its double-width rule had read 386.7 ps with the rule-aware estimate on
the same placement. So 46 to 67 ps of run 9's gain came from a width that the kit does not
allow.

Two attempts at the last level
------------------------------

On ``tb``'s clock tree database the latest path, by pin (flow's estimate, SS)::

   core_clk_trunk_buffer_0   A   8.2  Y  31.6
   core_clk_trunk_buffer_1   A  63.7  Y  95.6     144 um of trunk wire: 32.1 ps
   core_clk_trunk_buffer_2   A 118.2  Y 145.4     144 um: 22.6 ps
   clkbuf_regs_1_            A 146.0  Y 168.5
   clkbuf_0_core_clk_trunk_regs  A 168.9  Y 193.7
   five more level buffers                Y 318.3  about 25 ps each
   clkbuf_5_21__f_core_clk_trunk_regs  A 320.5  Y 345.4
   clkbuf_leaf_352_core_clk_trunk_regs A 398.8  Y 431.2   53.4 ps of star wire
   u_reorder/bank_data[2][20]$_DFF_P_/CLK      432.5

``clkbuf_5_21__f_core_clk_trunk_regs`` stands at (265.4, 94.2) um, in the channel between
the south-east SRAM column and the east edge, and drives 13 cluster buffers at y = 9 to 51 um,
73 um from their centre. Fifteen other last-level buffers stand more than 15 um from the
centre of their loads, most of them in the SRAM channels. Two remedies were built and run on
that database, each as a stage of its own followed by legalization (the tree only, no repair):

.. list-table::
   :header-rows: 1
   :widths: 50 14 14 22

   * - change
     - latest (ps)
     - skew (ps)
     - reading
   * - none (``tb``)
     - 432.5
     - 71.1
     -
   * - far loads of each star, beyond 30 um from the driver, given a ``BUFx12f`` per group
       by direction (``flow/star_split.tcl``: 20 of 28 star nets split, 37 buffers)
     - 433.0
     - 71.7
     - the new buffer's stage costs what the shorter star saves (+60.7 ps from the
       last-level buffer to the split buffer's output)
   * - last-level buffers more than 15 um from their loads' centre moved onto the nearest
       load (``flow/leaf_relocate.tcl``: 16 of 48 moved, 15 to 73 um)
     - 434.2
     - 82.2
     - the latest path moves to the next long star in the SRAM channels
       (``clkbuf_5_16__f``, 42.7 ps to its output and 70.5 ps to its leaf's output)

Both stay in the flow, off (``STAR_SPLIT``, ``LEAF_RELOCATE`` in ``flow/config.mk``). The
tree has eleven buffers from the pin to the leaf driver at 22 to 32 ps each at SS, about
270 ps before any wire; the Specification's budgets assume eight.

A legal wide trunk: estimate and routing probe
----------------------------------------------

The trunk's two nets (``core_clk_trunk_0`` and ``core_clk_trunk_1``) were given, in a copy of
``tb``'s clock tree database, a rule at five times the default width (0.12 um on M5, 0.16 um
on M6 and M7, the next widths that the kit allows, at 0.072 um spacing), and measured with
``make clock-parasitics`` and ``make check-clock-tree``. That estimate divides the nets'
resistance by five and keeps M5's default capacitance per micron, which understates a wide
wire's area capacitance. It read 382.7 ps latest and 71.1 ps skew at SS against 432.5 ps;
the trunk's three stages took 96.4 ps to the centre buffer's output against 145.4 ps. That
database was on the previous machine and was neither routed nor extracted.

Whether such wires can be drawn was then probed on a small case (``runs/10_wide_trunk/run.sh``,
its output in ``runs/10_wide_trunk/result.txt``): three ``BUFx24`` 180 um apart (120 um east, 60 um north) in an
empty 320 by 200 um core, joined by two nets under the rule, beside 40 short signal nets.
OpenROAD routed them globally and in detail, and KLayout ran the platform's rule deck on the
merged GDS. Markers of the latch-up rule (the probe has no tap cells) are left out:

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - rule on the two trunk nets
     - router's violations
     - the deck's markers
   * - default width, double spacing (the release's rule)
     - 0
     - M4.S.5 2 (at a pin on the core's edge), V5.M6.AUX.2 1 (at the origin)
   * - 0.12 um on M5, 0.16 um on M6 and M7
     - 0
     - the same three, and V4.M5.AUX.2 4: each V4 under a wide M5 piece
   * - 0.16 um on M6 and M7 only, clock nets held to M6 and M7
     - 0
     - the same three, and V6.M7.AUX.2 4: each V6 under a wide M7 piece

The router draws the wide shapes without a marker of its own. The deck requires a via's
width to equal the width of the metal above it, across that metal's direction, and flagged
each V4 under a wide M5 piece and each V6 under a wide M7 piece (rules V4.M5.AUX.2 and
V6.M7.AUX.2). It flagged no V5 under a wide M6 piece, although its rule V5.M6.AUX.2 reads the
same. Sign-off's ``drc`` runs this deck and counts the ``AUX.2`` via rules among those that
stock blocks break too, which it reports but does not judge ('signoff help decks'). So
the probe finds nothing that would stop a wide trunk at sign-off, while the deck's own rule
says that a single via on a wide M5 or M7 wire is not as the kit draws it. The three markers
common to all three cases come from the probe's pins and via definitions, not from the
trunk.

A second probe (``runs/10_wide_trunk/clock_route.sh``) took the release run's clock tree
database and routed only its 2,504 clock nets, every other signal net set special and
unrouted, once under each rule, to extract both and compare them with the project's clock
tree check. Under the release's rule the global route passed. With the two trunk nets at the
wide widths it stopped::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (253, 199) usage=65441 limit=3300

The usage figure is 65,536 less 95, a count that went below zero, so the global router's
accounting of the wide rule's tracks failed at that edge; the cause was not traced further.
The default rule's detailed route of the clock nets alone ran at 12 GB and reached 10% of
its first pass in 8 minutes at two threads; it was stopped there to leave the memory to the
release run's detailed route, so the probe gave no figure for either rule.

The release run had started from the default-width rule before these probes ran, and its
detailed route was expected to converge (the previous machine's run 10 of the same flow
had routed clean before that machine was replaced). A wide trunk was not carried into it:
its global route failed on the full design, and a working one would need its own detailed
route, about an hour at 47 GB, with no time left for a second release run. It stays a
candidate for the insertion limit, behind the global router's failure (Pending).

The clean-checkout run
----------------------

The previous machine's run 10 (a clean clone of commit 4d4740d) had routed clean and reached
the ECO stage when that machine was replaced; nothing of it survived but the figures of its
clock tree stage, which this run repeated exactly. ``make signoff SIGNOFF_ARGS=--record``
started again at 14:10 on a fresh clone of commit 32aec20 (4d4740d with the two optional
clock stages, both off), with an empty build folder, an empty HOME, the locked limits beside
the clone and ``signoff`` 1.6d, on a machine with 15 cores, 48 GB and a 40 GB swap file.
This machine ran the flow's steps about twice as slowly as the previous one.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - step
     - elapsed
     - result
   * - synthesis
     - 10 min
     -
   * - floorplan and placement
     - 31 min
     -
   * - clock tree
     - 14 min
     - trunk of 3 buffers over 287.1 um, 86 nets between tree buffers on the clock rule,
       registers at 361.3 to 432.5 ps (mean 394.7 ps) with the flow's estimate, 8,883 hold
       buffers (run 8: 9,291)
   * - global routing and its repair
     - 38 min
     - no overflow (M2 47.5%, M3 42.4%, M4 27.7%, M5 15.5%, M6 14.5%, M7 3.1%),
       1,203,886 um; 217 buffers for 111 slew misses, 619 hold buffers (run 8: 641), hold
       met with its 10 ps margin in the global route estimate
   * - detailed routing, uncapped, 12 threads
     - 2 h 19 min (step 2 h 32 min)
     - 0 violations after pass 6; the router peaked at 47,770 MB, the process at 48.9 GB
       with up to 2 GB in the swap file; antenna check 0 nets
   * - fill, final report and GDS
     - 11 min
     - 118,685 standard cells without fill and taps (run 8: 120,102), 20,246 um2 (run 8:
       20,355)
   * - ``make eco-parasitics`` on ``sp``
     - 12 min
     - sign-off's SPEF at SS, TT and FF

The detailed route, pass by pass (violations at the end of each pass, elapsed time of the
pass). The landing check of commit aea15d9 ran beside passes 0 and 1 and took the rest of
the cores, which slowed them:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - pass
     - violations
     - time
   * - 0
     - 39,012
     - 45 min 30 s
   * - 1
     - 4,893
     - 53 min 45 s
   * - 2
     - 3,121
     - 23 min 42 s
   * - 3
     - 74
     - 10 min 40 s
   * - 4
     - 12
     - 1 min 12 s
   * - 5
     - 9
     - 25 s
   * - 6
     - 0
     - 3 min 49 s

The counts equal those of the previous machine's run 10, pass for pass. The routed layout of
``sp`` is drawn in ``runs/ulfe_run10.png`` (``make image IMAGE_STAGE=6_final
IMAGE_NAME=ulfe_run10 IMAGE_WIRES=1``). The route has no
'Rect Only' marker left: the clock rule at default width routes, which closes the fault of
run 9 (Design review, K8).

The clock tree on the routed layout
-----------------------------------

``make check-clock-tree`` on ``sp``'s routed database, with sign-off's parasitics of each
corner (``make eco-parasitics``), read, with the flow's own extraction the same to 0.1 ps:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - corner
     - earliest (ps)
     - latest (ps)
     - mean (ps)
     - skew (ps)
     - result
   * - SS, ``core_clk``
     - 317.5
     - 388.4
     - 348.4
     - 70.9
     - insertion over 350 ps; skew met
   * - FF, ``core_clk``
     - 223.5
     - 294.7
     - 247.5
     - 71.2
     - both met
   * - SS, ``hclk``
     - 168.7
     - 182.9
     - 177.6
     - 14.2
     - met

Run 8's routed tree read 408.1 ps and 90.0 ps at SS, run 9's capped route 387.2 ps and
72.8 ps. On this tree the estimate on the clock tree database (432.5 ps) was 44.1 ps above
the routed figure, where run 8's was 36.6 ps above: the estimate times every clock wire as
M5, and the router put the trunk and the upper levels on M6 and M7.

The latest path at SS by pin (``tools/clock_segments.tcl`` with sign-off's SS.spef; late
arrivals, the port's driving cell included)::

   core_clk_trunk_buffer_0/A                   7.7
   core_clk_trunk_buffer_0/Y                  29.1   +21.5
   core_clk_trunk_buffer_1/A                  43.2   +14.0   first trunk stage's wire
   core_clk_trunk_buffer_1/Y                  67.9   +24.7
   core_clk_trunk_buffer_2/A                  86.3   +18.5   second trunk stage's wire
   core_clk_trunk_buffer_2/Y                 111.9   +25.6
   clkbuf_regs_1_/Y                          134.5   +22.6
   clkbuf_0_core_clk_trunk_regs/Y            159.1   +24.6   root
   five level buffers                        273.4           16.9 to 19.4 ps each, 2 to 6 ps of wire
   clkbuf_5_21__f_core_clk_trunk_regs/Y      299.4   +26.0   last level
   clkbuf_leaf_349_core_clk_trunk_regs/A     354.4   +55.0   its star to the leaf driver
   clkbuf_leaf_349_core_clk_trunk_regs/Y     386.8   +32.4
   u_reorder/rd_data_n[118]$_DFF_P_/CLK      388.4    +1.6

By the Specification's segments: pin to the root's output 159.1 ps (budget 110), root to the
leaf driver's input 195.3 ps (150), leaf driver 32.4 ps (50), leaf wire 1.6 ps (40). Twelve
buffers, at 17 to 32 ps each, take 267 ps of the 388.4; the wires take the rest, 55 ps of it
on the one star from the last-level buffer in the channel east of the south-east SRAM column.
The tool printed the arrivals above and stopped with an error when given a sink name that
names no pin (make had expanded its '$').

The ECO stage
-------------

``flow/eco.tcl`` read ``sp``'s routed database with sign-off's SS and FF parasitics::

   eco: before repair: setup 18.0, hold -1.8, 0 slew and 0 capacitance violations
   eco_hold_swap: round 1, 13 endpoints below the hold margin, 3 swaps
   eco_hold_swap: round 2, 10 endpoints below the hold margin, 0 swaps
   eco: after the swaps: setup -452.5, hold -1.8, 0 slew and 0 capacitance violations

So the routed layout missed hold by 1.8 ps at FF before the ECO (13 endpoints within the
stage's 5 ps margin), and threshold-voltage swaps mended none of the ten that were left. The
stage therefore entered, for the first time in a release run, its branch that adds cells and
routes them (run 8 never did). That branch has a fault, seen here and not yet mended: after
three swaps the timer read setup -452.5 ps, and ``repair_design`` warned ``EST-0027 no
estimated parasitics. Using wire load models``, so the repair timed at least some nets
without the layout's parasitics. The likely cause, not traced, is that swapping a cell drops
the SPEF annotation of its nets. The -452.5 ps is that estimate, not a real miss, and
``repair_design`` under it
found 102 slew violations that the extracted layout does not have (0 before the swaps) and
inserted 104 buffers in 101 nets. ``repair_timing -hold`` then inserted the 10 hold buffers
that the misses needed (worst -1.84 ps to +5.2 ps), 115 cells in all, and 217 nets were
routed again.

Two probes on the same database (the stage's script cut after the swaps, two threads) found
the causes. The timer's worst slacks are kept up incrementally and were stale after the
swaps; a full update read the true figures::

   eco: after the swaps: setup -452.5, hold -1.8, 0 slew and 0 capacitance violations
   worst slack max -452.5
   eco: after the swaps, timing found in full: setup 18.0, hold -1.8, 0 slew and 0 capacitance violations
   worst slack max 18.0
   worst slack min -1.8

And ``report_checks`` after the swaps found no path below +18.0 ps. So the setup figure was
the timer's, and the slew misses were the resizer's own check under wire load models, which
the timer with sign-off's parasitics did not see. The commit that follows this record changes
``flow/eco.tcl``: the timing is found in full after the swaps, and in the branch that adds
cells ``repair_design`` runs only if the timer counts a slew or capacitance miss, and setup
repair only below the setup margin; hold repair runs as before. A third probe ran the changed
script on the same database up to the count of changed cells::

   eco: after the swaps: setup 18.0, hold -1.8, 0 slew and 0 capacitance violations
   [INFO RSZ-0032] Inserted 6 hold buffers.        (hold -1.837 ps to +5.201 ps)
   eco: 9 new or resized cells

against 115 cells before the change. The probes were copies of ``flow/eco.tcl`` cut at those
points, run through ORFS's ``run`` and not committed; the changed stage has not yet run to
its route, its GDS or sign-off.

The ECO's incremental detailed route swept the whole die: its first pass reached 90% at
1,540 violations in 50 minutes at eight threads and 44 GB. At that pace the route, the final
report, sign-off's parasitics of ``sp_eco``, the views and the full ``signoff run`` (about
two and a half hours on this machine) could not end before the session did, and the route
held the memory that the probes needed. ``make signoff`` was stopped at 20:00 in that route,
with the fault above known, and the session ended without an ECO database, views or a full
sign-off. The run went on in the next session on the same clone (below).

Sign-off
--------

Beside the ECO stage, ``signoff run signoff/ulfe.toml --only routing,drc,lvs -D variant=sp
-j 4`` ran on the routed layout before the ECO::

   PASS  lvs          7 of 7 items passed, 445 s
   FAIL  routing      6 of 7 items passed, 2092 s
           fail pending/*: nothing fails under the pending row ulfe:routing: remove the row
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

   PASS  drc          3 of 3 items passed, 3698 s
           note: the deck ran on 134 of the die's 667 windows; --seed draws others
           note: 100535 markers lie in 18 rules that stock blocks break too, and are not judged

Every item of ``routing`` passed, so the ``ulfe:routing`` row (run 9's unconverged route)
was removed from ``signoff/pending``. The clock rule's route is clean under sign-off's deck
on the windows it drew.

``signoff run signoff/ulfe.toml --only rtl -D variant=sp -j 2`` on the same routed database
of the clean checkout::

   PASS  rtl          7 of 7 items passed, 1262 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: not a full proof: 2 of 85999 compare points rest on 20000 random cycles
                 (u_section.u_walk.complete[1], u_section.u_walk.payload[0])

So the RTL pairs with a clean checkout's routed netlist before the ECO, as it did on run 9's
databases. Left untested for the release run's failure of 1.0 are the ECO's database and the
class run beside the other classes of a full ``signoff run``.

The run's second part: the mended ECO stage, views and sign-off
---------------------------------------------------------------

The next session found the same machine with run 10's clone and its build folder intact:
the routed database of ``sp`` and everything before it. Between the clone's commit 32aec20
and commit e4ec7fa, the only changes to what ``make signoff`` runs were ``flow/eco.tcl`` (the
mend above) and the project's check scripts in ``tools/``; the flow's files up to the route
(``flow/config.mk``, the hooks, the constraints and the RTL) were the same. The clone was
fast-forwarded to e4ec7fa and ``make signoff SIGNOFF_ARGS=--record`` started again at 21:43
with an empty HOME, ``signoff`` 1.6d and the locked limits beside the clone. ORFS found
every stage up to the GDS of ``sp`` up to date and ran none of them again, so the stages
from the ECO on are the new part of the run. The views were committed in the main
repository while the run's top ``make`` was held (SIGSTOP) after ``make views``, and the
clone was fast-forwarded to that commit (3a5816c) before ``tools/run_signoff.sh`` began;
that commit and the one before it (0398b10, dd4b59e: the tree-top probe, off, and
documents) change nothing that the sign-off steps run.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - step
     - elapsed
     - result
   * - ``make eco-parasitics`` on ``sp``
     - 14 min
     - sign-off's SPEF at SS, TT and FF (``parasitics`` 3 of 3 in 848 s)
   * - ECO: reading, swaps, hold repair, incremental global route
     - about 10 min
     - setup +18.0 ps, hold -1.8 ps at FF before; 3 swaps; after them, the timing found
       in full, setup +18.0 and hold -1.8 ps; ``repair_timing -hold`` inserted 6 hold
       buffers for 10 endpoints (-1.84 ps to +5.20 ps); no slew repair, since the timer
       counted no slew miss; 9 cells changed, 18 nets to route again
   * - ECO: detailed route, 8 threads
     - pin access 12 min, then 1 h 51 min
     - passes 0 to 3: 27 violations (56 min 52 s), 10 (52 min 8 s), 9 (59 s), 0 (54 s);
       the router peaked at 47,338 MB with up to 5 GB in the swap file while clock tree
       probes ran beside it
   * - final report and GDS of ``sp_eco``
     - about 15 min
     - 118,694 standard cells without fill and taps, 20,246 um2; all 3,300 slice flops on
       their sites
   * - ``make eco-parasitics`` on ``sp_eco``
     - 13 min
     - ``parasitics`` 3 of 3 in 802 s
   * - ``make views``
     - 13 min
     - LEF, netlist, SDC of both modes, Liberty at the slow and fast corners; the die is
       289.571 x 229.181 um (run 8: 289.642 x 229.237), since the core is sized from the
       synthesized area at 54% and run 10's synthesis gave a slightly smaller netlist

The ECO's incremental route swept the whole die in its first two passes, as before, though
only 18 nets had lost their wires: two passes of about 55 minutes each for a handful of
markers. With the mend, the stage changed 9 cells where the first try changed 115.

``tools/run_signoff.sh`` then ran on ``sp_eco`` from 01:00 to 02:13 (the lines are in
``runs/10_signoff_excerpt.txt``, cut from the run's log). ``signoff run`` at eight jobs
took 55 minutes and ended::

   SIGNOFF PASS ulfe: 29 passed; not applicable: frozen, antenna, levels, faults, record

with ``rtl`` passing in 3,208 s beside the other classes (7 of 7 items; 2 of 85,999 compare
points rest on 20,000 random cycles, as before the ECO), ``routing`` and ``drc`` clean
(the deck on 134 of 667 windows; 100,535 stock markers not judged), ``lvs`` 7 of 7, and
``rebuilt`` 3 of 3 against the views committed at 3a5816c. So a clean checkout's layout,
through the ECO, pairs with the RTL when every class runs together, which answers the open
question of release 1.0's failed ``rtl``. Its figures, written to ``runs/signoff.csv``
with ``--record``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 10 (``sp_eco``)
     - run 8 (``sp_eco``)
   * - setup slack, worst of every mode and corner
     - +18.0 ps (``func``, SS)
     - +6.6 ps
   * - hold slack, worst
     - +2.5 ps (FF)
     - +2.0 ps
   * - power
     - 100.7 mW
     - 102.7 mW
   * - IR drop
     - 1.41% on VSS, 1.41% on VDD
     - 1.31%, 1.05%
   * - signal wire
     - 968,589 um, 1,304,835 vias
     - 976,804 um
   * - cells synthesized, placed
     - 108,757; 118,694 without fill and taps
     - 109,033; 120,102
   * - cell area, die
     - 20,246 um2; 66,364 um2
     - 20,355 um2; 66,397 um2
   * - port registers against their mean
     - within 18.9 ps at SS (limit 44.4 ps)
     - within 23.4 ps

The project's own checks: the scan shift simulation on the routed netlist (16 chains, traced
chains equal to the stitcher's list), the four-state reset check on the RTL and on the
routed netlist, the outline (die aspect 1.264, 54.1% at floorplan, 59.3% routed), the
threshold voltage share (25.8% SLVT), the slices (3,300 on their sites) and the hand-off
views against the routed database all pass. The clock tree check fails at SS, as it did
before the ECO, whose changes touched no clock net::

   FAIL core_clk insertion 388.4 ps exceeds 350 ps at slow
   ok   core_clk skew 70.9 ps at slow
   ok   hclk insertion 183.5 ps at slow
   ok   core_clk insertion 294.7 ps at fast
   ok   core_clk skew 71.2 ps at fast

``make signoff`` therefore ended ``signoff: 8 passed, 1 failed``. ``signoff run
--release`` was not run: its fault entry for a clock pin moved off its leaf runs this same
clock tree check, which fails on the unbroken database, so that entry cannot be judged until
insertion is met (release 1.0's ``--release`` run failed there for the same reason). The
layout picture of ``sp_eco`` is ``runs/ulfe_routed.png`` (``make image
FLOW_VARIANT=sp_eco IMAGE_STAGE=6_final IMAGE_NAME=ulfe_routed IMAGE_WIRES=1``).

Fewer stages at the top of the tree
-----------------------------------

The latest paths above spend most of their time in buffer stages, so the next probe took
stages out where the tree has more than its wire or fan-out needs. Read from run 10's clock
tree database (``openroad`` on ``4_cts.odb``, the loads of each net from the trunk's last
buffer down)::

   core_clk_trunk_buffer_2        BUFx16f at (145.2, 114.2)  net core_clk_trunk, 2 loads
     clkbuf_regs_1_               BUFx24  at (145.3, 114.5)  1 load
       clkbuf_0_core_clk_trunk_regs BUFx24 at (145.4, 115.6) 2 loads, level buffers 50 and 35 um away
     clkbuf_0_core_clk_trunk      BUFx24  at (142.4, 114.2)  2 loads, level buffers 53 and 35 um away

The builder splits the trunk's sinks into the register tree and the gate clones' tree, and
puts a buffer ahead of the register tree's root that carries neither distance nor fan-out
(22.6 ps at SS on the routed layout, above). Both roots then drive only two level buffers,
a load that the trunk's last buffer can take itself. ``flow/tree_top.tcl`` (``TREE_TOP``)
takes out the split buffer (1), or it and both roots (2), in ``flow/post_cts.tcl`` ahead of
the clock rule, the leaf balance and the repairs; it then estimates the parasitics afresh,
since a first version without that stopped the star split of ``t3`` with EST-0104.

Each variant ran the clock tree stage from run 10's placement, at four threads beside the
ECO stage's route, and was measured with the rule-aware estimate (``make
clock-parasitics``) by ``make check-clock-tree`` at both corners. ``runs/10_tree_top/run.sh``
holds those steps; ``t2`` and ``t4`` were run again after the fresh estimate was added
and gave the same arrivals, with 8,442 and 8,156 hold buffers against 8,437 and 8,151, and
the committed script, run once on ``t2`` (commit 0398b10), gave ``t2``'s figures below at
both corners and 8,442 hold buffers. ``t1`` ran once, before the fresh estimate was
added, and ``t3`` once, after it.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - tree (variant)
     - latest (ps)
     - earliest (ps)
     - skew (ps)
     - FF latest (ps)
     - hold buffers
   * - run 10's tree (``tb`` above, ``sp``)
     - 432.5
     - 361.3
     - 71.1
     - not read
     - 8,883
   * - split buffer out (``t1``)
     - 428.3
     - 351.8
     - 76.5
     - 317.9
     - 8,622
   * - split buffer and both roots out (``t2``)
     - 410.2
     - 334.3
     - 76.0
     - 305.4
     - 8,442
   * - ``t2`` and far star loads split (``t3``, ``STAR_SPLIT``)
     - 410.2
     - 334.3
     - 76.0
     - 305.4
     - 8,563
   * - ``t2`` and last-level buffers moved onto their loads (``t4``, ``LEAF_RELOCATE``)
     - 406.4
     - 334.1
     - 72.3
     - 299.1
     - 8,156

With the split buffer alone out, the free registers gain a stage on the gated ones, and a
gated register becomes the latest: the latest arrival moves by 4.2 ps. With both roots out
every path is a stage shorter, and the latest arrival 22.3 ps earlier. The hold-buffer count
falls with the stages (8,883 to 8,156), though the skew rises a little. The latest path of
``t2``, by pin (``tools/clock_segments.tcl`` on its estimate)::

   core_clk_trunk_buffer_2/Y                 150.0
   clkbuf_1_0_0_core_clk_trunk/Y             178.8   +28.8
   clkbuf_2_0_0_core_clk_trunk/Y             203.8   +25.0
   clkbuf_2_0_1_core_clk_trunk/Y             231.5   +27.7   a second buffer on the same level
   clkbuf_3_0_0_core_clk_trunk/Y             259.2   +27.7
   clkbuf_4_1__f_core_clk_trunk/Y            291.8   +32.6   last level of the gates' tree
   clkbuf_leaf_11_core_clk_trunk/A           335.2   +43.4   its star
   clkbuf_leaf_11_core_clk_trunk/Y           372.0   +36.8   the gate cluster's buffer
   u_fft/u_stage5/u_line_gate/u_icg_clone_69/GCLK  409.0   +37.0
   u_fft/u_stage5/line[80][24]$_DFF_P_/CLK   410.2    +1.3

The earliest register of ``t4`` sits behind a gate clone that forms a cluster of its own and
hangs straight on a last-level buffer, one stage ahead of the latest. Run 10's estimate read
44.1 ps above its routed layout; if that difference held, ``t4`` would route at about
362 ps, still over 350 ps. None of these variants has been routed, so ``TREE_TOP`` stays off
and the Specification lists them as attempts, not as the plan. A route of ``t4`` (clock tree
to detailed routing, about four hours on this machine) is the next step on this cause.

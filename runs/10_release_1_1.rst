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

The release run had started from the default-width rule before this probe ran, and its
detailed route is known to converge (it is the route of the previous machine's run 10, from
the same flow). A wide trunk was not carried into it: on the full design it would need its
own detailed route, about an hour at 47 GB, with no time left for a second release run if it
did not converge. It is the next step for the insertion limit (Pending).

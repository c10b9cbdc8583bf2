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

The clean-checkout run of release 1.0 failed sign-off's ``rtl`` class on its routed database
(issue text, quoted in the README). To find the stage that breaks the pairing, the class was
run alone (``signoff run --only rtl -j 2``) on the databases of this session's build, each
through a copy of the configuration that points ``files.odb`` at one stage:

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
``holds_b``, ``section_length``) pair here.

Design review
=============

The plan was reviewed against the requirements before design work started, in three independent
readings that had no part in writing it: ordinary operation, limits and errors and mode
changes, and budgets. A second reading of the plan and the requirements followed (cases C1 to
C5). The new clock tree of release 1.1 (Specification, Clock tree) was reviewed in the same
way, from that section and the requirements alone (cases K1 to K7). Case K8 was found
afterwards, in run 9's detailed-route markers. The project's own clock distribution, which
replaced the builder's tree in that section for release 1.2, was reviewed again from the
section and the requirements alone (cases K9 to K14). Each row below is a fault with its failing case,
the fix taken into the specification, and the test or run that covers it. Bench runs are named
as in the Verification document.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A separate half-subframe port, tied low, would give the 544-sample prefix symbol only
       288 dropped samples, so its window starts 256 samples early and every bin gets a phase
       ramp.
     - high
     - No such port. Strobes are counted modulo 56 from ``SYMBOL_INDEX``, and count 0 takes
       the 544-sample prefix.
     - bench ``workload`` (a count-0 symbol, bit-exact)
   * - R2
     - With one staging register per delay line, a one-per-cycle burst after a symbol whose
       phase matches the drain puts a read and a write on the single port in one cycle for
       220 words of ``u_dl0``, and two reads collide in ``u_dl1``.
     - high
     - Two write registers and a one-word read prefetch per line (an eight-cycle window), a
       round-robin arbiter per macro, and a drain that gives way to input-paced accesses.
     - bench ``phases`` (a burst at each of the eight phases, bit-exact) and the arbiter
       assertions in ``ulfe_fft``
   * - R3
     - A reset of one domain alone leaves the toggle crossings in a state that depends on the
       number of earlier writes, so the core can take a bank that the processor is rewriting.
     - high
     - Each reset is synchronized into the other domain and clears that side's ownership,
       header queue and configuration copies. After either reset the core is disabled and
       both banks and the header queue belong to the processor. The handshake toggles, the
       read-back request's among them, are cleared only while both domains are in reset, so
       a reset of one domain alone starts no transfer. The core's flush outlasts the AHB
       reset by two cycles, so a toggle cleared at the end of a short overlap starts none
       either.
     - bench ``core_reset`` (after even and odd numbers of writes) and ``ahb_reset``, and
       the four-state reset check on the synthesized netlist
   * - R4
     - A bank chosen from the count of processed symbols slips by one after a core reset or
       a dropped symbol, and every later symbol takes its neighbour's phase and IDs.
     - high
     - The bank comes from the strobe count, which counts every strobe. The header is matched
       against the count. An early strobe pads the current symbol and drops the early one.
     - bench ``strobes``
   * - R5
     - With every AHB port registered at the edge, read data is late for the data phase unless
       IDLE also takes a wait state, which AHB-Lite forbids.
     - high
     - The address phase is registered and the data phase answers through a shallow decode.
       IDLE, writes and register reads take no wait state.
     - bench ``ahb`` and AHB port timing at 1.1 ns in sign-off
   * - R6
     - The first transfer after ``hresetn`` rises meets a slave still held by a two-stage
       synchronizer and completes as OKAY with its write lost.
     - medium
     - ``hresetn`` is the AHB side's synchronous reset, timed as an AHB input. A synchronized
       copy serves only the crossings.
     - bench ``ahb_reset`` (an access in the first cycle after the release)
   * - R7
     - A sweep that read its first words again at its end lets a burst symbol's writer
       overwrite them first, so PRBs 46, 89, 174 and 217 take tails from the next symbol.
     - medium
     - The tail bins are kept in registers as the first words are read. Nothing is read twice.
     - bench ``backpressure`` (burst-spaced symbols, bit-exact)
   * - R8
     - An overrun that drops late sections leaves the section in flight with its announced
       length but the next symbol's data, and the stated back-pressure tolerance was too high
       for burst-spaced symbols.
     - medium
     - The message in flight is completed with zero PRBs, later messages are dropped, and the
       overrun is counted. The tolerance is stated as about 5,500 cycles at the carrier's
       pace and about 2,400 at one sample a cycle.
     - bench ``overrun``
   * - R9
     - The bands added to 260 um against a 252 um width at 54%, with cells underestimated at
       8,000 um2.
     - medium
     - The core and band widths come from the first synthesis.
     - first synthesis cell count and the floorplan check; run 5 (``sp``): the floorplan
       check passes on the placed database
   * - R10
     - One source point per bump at a 50 um pitch gives about 2.1% static drop.
     - medium
     - Each bump is given as four source points on the strap under its 16 um pad
       (``tools/power_sources.tcl``). The bump array is centred on the die, and the M9 straps
       of the two rails alternate every 5 um, so every bump lies on a strap of its own rail.
       Strap widths and pitch come from IR estimates at the sign-off power of run 6
       (Specification, Power grid and layers).
     - sign-off ``ir`` on run 10's routed layout after its ECO (release 1.1): 1.41% on VDD
       and on VSS at 100.7 mW, against 2% (run 8: 1.31% and 1.05%)
   * - R11
     - With burst-spaced symbols and back-pressure, the bank holding symbol n's sections is
       also needed for symbol n+2's phase factor.
     - low
     - Headers move to a three-entry queue, and banks hold only sections.
     - bench ``backpressure``
   * - R12
     - Three or four PRACH branches need 65,536 bits of buffers, and the workspace holds
       32,768.
     - low
     - At three or four branches each branch's second buffer moves into the symbol store's
       free words. The RTL is built for one or two branches.
     - not built; only if ``PRACH_BRANCHES`` is set above 2
   * - R13
     - The west and east port registers can lie 70 ps apart inside an 80 ps skew, while
       port registers must lie within 44 ps of the mean.
     - low
     - After the tree, a port register clocked more than 30 ps ahead of the port registers'
       mean at the slow corner gets a buffer ahead of its clock pin
       (``flow/port_clocks.tcl``), since the tree builder has no per-group target.
     - sign-off ``clocks`` on run 10's routed layout after its ECO (release 1.1): port
       registers within 18.9 ps of their mean at SS, against 44.4 ps (run 8: 23.4 ps)
   * - R14
     - Five hold buffers on each of the SRAMs' 1,879 inputs would add about 9,000 cells.
     - low
     - SRAM clock pins are taken off before the tree and hung on the nearest register leaf.
     - run 10 (release 1.1): 8,883 hold buffers after the tree and 619 at global routing over
       the whole design (flow's estimate), and sign-off hold met at every corner after the
       ECO's 3 threshold-voltage swaps and 6 hold buffers (+2.5 ps at FF); run 8: 9,291, 641
       and 14 swaps
   * - C1
     - Headers 10, 11 and 12 are queued and the strobe of 11 comes early. Symbol 11 is
       dropped before its header is used, so 12 meets header 11, and every later symbol
       mismatches until software restarts the block.
     - high
     - Every counted strobe retires one header and one bank turn, whether its symbol is sent,
       not sent or dropped. A stale header (its symbol passed) is discarded and counted, and
       a header for a later symbol waits.
     - bench ``strobes``
   * - C2
     - An overrun during the first of three sections of one message completes that section
       and drops the others, so the message is 4,592 bytes shorter than its header and its
       ``tlast`` is lost.
     - high
     - Every remaining section of the message in flight is completed with zero PRBs up to
       ``tlast``. Only messages that have not started are dropped.
     - bench ``overrun`` (a three-section message)
   * - C3
     - ``hresetn`` alone while a message is half sent gives every bank to the processor, so
       the section reader loses the descriptors in flight and the MAC, which shares only
       ``core_rst_n``, receives a cut message.
     - high
     - After ``hresetn`` alone the message in flight is completed with zero PRBs up to
       ``tlast``, and its bank stays with the core until then.
     - bench ``ahb_reset``
   * - C4
     - A halving-mask write during a symbol reaches stage 12 after stage 1 has used the old
       mask, so the symbol is halved by a mixture of both.
     - medium
     - The whole mask is sampled at the frame's first kept sample and travels with the frame.
     - bench ``ahb`` (a mask written during a symbol)
   * - C5
     - Writes during a core reset complete as OKAY and are lost, so enable reads back as 1
       while the core stays disabled.
     - medium
     - Every write that must take effect in the core gets an ERROR response, with no change,
       until the AHB side has seen the core reset released.
     - bench ``core_reset``
   * - K1
     - The first budget row (105 ps) left out the centre buffer. By the plan's own stage
       formula the 256 um trunk alone costs 92.3 ps on M5, and the centre buffer at least
       18.4 ps more, before the port's driver.
     - high
     - The row is rebudgeted from the rule-aware estimate of the built tree: 115.8 ps to the
       centre buffer's output, 106 ps on the routed layout.
     - run 9, clock tree check by segment
   * - K2
     - The budget table was nominal while the check measures late arrivals with 5% derates;
       345 ps times 1.05 is 362 ps.
     - high
     - Every budget is now a late arrival with derates, taken from the estimate and scaled by
       the ratio of extraction to estimate seen in run 8 (0.92), which the plan states as an
       assumption.
     - run 9, clock tree check on the routed layout: 387.2 ps at SS on a route capped at two
       passes, no lower than the estimate's 386.7 ps, so the assumed ratio did not hold and
       insertion stays open (``signoff/pending``)
   * - K3
     - Over 256 um on M5 two trunk stages are 8.8 ps faster than one, not within 5 ps.
     - low
     - The derivation gives both layers' figures. One stage stays, since on M6 and M7 it is
       1.5 ps faster and a repeater halfway would stand among the macros.
     - none needed beyond the derivation
   * - K4
     - Four binary levels end in 16 buffers, so 440 leaf clusters leave 27.5 loads on each
       last-level net, and the free tree's last stage had no budget.
     - medium
     - The section states the builder's stop rule (at most 15 clusters a branch), the five
       levels of the free tree and the four of the gates' tree, and budgets the last-level
       buffer and its wire.
     - run 9, clock tree check by segment
   * - K5
     - Macro pins joined to the nearest register leaf could land behind a gate clone and be
       clocked only while its enable is high.
     - medium
     - None in the design: the join walks past every clock gate and takes free leaves only,
       as the move does. The section now says so.
     - sign-off ``rtl`` and ``equiv`` (macro inputs and clocks), and the bench on the routed
       netlist
   * - K6
     - A gated port register on the latest path can land 57 ps after the port registers'
       mean, and the flow only delays early ones.
     - medium
     - None in the flow. The section says that a late port register has no remedy there, and
       sign-off's ``clocks`` check measures every port register.
     - sign-off ``clocks`` on run 9
   * - K7
     - Run 8's estimate was 36.6 ps above its extraction, seven times the plan's 5 ps margin,
       and it had no wide net to calibrate the new estimate on.
     - low
     - The estimate judges variants only. The limits are judged on the routed layout, and
       run 9 records the estimate against sign-off's extraction.
     - run 9 record: estimate 386.7 ps, sign-off's extraction of the capped route 387.2 ps
   * - K8
     - The section gave the trunk and the tree nets double the default width on M5 to M7.
       The kit's width tables allow on M5 only 0.024 um or 0.12 um and more, and on M6 and M7
       only 0.032 um or 0.16 um and more, and the three layers take rectangles only. Run 9's
       uncapped detailed route kept all 363 markers left after pass 15 as 'Rect Only' on M5,
       on those nets, and did not converge.
     - high
     - The clock rule keeps the default widths at double spacing. The trunk, whose wire is
       slower at default width, runs in two stages of about 144 um.
     - run 10: the uncapped detailed route converged to no violation after pass 6
   * - K9
     - The first budget row (125 ps) held the port driver and two trunk stages at 22 and 45 ps
       each, which leaves 13 ps for the root that drives four level-1 buffers across the die.
       By the section's own formula the root alone costs at least 41 ps, so the path was at
       least 358 ps against a total of 330, and the 45 ps figures were not derated.
     - high
     - Every stage is its own budget row, as a derated arrival taken from build 3 of the
       distribution with the scaled estimate (root 52 ps). The section says that the formula
       holds for one load and underestimates the loaded stages.
     - run 11, builds 3 and 4 by stage
   * - K10
     - The only insertion figure in the section (388.4 ps, 70.9 ps of skew) failed the limit
       and the skew budget, and the section did not say that it came from another tree.
     - high
     - The section says that run 10's tree is the builder's binary tree and gives the
       distribution's own figures on the same placement.
     - run 11, builds 1 to 4
   * - K11
     - The 60 ps skew budget had no derivation. The leaf stage mixes gate clones of 20
       registers, leaf buffers of 28 and single macro pins, and clusters of any size from one.
     - medium
     - The skew is budgeted by stage, from the spread of leaf and tap loads.
     - run 11, builds 3 and 4 (earliest and latest path by stage)
   * - K12
     - The port rule holds only if the port registers' own spread is under 44 ps. Four early
       port registers and one 60 ps later put the late one 45 ps after their mean, and the
       flow delays only early ones.
     - medium
     - None in the flow, as in K6. The section says that the distribution does not bound the
       port registers' spread, and sign-off's ``clocks`` class measures it.
     - sign-off ``clocks`` on run 15's routed layout (passes)
   * - K13
     - Macro leaves were said to join the nearest tap, while the taps are formed by splitting,
       and a macro leaf that drives one pin is clocked ahead of the registers around it.
     - low
     - Macro leaves are grouped into taps with the other leaf cells. The section gives the
       offset; it adds hold margin into the macro and takes setup margin from it, which
       sign-off's timing covers.
     - sign-off timing on run 15's routed layout (``slack`` and ``corners`` pass)
   * - K14
     - "Every stage has one buffer type" and "every path passes the same stages" did not hold
       for the leaf stage, which has three kinds of cell, or for a delayed port register.
     - low
     - The section states the equal stages up to the leaf, the leaf's three kinds and the
       port registers' extra buffer.
     - none needed beyond the section

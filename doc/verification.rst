Verification
============

The block is verified at its ports by one self-checking testbench, ``ulfe_tb``. It drives the
sample input, the AHB-Lite slave and ``m_axis_tready``, and compares every byte on the stream,
every AHB response and the final counters with the reference model. Nothing inside the design
is observed. Each run is selected with ``+test=NAME`` and reads its case files from
``tests/cases``, which ``python3 tests/gen_cases.py`` writes from the model.

Testbench
---------

A run is a script of steps executed in order on the AHB side. Steps write and read registers,
poll a register until a condition holds, start the front end on a list of entries, wait for the
front end or for the stream, apply a reset, stop ``core_clk`` and set the ``tready`` pattern.
The front end plays its entries concurrently, one sample at a time from a shared sample pool.
The stream checker takes every handshake and compares it with the next expected message. Two
monitors check the stream and AHB protocols in every cycle.

``core_clk`` runs at the period given by ``+period_ns`` and ``hclk`` at 2.5 ns with an offset of
0.37 ns, so the phase between them drifts. Both resets are low from time 0.
``hresetn`` is released on an ``hclk`` edge and ``core_rst_n`` between edges of both clocks.
No output is judged until both resets have acted. Stimulus changes 0.1 ns after a
``core_clk`` edge and 0.2 ns after an ``hclk`` edge, and outputs are sampled on the falling
edge before the rising edge that uses them. Idle front-end cycles carry random ``fe_i``,
``fe_q`` and ``fe_sym``, and every AHB transfer carries random ``hburst`` and ``hprot``.

A run passes when its last line is ``BENCH PASS``. The first failed check prints ``BENCH FAIL``
with the step, message, byte or register concerned, and ends the run. A watchdog ends every
run after 250 us.

Runs
----

Front-end pace is either the carrier's (bursts of 32 samples at one a cycle, burst ``k`` starting
at cycle ``floor(k * 32 * 9375 / 4096)``) or one sample a cycle.

.. list-table::
   :header-rows: 1
   :widths: 13 40 47

   * - run
     - stimulus and checks
     - cases of the Interface document
   * - ``workload``
     - Four symbols at the carrier's pace, counts 0 to 3, with descriptor banks reloaded and
       headers pushed during traffic. Two to three messages a symbol, sections out of PRB
       order, and a PRACH occasion on branch 0 with ``REPEAT`` 0, which gives one repetition.
       Every symbol sends its buffer, whose PRBs all have exponent 1 with ``PRACH_HALVING``
       0xD5. The last message opens with a section naming branch 1, which is skipped, so
       ``ecpriPcid`` comes from the next section. Every message bit-exact, every symbol within
       12,000 cycles, counters, ``STATUS``, ``CORE_STATE``. Prints both figures.
     - Sample input, Framing (strobe while waiting), Symbol headers (d = 0), Descriptor
       banks, Descriptor format (absent branch), Stream output, Timing, PRACH (``REPEAT`` 0),
       Arithmetic (PRACH block floating point at exponent 1)
   * - ``phases``
     - Nine symbols at one sample a cycle, counts 50 to 2, each following the previous one
       after a gap of 0 to 7 cycles modulo 8, so the next burst starts at every phase of the
       transform's eight-cycle access window. The last symbol's final 256 samples come in
       groups of eight and its final 16 one at a time, each after an idle cycle. These are
       the first block pairs that stages 5 to 12 receive, so each register stage is idle
       inside a block pair. Bit-exact and within 12,000 cycles.
     - Sample input (bursts), Main transform
   * - ``strobes``
     - Headers 10, 11, 12 queued. The strobe of 11 comes one sample early, so 10 is padded
       and not sent and 11 is dropped. 12 is sent with header 12. 37 samples precede the
       strobe of 13, whose header is pushed after the strobe, so 13 has no header and the
       header is discarded as stale at 14. Behind it, a header with ``slotId`` 4 and
       ``symbolId`` 14 (index 14) meets strobe 14 at d = 0 and is discarded as well, and 14
       takes header 14, which follows. A run of 1,000 samples has no strobe. Strobe 16 comes
       early in symbol 15 and strobe 17 during its padding. Strobe 17 discards a header with
       ``slotId`` 5 and ``symbolId`` 15 (index 29, d = 44), and header 18 then waits at the
       head of the queue. ``HDR_LEVEL`` and ``CNT_HDR_STALE`` are read after strobes 14 and
       17, and ``STATUS.STALE``, cleared before strobe 17, is read after it. Symbols 12, 14
       and 18 bit-exact, counters, ``STATUS``, ``ahb_irq`` and its clearing by ``STATUS`` W1C.
       After a core reset, strobe 21 comes early in symbol 20, and strobes 22, 23 and 24 come
       1,000 samples apart during its padding, followed by 1,200 samples. Once
       ``CNT_NO_BANK`` shows their turns, ``BANK`` reads 0, ``CNT_EARLY`` 1 and
       ``CNT_DROPPED_SYMBOLS`` 4, and symbols 25 and 26 are sent bit-exact.
     - Framing (all five cases, four strobes during one padding), Symbol headers (d = 0,
       stale, later symbol, empty queue, ``symbolId`` above 13 at d = 0 and d >= 28),
       Descriptor banks (turns of padded and dropped symbols), Registers (``STATUS``,
       ``IRQ_ENABLE``)
   * - ``core_reset``
     - ``core_rst_n`` applied while a message is on the stream and the next symbol is in the
       transform, after four configuration writes, then while a symbol arrives, after three.
       A core-class access in the first ``hclk`` cycle after each release gets ERROR, and
       one succeeds within 16 ``hclk`` cycles. Counters read 0, ``CTRL``, ``BANK`` and
       ``HDR_LEVEL`` read 0, ``HALVING`` and ``IRQ_ENABLE`` keep their values. After re-arming,
       a symbol is sent bit-exact with ``ecpriSeqid`` from 0. A header is still queued at the
       first reset, and ``HDR_LEVEL`` reads 0 from the access after the refused one. The
       second reset is applied with ``scan_mode`` high, so it reaches the core through the
       synchronizer's bypass. After it a symbol at count 29 finds bank 1, last handed over
       before the first reset, with the processor and is not sent (``CNT_NO_BANK``). After a
       third reset the core is enabled with a bank and a header on its side, and
       ``core_rst_n`` is applied again while ``core_clk`` is stopped low. 20 ``hclk`` cycles
       later ``CTRL``, ``BANK`` and ``HDR_LEVEL`` read 0, and a counter read and a
       ``SYMBOL_INDEX`` write end with ERROR before ``core_clk`` runs again. After the
       release and re-arming, a symbol is sent bit-exact.
     - Clocks and resets (``core_rst_n`` low, seen in the AHB domain, asserted without
       ``core_clk``), Concurrent requests (core access while the core is in reset, first
       core access after the release), Descriptor banks (no bank)
   * - ``ahb_reset``
     - ``hresetn`` applied while the first message of a symbol is held by ``tready`` low and
       the next symbol is in the transform. ``ahb_irq`` falls, the access in the first cycle
       after the release is served, registers read their reset values and ``BANK`` shows the
       bank of the held message. The message ends with zero PRBs at its stated length and
       nothing follows. A later strobe is ignored. After re-arming, a symbol is sent
       bit-exact with the reset ``HALVING`` and ``ecpriSeqid`` continuing. The next symbol's
       bank opens with 62 skipped one-section messages, and ``hresetn`` comes for one cycle
       while the core scans them, with a later header still queued. Nothing of that symbol is
       sent, the stream stays quiet and ``HDR_LEVEL`` reads 0 from the first access after the
       release. After re-arming once more, a symbol is sent bit-exact. After a core reset,
       ``hresetn`` comes while symbol 46 waits for its samples, once its strobe and 999 more
       samples have come. After re-arming at count 0, a strobe 300 cycles after the enable
       starts a frame that is sent bit-exact, and counters and ``STATUS`` show no early
       strobe. Eight rounds follow, each after a core reset. Both banks are handed over and
       the core is enabled at an even count. ``hresetn`` is low for 8 ``hclk`` cycles, and 20
       cycles after the release bank 0 is written and handed over again, header 0 is pushed
       and ``SYMBOL_INDEX`` 0 and ``CTRL.ENABLE`` are written. In four rounds ``hresetn``
       comes 4 cycles after the last sample of an open frame with 2,100, 2,100, 3,000 and
       3,900 kept samples, and the next strobe comes 112, 3,096, 1,096 and 6,096 cycles after
       the last write. In the other four a whole symbol is in the transform, ``hresetn``
       comes 10, 1,000, 2,500 and 4,000 cycles after its last sample, and the next strobe
       112, 3,096, 112 and 3,096 cycles after the last write. A strobe at 112 cycles is asked
       for at 96 and waits for the header's 110 ns (`Stimulus rules`_). In each round the new
       symbol is sent bit-exact with count 0, header 0 and bank 0, nothing of the earlier
       symbol is sent, and counters, ``STATUS``, ``BANK`` and ``CORE_STATE`` are read.
     - Clocks and resets (``hresetn`` low, seen in the core domain, with and without a
       message in flight, with a frame open, with a symbol in the transform), Concurrent
       requests (first access after ``hresetn`` rises), Framing (first strobe after
       ``CTRL.ENABLE``), Descriptor banks (bank handed over after ``hresetn``)
   * - ``ahb``
     - Reset values of every register, IDLE and BUSY without wait states, write and read
       back, nine back-to-back transfers, byte and halfword accesses, unaligned and unmapped
       addresses, a push with ``ahb_hready`` held low by another slave for three cycles, a
       full header queue, a descriptor write to a core-owned bank, descriptor reads while the
       core reads the bank. Writes and reads of branch 1's addresses get ERROR, and branch 0's
       registers keep their values. ``HALVING`` written during a symbol applies from the next
       one. Skipped sections (``numPrb`` 0, past PRB 263, source 3, the absent branch, a
       branch without a buffer) and a message with no remaining section. The second symbol
       walks a full bank of 64 short sections, in which a skipped section closes a message and
       the end of the bank closes the last one, while the bank is read 384 times over AHB.
       ``CTRL.ENABLE`` cleared during that symbol, which is still sent, after which a strobe
       is ignored and takes no header. After a core reset, ``hresetn`` comes while ``tready``
       holds the last 8 of 234 beats of the first of a symbol's four messages, and
       ``tready`` rises 1,000 cycles later. ``BANK`` shows the bank as the core's meanwhile,
       the message ends at its stated length, and no other message comes in 3,000 cycles.
       This is repeated with ``tready`` holding the last 4, 5 and 6 beats and ``hresetn``
       shortly after the hold begins. Every PRB of the message is then either the symbol's
       data or a zero PRB, and none mixes the two.
     - Registers, Descriptor format (skipped sections, absent branch, full bank),
       Concurrent requests (write to a core-owned bank, full queue, back-to-back
       configuration writes, descriptor read while the core reads), Framing
       (``CTRL.ENABLE`` cleared), Main transform (``HALVING`` sampled at the first kept
       sample), Clocks and resets (``hresetn`` seen in the core domain with a message's last
       beats held)
   * - ``overrun``
     - Three symbols at one sample a cycle. ``tready`` falls during the first message of the
       first symbol and rises once ``STATUS.OVERRUN`` reads 1. That message ends with zero
       PRBs at its stated length, the symbol's other messages are dropped and the second
       symbol is sent bit-exact. The third symbol finds its bank with the processor.
       ``CNT_OVERRUN``, ``CNT_NO_BANK``, ``STATUS``, ``ahb_irq``. After a core reset, the same
       with four messages a symbol and ``tready`` low for 20,000 cycles from the last 8 of the
       first message's 234 beats, so that the third symbol's first bin leaves the transform
       meanwhile. That message ends at its stated length, the symbol's other three are
       dropped and the second symbol is sent bit-exact. This is repeated with ``tready`` low
       from the last 5 beats, and every PRB of that message is then either data or a zero PRB.
       It is repeated twice more with ``tready`` low from the last 2 beats and from the last
       beat. The packer has then taken the header of the symbol's second message behind the
       held beats, and that message is dropped at the cut, with nothing of it sent, and the
       second symbol's first message takes its sequence number.
     - Overrun (also with a message's last beats held, and with a later message held behind
       them), Concurrent requests (``tready`` low for any length), Descriptor banks (no bank)
   * - ``backpressure``
     - Five symbols at one sample a cycle with random ``tready`` (35% to 78% high, held for 1
       to 40 cycles). Bit-exact. After a core reset, seven symbols at the carrier's pace with
       ``tready`` low for 70,000 cycles from the first symbol's 11th beat. That message ends
       with zero PRBs at its stated length and nothing else of the seven is sent. The first
       bins of the third to the seventh symbols each find the previous symbol waiting for the
       store (five overruns), and the last two symbols find their banks with the processor.
       Two more symbols are then sent bit-exact. ``CNT_OVERRUN``, ``CNT_NO_BANK``, ``BANK``,
       ``STATUS``.
     - Timing (beats wait unchanged), Overrun (a stall of seven symbols), Concurrent requests
       (``tready`` low for any length), Descriptor banks (turns after a stall)
   * - ``fullscale``
     - Clipped traffic and a full-scale square wave (counts 55 and 0) with ``HALVING`` 0x000
       then 0x9C3, ``PRACH_HALVING`` 0x00, phase factors with parts near -2 and 2, and a PRACH
       occasion. Then four shaped symbols (counts 1 to 4) with ``HALVING`` 0x03F and the phase
       factor (16384, 0). Bit-exact through every saturation and exponent.
     - Arithmetic (``sat15`` in every stage, the multiplications, the PRACH branch, block
       floating point at every exponent)
   * - ``prach``
     - Five symbols at one sample a cycle, counts 30 to 34. Branch 0 runs two occasions in
       turn, from counts 30 and 32, each of five repetitions with its own ``PRACH_FREQ``, so
       that the second repetition ends with the next symbol. That symbol's PRACH section is
       stopped by ``tready`` at its third beat, and traffic without strobes then carries the
       last three repetitions. The third completes during the section, the fourth waits for
       the buffer and the fifth is transformed before ``tready`` rises. A start at count 31
       with new settings while the first occasion runs is ignored. The last symbol sends the
       newest buffer, and its second message opens with a section naming branch 1, which is
       skipped while the rest of the message is sent. Bit-exact, counters, ``STATUS``.
       ``CNT_PRACH`` counts all ten repetitions, since a repetition held by a section is
       written once the hold ends and counted.
     - PRACH (repetitions, a buffer held by sections, a start while the occasion runs, a new
       occasion after one ends), Descriptor format (absent branch), Concurrent requests
       (PRACH start while the occasion runs, buffer completed while a section reads)
   * - ``wrap``
     - Counts 54 to 4 at one sample a cycle. Strobe 55 comes early in symbol 54 and strobe 0
       during the padding, so the two dropped symbols take counts across the wrap. None of
       54, 55 and 0 has a header or a bank, and 1 is sent once their turns have passed.
       A header with ``slotId`` 11 and ``symbolId`` 45 (index 87) is stale by 23 at count 54.
       Symbol 2 is one sample short, so strobe 3 falls on its last kept sample and pads it by
       one sample, and strobe 4 starts a frame in the next cycle while the header decision of
       3 is still open. A header with ``slotId`` 11 and ``symbolId`` 54 (index 96) is stale
       by 19 at count 3. Symbol 4 walks a full bank whose last message, closed by the end of
       the bank, has only skipped sections. Symbols 1 and 4 bit-exact, counters, ``STATUS``,
       ``CORE_STATE``.
     - Framing (early strobe on the last kept sample, strobe while padding, count 55 to 0),
       Symbol headers (stale, ``symbolId`` above 13, empty queue), Descriptor banks (no bank),
       Descriptor format (full bank, message with no remaining section)
   * - ``bursts``
     - Five symbols at one sample a cycle, counts 54 to 2, each cut into 46 bursts at points
       drawn from a fixed seed. Nine cuts fall in a symbol's last 256 samples and three of
       them in its last 16. The idle cycles of each symbol are split at random among its
       gaps, so every strobe comes 10,045 cycles after the previous one and the samples fill
       44% of the cycles (46% for count 0 with its 544-sample prefix). Banks are reloaded
       and headers pushed during traffic, and a late step fails the run. Bit-exact and within
       12,000 cycles, counters, ``STATUS``, ``CORE_STATE``.
     - Sample input (bursts at the average rate), Timing (carrier's rate in bursts), Main
       transform

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - rule
   * - stream content
     - Every byte of every message as the model gives it, ``tkeep`` as ``2^n - 1`` on the
       last beat and all ones elsewhere, ``tlast`` at the stated length. A message marked as
       cut may carry zero PRBs (28 zero bytes), and once one is seen every later PRB of the
       message must be zero.
   * - stream protocol
     - ``m_axis_tvalid`` is not withdrawn and ``tdata``, ``tkeep`` and ``tlast`` do not change
       while stalled. ``tkeep`` is contiguous from lane 0. ``m_axis_tvalid`` is low from the
       fourth cycle of a core reset.
   * - AHB protocol
     - Outside a data phase ``ahb_hreadyout`` is high and ``ahb_hresp`` low. An ERROR
       response is exactly two cycles, the first with ``ahb_hreadyout`` low. From the second
       cycle of ``hresetn``, ``ahb_hreadyout`` is high and ``ahb_irq`` low.
   * - AHB responses
     - Each transfer gets the response that the model gives. Class *reg* transfers, IDLE and
       BUSY take no wait state, and every transfer completes within 4,000 ``hclk`` cycles.
   * - deadline
     - With ``tready`` high, a symbol's last message ends within 12,000 cycles of its last
       sample.
   * - scan
     - ``scan_out`` is 0 while ``scan_mode`` is 0.

Stimulus rules
--------------

The model is untimed, so a run is built to keep every outcome independent of the design's
latency.

* Every header is in the queue, and every bank handed over, at least 110 ns before the strobe
  that needs it. At the carrier's pace and in ``bursts`` a late step fails the run. Otherwise
  at one sample a cycle the front end waits in steps of eight cycles, which keeps the phase of
  the gap. In ``wrap`` the banks of symbols 1 and 4 are handed over only once ``CNT_NO_BANK``
  shows the turns of the symbols before them, which for symbol 4 is after its strobe but long
  before its own turn. The banks of symbols 25 and 26 of ``strobes`` are handed over in the
  same way. In ``backpressure`` the banks of the two symbols after the stall are handed over
  2,000 cycles after the cut message has ended, since the turns of the stalled symbols follow
  that end.
* A symbol's sections from a PRACH branch are placed only where no buffer of that branch
  completes within 12,000 cycles after the symbol's last sample. The held sections of
  ``prach`` are the exception, and the samples of their later repetitions are sent only once
  the section has started.
* A strobe that finds its bank still held for an earlier symbol in the same bank is given
  no hand-over, and a strobe during padding comes well inside the padding.
* Final registers are read once the stream is complete and, in ``overrun`` and after the
  stall of ``backpressure``, after 8,000 quiet cycles.
* The second ``hresetn`` of ``ahb_reset`` comes 4,800 cycles after the symbol's last sample.
  It must precede the symbol's first message on the stream, which leaves after the scan of
  the skipped messages. In the present design the scan runs from about 4,500 to 5,100
  cycles after the last sample, and the reset lands inside it only while the design keeps
  that latency.

Figures
-------

The ``workload`` run prints two figures. ``symbol_cycles`` is the mean number of cycles
between the ends of successive symbols' last messages. The four symbols carry equal loads,
so it follows the input pace of 10,034 cycles a symbol while the design keeps up.
``deadline_cycles`` is the largest number of cycles from a symbol's last sample to the end of
its last message.

Case files
----------

``python3 tests/gen_cases.py`` needs Python 3 and numpy only, and rewrites every file below.
The first line of each file names the command. Words are hexadecimal, one a line, for
``$readmemh``. The cases follow the model's ``PRACH_BRANCHES``, which must equal the build's
(1), because the registers of an absent branch are expected to answer ERROR and its sections
to be skipped.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - content
   * - ``samples.hex``
     - Sample pool shared by all runs, I in bits 31:16 and Q in 15:0, at most 65,536 samples.
       Six OFDM symbols of 16-QAM on the 264 PRBs at about -15 dBFS (the first with a
       544-sample prefix), a clipped symbol, a full-scale square wave with a 544-sample prefix,
       6,000 noise samples and four shaped symbols (see `Shaped symbols`_).
   * - ``RUN_script.hex``
     - Steps, 160 bits each, ending with END.
   * - ``RUN_fe.hex``
     - Front-end entries, 80 bits each, ending with a word whose top byte is 0xFF.
   * - ``RUN_out.hex``
     - Expected messages, 68 bits a word, ending with tag 0xF.

A step holds the operation in bits 159:152, flags in 151:128 and four operands ``a`` (127:96),
``b`` (95:64), ``c`` (63:32) and ``d`` (31:0).

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - code
     - step
     - operands
   * - 0x01
     - write
     - ``a`` address, ``b`` data
   * - 0x02
     - read
     - ``a`` address, ``b`` expected data, ``c`` mask, ``d`` accepted alternative
   * - 0x03
     - poll
     - read ``a`` until ``data & c`` equals ``b`` (or differs, with flag 16), ``d`` time-out
       in ``hclk`` cycles
   * - 0x04
     - mark
     - ``a`` step number that front-end entries wait for
   * - 0x05
     - start front end
     - entries ``a`` to ``b``, the first sample ``c`` cycles after the step plus the first
       entry's idle cycles (128 when ``c`` is 0)
   * - 0x06
     - wait for front end
     - entry ``a`` has sent ``b`` samples, ``d`` time-out in ``core_clk`` cycles
   * - 0x07
     - wait
     - ``a`` ``core_clk`` cycles, or ``hclk`` cycles with flag 0
   * - 0x08
     - wait for stream
     - message ``a`` has received ``b`` beats, ``d`` time-out
   * - 0x09
     - core reset
     - ``core_rst_n`` low for ``a`` cycles, the checker skips to message group ``b``,
       ``scan_mode`` high from the assertion until 8 cycles after the release when ``c`` is 1.
       With flag 0, ``a`` counts ``hclk`` cycles and the next step starts at the assertion
   * - 0x0A
     - AHB reset
     - ``hresetn`` low for ``a`` ``hclk`` cycles, the next step starts in the first cycle
       after the release
   * - 0x0B
     - ``tready``
     - ``a`` mode (0 high, 1 low, 2 random, 3 low from beat ``d`` of message ``c``, 4 as 3
       for ``b`` cycles), ``b[7:0]`` chance of high in 256, ``b[15:8]`` cycles each choice is
       held
   * - 0x0C
     - check ``ahb_irq``
     - ``a`` level
   * - 0x0D
     - check quiet
     - no ``m_axis_tvalid`` for ``a`` cycles
   * - 0x0E
     - wait for the end
     - front end idle and ``b`` messages received, ``a`` time-out
   * - 0x0F
     - IDLE transfer
     - BUSY with flag 18
   * - 0x10
     - core clock
     - ``core_clk`` stopped low while ``a`` is 1, running while ``a`` is 0
   * - 0x7F
     - end
     - prints the figures with flag 0

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - flag
     - meaning for transfers
   * - 0
     - ERROR expected
   * - 1
     - no wait state allowed
   * - 4:2
     - ``hsize``
   * - 7
     - the next step follows back to back
   * - 8
     - compare the read data
   * - 9
     - ``d`` is also accepted
   * - 15:12
     - cycles with ``ahb_hready`` held low before the address is taken
   * - 17
     - poll retries after an ERROR

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - front-end entry
   * - 23:0
     - first sample in the pool
   * - 39:24
     - number of samples
   * - 47:40
     - flags: 0 strobe on the first sample, 1 carrier's pace, 2 wait for the mark
   * - 71:48
     - idle cycles before the first sample
   * - 79:72
     - mark that must be done at least 110 ns before the first sample

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - expected stream word
   * - 67:64
     - tag: 1 message record, 0 beat, 0xF end
   * - 63:0
     - beat: eight bytes, the first on bits 7:0
   * - 31:0
     - record: message length in bytes
   * - 39:32
     - record: group, skipped to at a core reset
   * - 47:40
     - record: front-end entry holding the symbol's last sample
   * - 55:48
     - record flags: 0 may be cut, 1 must be cut, 2 last message of its symbol,
       3 held to the deadline

Shaped symbols
~~~~~~~~~~~~~~

The four shaped symbols are built in the frequency domain for ``HALVING`` 0x03F and the phase
factor (16384, 0). In symbol ``s``, PRB ``p`` has the combination ``k = (4p + s) mod 168``.
For ``k < 144``, value ``k mod 24`` of the PRB (I before Q of each resource element) lies in
the range of exponent ``e = 1 + k div 24`` and the 23 others stay below ``2^(7+e)``. For
``k >= 144`` every value is below 256. The dominant value is placed ``6 + 2^(1+e)`` LSB inside
the lower or the upper edge of its range, with either sign. Over the four symbols any 42
consecutive PRBs therefore take every pair of value position and exponent 1 to 6. The floors
of the transform move each bin by a few LSB, so the generator corrects the planned bins against
the model and keeps the body with the fewest PRBs off plan. In the present pool every PRB
follows the plan.

Mutation testing
----------------

Sign-off's mutant check on commit 0fceed8 (``signoff run signoff/ulfe.toml --only
lock,design,bench,mutants,coverage -j 4``, ``signoff`` 1.6d) catches 28 of the 30 mutants
drawn over all modules and 17 of the 20 drawn in control logic, above the bars of 26 and 14.
Two mutants of the first draw and one of the second were proved equivalent and redrawn. The
survivors are 3, 25, 101, 103 and 107. The same check in run 15's sign-off, on the case files
with the rounds of release 1.3 in ``ahb``, ``overrun`` and ``ahb_reset``, gave the same five
survivors. So did ``signoff run signoff/ulfe.toml --only mutants -j 8`` on the case files
with the two rounds of ``overrun`` for the packer's count (`The packer's message count`_),
28 of 30 and 17 of 20 caught. The traces and probes below were taken on the case files
before the rounds of release 1.3 and were not repeated on them.

Mutants 3 and 25 are the same mutations as the earlier survivors 2 and 25, and 103 is the
earlier 104. Mutants 101 and 107 are new and lie in the walk and in the run logic of the
section unit. The earlier survivor 94 (the clear of ``record_drops_taken``) is not in this
draw.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - mutant
     - change
     - note
   * - 3
     - ``rtl/ulfe_fft_arbiter.sv:41``, ``!(|urgent)`` inverted in the pointer of the
       ``u_dl1`` arbiter
     - The pointer then moves only on urgent grants, so the other requests are served in a
       fixed order instead of in turn. The longest wait for the port rises, but no load was
       found that is served outside its window. Cycle-identical in all twelve runs. Not
       caught, and no run added: see `Survivors without a run`_.
   * - 25
     - ``rtl/ulfe_reset_sync.sv:21``, ``stage1_n`` stuck at 1 at the D pin of ``u_stage2``
     - The synchronized reset is released one ``core_clk`` cycle earlier. The core is
       disabled after the release and takes nothing until a write that the AHB side serves
       only once it has seen the release, so at most the first served core access moves by
       one ``hclk`` cycle. The Interface bounds that cycle but does not fix it. The second
       stage is there for metastability, which simulation does not show. Cycle-identical in
       all twelve runs. Not caught, and no run added: see `Survivors without a run`_.
   * - 101
     - ``rtl/ulfe_section_walk.sv:262``, the ``if (start)`` condition stuck at 1 in the
       logic of ``complete``
     - ``complete`` then takes ``prach_complete`` in every idle cycle of the walk and not
       only at the start, so it holds the same value throughout a walk. Cycle-identical in
       all twelve runs. Equivalent: see `Equivalent survivors`_.
   * - 103
     - ``rtl/ulfe_section_walk.sv:308``, the ``W_EMIT`` arm of ``scan_hit`` stuck at 0
     - ``scan_hit`` then stays set when the walk moves from an emitted message to the next
       scan, which starts one cycle later through the restart branch. Every run carries the
       same bytes in the same order. In ``ahb`` the descriptor reads made during the walk of
       the full bank take other wait states from 17.93 us on, since read-back reads use the
       cycles that the walk leaves free, and the message of the run's last ``hresetn`` step
       leaves 14 core cycles later. The Interface leaves both open. Not caught.
   * - 107
     - ``rtl/ulfe_section.sv:230``, ``second_pending`` stuck at 0 in ``turn_open``
     - The next turn would then no longer wait for the second bank return of a run that
       returns both banks. ``spacing`` is set by the run's turn in the same cycle as
       ``second_pending``, so ``turn_open`` is low whenever ``second_pending`` is high.
       Cycle-identical in all twelve runs. Equivalent: see `Equivalent survivors`_.

Each survivor was applied by hand as a patch in ``tests/mutants``.
``tests/mutants/run.sh NAME [PATCH...]`` copies ``rtl/`` to ``/tmp/ulfe_mutants/NAME``, or
below ``ULFE_SCRATCH``, which may lie outside the repository or in its ``build`` folder, and
applies the patches. It then builds the bench with Verilator from the project's own files
(the RTL, its macro models, the cell models in ``tb/cells`` and the testbench), with the RTL's
own assertions on, and runs it. This is a build of its own, not sign-off's. Each command below
but the last printed ``BENCH PASS`` in all twelve runs, and no assertion fired. For the comparison, a
scratch copy of each top, not kept in the tree, also printed every stream handshake and every
change of ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_irq``, and each mutant's trace was
compared with the unchanged RTL's.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - command
     - result
   * - ``tests/mutants/run.sh unchanged``
     - 12 of 12 ``BENCH PASS``
   * - ``tests/mutants/run.sh m3 tests/mutants/m3_dl1_pointer.patch``
     - 12 of 12 ``BENCH PASS``, not caught
   * - ``tests/mutants/run.sh m25 tests/mutants/m25_reset_stage1.patch``
     - 12 of 12 ``BENCH PASS``, not caught
   * - ``tests/mutants/run.sh m101 tests/mutants/m101_idle_complete.patch``
     - 12 of 12 ``BENCH PASS``, not caught
   * - ``tests/mutants/run.sh m103 tests/mutants/m103_emit_scan_hit.patch``
     - 12 of 12 ``BENCH PASS``, not caught
   * - ``tests/mutants/run.sh m107 tests/mutants/m107_second_pending.patch``
     - 12 of 12 ``BENCH PASS``, not caught
   * - ``tests/mutants/run.sh packer tests/mutants/packer_messages_kept.patch``
     - 11 of 12 ``BENCH PASS``; ``overrun`` fails (`The packer's message count`_), caught

The rows of mutants 3 to 107 were run on the case files before the rounds of release 1.3
and before the two rounds of ``overrun`` below, and were not run again. The rows of the
unchanged RTL and of the packer's count were run on the present case files.

The packer's message count
~~~~~~~~~~~~~~~~~~~~~~~~~~

A fault outside sign-off's draw, the update of ``messages`` at ``rtl/ulfe_packer.sv:125``
removed (``tests/mutants/packer_messages_kept.patch``), passed every run up to commit
558b30c. The count then stays 0, so a cut never finds a later message held: the packer
neither drops it nor uses its sequence number again, and goes on taking its items to its
last one. With ``tests/mutants/run.sh``, ``overrun`` on the case files of 558b30c passed
with it, as did the eleven other runs, whose case files are unchanged. The held tails of
``overrun`` and ``ahb`` there hold 4 to 8 beats, and the packer takes no item behind a
message's last bytes while they wait in the pending bytes, so no later message is held at
those cuts. A probe (below) saw this at the three earlier cuts of ``overrun``; the cuts of
``ahb`` were not probed. The two rounds of ``overrun`` with the last 2 beats and the last
beat held cut in that state. With the fault the run fails at the first of them with ``message 14
(seq 1) byte 5: got 21, expected 30``: the cut symbol's second message (eAxC ID 0x0821) is
sent where the second symbol's first (0x0830) is due. A scratch case set holding only the
round with the last beat held, not kept, failed at the same message, so each round catches
the fault alone. A scratch copy of the packer that printed its state at each cut, also not
kept, counted two messages at both cuts and one at the three earlier ones. With 2 beats held
the message's last beat waits in the spare beat and the later header in the pending bytes;
with 1 beat held the last beat is offered and the spare beat holds the later message's first
beat. The pending bytes and the spare beat are thus each dropped once.

Equivalent survivors
~~~~~~~~~~~~~~~~~~~~

Mutants 101 and 107 change no output under any inputs once a reset has acted, so no run can
catch them. Neither is equivalent as logic of a single cycle, only over the states that a
reset leads to. SymbiYosys proves each by induction on the unit alone, with the unit's inputs
free, run from the repository's root:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - command
     - result
   * - ``sby -f -d build/m101_proof tests/mutants/m101_proof.sby``
     - PASS, proof by k-induction
   * - ``sby -f -d build/m107_proof tests/mutants/m107_proof.sby``
     - PASS, proof by k-induction

Mutant 101 (``complete`` taken in every idle cycle)
  ``complete`` keeps ``prach_complete`` from the start of the walk, and decides whether a
  section of a PRACH source is skipped. It enters only ``entry_ok``, whose registered value
  ``section_ok`` is used only at the check of an entry read by a scan or an emit. Such reads
  are issued in ``W_SCAN`` and ``W_EMIT`` only, and the walk returns to ``W_IDLE`` only once
  none of them is left in its read pipeline. The proof binds to ``ulfe_section_walk`` a copy
  of ``complete`` that is loaded as the mutant loads it, and proves three properties: no scan
  or emit read is in the pipeline while the walk is idle, the copy equals ``complete`` while
  the walk is busy, and it equals ``complete`` whenever an entry of a scan or an emit is
  checked. ``start`` is free, so this holds for any order of turns. A scratch copy whose walk
  leaves ``W_STOP`` without waiting for its reads fails the proof at step 4.

Mutant 107 (next turn not held for a run's second bank return)
  A run whose first and second banks are both the core's at its turn returns them in two
  consecutive cycles (``second_pending``). The case that could show the mutant is such a run
  followed by a frame whose turn is due at once. The run's turn sets ``spacing`` and
  ``second_pending`` together, and ``second_pending`` sets ``spacing`` again, so ``turn_open``
  stays low in the two cycles after the run's turn, with or without the mutant's term. The
  proof cuts out the section's instances, whose outputs become free, removes the section's own
  assertions, which hold only with the rest of the core around it, and proves that
  ``turn_open`` equals the mutant's ``state == S_IDLE && !spacing`` in every cycle after a
  reset. A scratch copy in which the run's turn does not set ``spacing`` fails the proof at
  step 3. In the bench only ``strobes`` has runs that return both banks, three of them, and a
  scratch probe found nothing waiting for a turn within 9,034 cycles of such a return.

Survivors without a run
~~~~~~~~~~~~~~~~~~~~~~~

Mutants 3 and 25 were checked against what the Specification and the Interface require.
For neither do the documents fix a behaviour at the ports that the mutant breaks, that the
design otherwise keeps, and that a run can reach without fixing a latency that no document
gives. So no run and no check was added for them, and both remain survivors.

No check inside the design was written either. Sign-off's design check ``bench/inside``
refuses any ``dut.`` reference and any ``bind`` in the bench's preprocessed text. ``gatesim``
builds the same bench files, with the same defines, around the flat netlist. Its module
``ulfe`` holds no ``u_fft`` or ``u_section``, so such a reference would not elaborate there,
and no define tells the RTL build from the netlist build. An assertion behind a define that
only a build by hand sets would pass both checks, but it would never run in sign-off and
would catch no mutant there.

Mutant 3 (``u_dl1`` served in a fixed order)
  The Specification (Transform delay lines) says that "a round-robin arbiter serves each
  macro's single port". It also says that the drain's reads are never refused and that
  input-paced accesses wait at most five cycles in their windows. The Interface says nothing
  of the order of access. It requires the bit-exact transform for samples at up to one a
  cycle, in any bursts (Sample input, Main transform). The order of service is not seen at
  the ports. An access outside its window is: at one sample a cycle, a read granted after
  more than five cycles of waiting leaves the read register stale at the next word
  (``read_in_time``), and a write still waiting at its stage's next write loses a word
  (``write_in_time``). Either corrupts bins and fails the bit-exact check of every run. So
  the ports see the windows and not the order, and the order itself can be checked only
  inside the design, which the bench may not do.

  Does the mutant keep the windows? Round robin bounds a wait by the five other ports, each
  served at most once ahead of the waiting one. A fixed order gives no such bound, since a
  port that was served late may ask again before a lower port is served. With the mutant a
  port asked again two cycles after its grant (three without the mutant), so the bound is
  not proved for the mutant. ``PROBE=1`` adds ``tests/mutants/arbiter_probe.svh`` to the
  arbiters of the scratch copy, and each run then prints the longest wait of a request that
  is not urgent, for each port of ``u_dl1``. The longest waits, in cycles:

  .. list-table::
     :header-rows: 1
     :widths: 40 30 30

     * - case sets
       - unchanged, read and write
       - mutant, read and write
     * - the eleven runs without ``bursts``
       - 2, 4
       - 3, 5
     * - 271 jitter sets
       - 4, 4
       - 4, 5

  The jitter sets come from ``python3 tests/mutants/jitter.py /tmp/ulfe_jit 1 2 ... 120`` and
  ``python3 tests/mutants/jitter.py /tmp/ulfe_jit --dense 1000 1001 ... 1150``. They were run
  as ``PROBE=1 CASES=/tmp/ulfe_jit TESTS="jit1 ..." tests/mutants/run.sh NAME [PATCH]``. Each
  set cuts symbols at one sample a cycle into bursts, at 28 or 60 random points, with 1 to 7
  or 1 to 3 idle cycles. This moves the input-paced stage against the drain-paced ones. All
  271 sets passed bit-exact with and without the mutant, and no window assertion fired. At one
  sample a cycle, a read may wait five cycles and a write seven, and gaps only widen both.
  Together with the earlier 170 patterns, no load was found that the mutant serves outside a
  window. A run that catches it would therefore have to check the round-robin order, which
  is internal. Not caught, and not proved for every load.


Mutant 25 (reset released after one synchronizer stage)
  The Specification (Clocks, resets and modes) routes ``core_rst_n`` through
  ``ulfe_reset_sync``, with asynchronous assertion and a two-stage release. It states that
  each domain's reset reaches the other through ``ulfe_sync``, which is two flops (Units,
  Crossings). The Interface requires this of a core reset:

  - ``m_axis_tvalid`` is low until after the release.
  - Core-class accesses end with ERROR from the assertion until the AHB domain has seen the
    release. The Concurrent requests table adds that this is "at most 4 ``hclk`` cycles
    after it reaches the synchronizer", after which they are served normally.
  - The core stays disabled until ``SYMBOL_INDEX`` and ``CTRL.ENABLE`` are written.

  With the mutant, ``sync_rst_n`` rises after one ``core_clk`` edge instead of two. No output
  of the core reaches a port before the processor enables it, and the AHB side serves that
  write only once it has seen the release. So the ports can see only the ``hclk`` cycle in
  which core accesses start to be served. The documents bound that cycle from above, by four
  ``hclk`` cycles. From below, they bound it only by the chain they describe: two
  ``core_clk`` edges in ``ulfe_reset_sync``, then the two ``hclk`` flops of ``ulfe_sync``.
  Between these lies ``reset_hold`` of ``ulfe_regs_core``, which is set with the core reset
  and cleared on a ``core_clk`` edge once the AHB side has acknowledged it. The Specification
  names it, but no document gives the cycle of its release. With the mutant,
  the release reaches ``ulfe_sync`` after two ``core_clk`` edges, exactly the documented lower
  bound. A check of what the documents fix therefore passes with the mutant too. Only a check
  that pins ``reset_hold``'s cycle could fail on it. The purpose of the second stage is the
  metastability of the release, which a simulation without delays does not show. Not caught,
  and within the documents at the ports.

Not covered
-----------

The runs do not place two requests in the same cycle where the Concurrent requests section
defines the order (``HDR_PUSH`` with a pop, ``BANK`` with a return, ``STATUS`` W1C with an
event), because the bench cannot aim at the core's cycle.

The rounds of ``ahb_reset`` pair the open frame's length with the strobe's delay after the
last write, and the reset's delay after a symbol's last sample with the strobe's delay, four
ways each. Other pairs, such as 3,000 kept samples with the strobe at 112 cycles or a reset
1,000 cycles after the last sample with the strobe at 112 cycles, are not run. A cut of a
two-PRB message across an overrun is not run with random ``tready``, and no run covers
``PRACH_BRANCHES`` 2, since the bench is built with the block's default of 1. No run cuts a
symbol in the cycles after the packer has taken a message's header onto an idle stream and
before its first beat is offered, where the header is dropped and its sequence number used
again; the bench cannot aim at those cycles. A later message held behind an AHB reset's cut
is not run either: the held tails of ``ahb`` hold 4 to 8 beats.

A bank that the core took on its own after a reset would show only when a symbol of that
bank has its turn. This is checked after a core reset alone (``core_reset``, count 29). A copy
of the RTL whose core clears its copies of the hand-over toggles at a reset of either domain
sends that symbol and fails the run (``message 2 (seq 0) byte 11: got 81, expected 82``). It
is not checked after an AHB reset alone.

Known differences
-----------------

A symbol that sends nothing joins a run at once, and a later symbol of a bank that the run
already names is counted in ``CNT_NO_BANK`` when it joins (Specification, Unit interfaces).
The run's turn, which returns its banks, waits until the symbol before it has ended. While
``tready`` holds a cut message, ``CNT_NO_BANK`` therefore counts later symbols before the
banks of the symbols ahead of them have been returned, which happens only once the cut
message has ended. The Interface (Descriptor banks) checks ownership at each symbol's turn in
strobe order. A processor that hands a bank over once ``CNT_NO_BANK`` shows the turns ahead
of it, as the stimulus rules do in ``wrap`` and ``strobes``, may during a stall find the bank
still the core's, and its write then has no effect. This was not simulated, and no run
catches it, because no run reads ``CNT_NO_BANK`` or hands a bank over during a stall.

The transform's RTL assertions (arbiter, drain and write windows) are silent until the first
reset has acted since commit 0290861. With random initial values, 20 seeds gave 25 assertion
failures at time 0 before that change and none after it, and a violation forced after reset
still fires. The section FIFO's overflow assertion (``ulfe_section_fifo``) fired at time 0 in
1 of those 20 seeds. Commit 4a5d5aa qualifies it, and the packer's and the section issue's
assertions of the same form, in the same way. The ``workload`` run built by sign-off's bench
class on that commit then passed from random initial values (``+verilator+rand+reset+2``)
with seeds 1 to 20, and no assertion fired.

Not covered yet: a PRACH hold that keeps a result waiting until the second repetition after
it starts (the repetition is then dropped and ``CNT_PRACH`` is one below the model, which
cannot predict the drop; a stand-alone probe of the PRACH transform in 6,400 cases found every
taken repetition written once and in order), resets of the two domains that overlap only
briefly (probed in 2,241 sequences in two-state simulation, none failing on the RTL of
0290861, but no bench run), and a bench run from random initial values.

One bound of the runs is looser than the documents. After a core reset the runs accept the
first served core access within 16 ``hclk`` cycles of the poll's start, where the Interface
allows at most 4 after the release reaches the synchronizer. The bench cannot see that
moment, and each poll takes three ``hclk`` cycles. After the reset that ``core_reset``
applies while ``core_clk`` is stopped, the poll starts before the release and allows 200
cycles.

``bursts`` gives every symbol 10,045 cycles, where the carrier gives a symbol with the
288-sample prefix 10,034 and count 0 10,620. Its normal symbols therefore come 11 cycles
slower than the carrier's and count 0 comes 575 cycles faster. On commit 4a5d5aa all twelve
runs pass with Verilator, ``bursts`` in 0.7 s with a largest deadline of 5,592 cycles. Every
bank was handed over at least 4,400 cycles before its strobe. The jitter sets of mutant 3
cut symbols more finely (28 or 60 cuts with gaps of 1 to 7 or 1 to 3 cycles) and remain
scratch cases outside the bench.

Gate-level checks
-----------------

Two checks of the project simulate netlists with Icarus Verilog, which is four-state, so
every register starts unknown. Standard cells take the function of the kit's Verilog models,
written out for each threshold voltage flavour from the RVT files without their timing part.
Flop and latch outputs change 10 ps after the clock edge, so that no data races an edge that
reaches another register through zero-delay clock buffers. The macros take the models in
``rtl/macros``. Each check is one command that exits non-zero on any failure, a missing file
or a time-out, and writes into ``build/simcheck``. Each run below took one core, beside a
flow run on the same machine.

Scan shift
~~~~~~~~~~

``tools/scan_shift/run.sh`` checks the routed netlist ``6_final.v``, or the netlist or placed
database (``.odb``, written out by OpenROAD first) named on its command line.

The chains are first traced in the netlist itself. From ``scan_in[k]`` the trace follows the
net through buffers, inverters and any two-input gate whose other input comes from
``scan_en`` or ``scan_mode``, to exactly one ``SI`` pin, and then from that flop's ``QN`` to
the next flop, until it reaches ``scan_out[k]``. Each flop's clock is traced back through
buffers and clock gates to ``core_clk`` or ``hclk``. Where the flow has written
``scan_chains.txt``, the traced chains must equal it flop by flop.

The netlist is then simulated in ``shift`` (Interface, Modes). ``scan_en`` and ``scan_mode``
are high, both clocks run at 10 ns with ``hclk`` 2.5 ns behind ``core_clk``, both resets are
high and the functional inputs idle. Each chain receives its own pattern 1 ns after every
rising edge of its own clock. The pattern alternates in runs of 8 to 23 cycles whose lengths
come from a PRBS-15, so every chain sees both transitions while the netlist does not toggle
in every cycle. ``scan_out[k]`` is sampled on the falling edge, for the length of the longest
chain plus 256 cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - step
     - passes when
   * - trace
     - every step has one successor, the chain ends on its own ``scan_out``, no flop is on two
       chains, all flops of a chain share one clock, every scan flop is on a chain, and every
       cell has a model
   * - stitcher's list
     - the same flops in the same order, on the same clock
   * - shift
     - ``scan_out[k]`` is unknown until edge L, the traced length, and then carries the pattern
       delayed by L cycles, inverted when the chain holds an odd number of inversions (one for
       each flop, plus inverters and inverting gates)

The length is judged from the flops' unknown start. A chain one flop shorter or longer than
traced shows its first known value one edge early or late.

.. list-table::
   :header-rows: 1
   :widths: 24 50 10 16

   * - input
     - chains
     - result
     - time
   * - ``3_3_place_gp.odb``
     - 15 on ``core_clk`` of 1,830 or 1,831 flops, one on ``hclk`` of 455, 27,912 flops in
       all, each ending in the ``scan_mode`` gate
     - pass
     - 298 s
   * - ``3_place.odb``
     - the same, with three and two buffers from design repair on chains 13 and 14
     - pass
     - 299 s
   * - ``6_final.v``
     - not run, the routed netlist did not exist yet
     -
     -

Three copies of the ``3_3_place_gp.odb`` netlist were broken on purpose.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - change
     - outcome
   * - ``SE`` of flop 1,001 of chain 3 tied low
     - Trace and list pass. The shift fails: ``scan_out[3] follows the pattern after 1514
       cycles true, traced 1830 cycles true``.
   * - ``SI`` of flop 901 of chain 5 taken from ``QN`` of flop 401 of chain 7
     - The trace fails on both chains and finds 2,359 flops on no chain, the list differs at
       positions 901 and 402, and the shift fails on chains 5 and 7.
   * - flops 101 and 102 of chain 9 swapped
     - The list fails (``first difference at position 101``). The shift passes, as the chain
       keeps its length.

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

``tools/xcheck/run.sh rtl`` checks the RTL and ``tools/xcheck/run.sh NETLIST`` a netlist.
Icarus cannot read the RTL's array parameters, so the RTL is elaborated by Yosys through
slang, as in synthesis, and written out as word-level Verilog without optimization. An
``if`` then becomes a multiplexer, whose unknown select gives X only in the bits where the
two inputs differ.

The clocks are those of the testbench. Both resets are low from time 0. ``hresetn`` is
released 0.2 ns after the second ``hclk`` edge that follows 24 ``core_clk`` cycles, and
``core_rst_n`` 0.29 ns later. Every input is known: ``fe_valid`` low, ``m_axis_tready``
high, the AHB idle with ``ahb_hready`` high, and ``scan_en`` and ``scan_mode`` low. After
the release the check runs 600 ``core_clk`` cycles, reads ``ID`` once and runs 400 more.
Outputs are sampled on the falling edge of their own clock.

Four access sequences follow this idle one. Each transfer is a word access with an address
phase in the cycle after the previous one's, as a master that keeps its bus busy.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - sequence
     - stimulus
   * - both resets, AHB released first
     - Both resets for 16 ``hclk`` cycles. In the first ``hclk`` cycle after ``hresetn``
       rises, back-to-back writes of ``CTRL`` (1), ``HDR_PUSH`` and ``BANK`` (bank 0), which
       the core's reset refuses. ``core_rst_n`` rises four cycles later, between edges, and
       the three writes come again in the first cycle after it. ``IRQ_ENABLE`` is then set
       to 0xFF and each write still refused is repeated until it is served.
   * - both resets, core released first
     - As above, but ``core_rst_n`` rises 16 ``hclk`` cycles before ``hresetn`` and the
       three writes come in the first cycle after ``hresetn`` rises.
   * - core reset alone
     - An odd number of configuration writes since the last reset of both domains, both
       banks handed over and a header queued, then ``core_rst_n`` for 40 cycles.
   * - AHB reset alone
     - The same, then ``hresetn`` for four cycles.

After the accesses of each sequence, and again 150 ``core_clk`` cycles later, the check reads
``ID``, ``CTRL``, ``SYMBOL_INDEX``, ``HDR_LEVEL``, ``BANK``, ``STATUS``, ``IRQ_ENABLE`` and
``CORE_STATE``, and it writes and reads back a descriptor in each bank that the processor
owns. The counters are read after a reset of both domains or of the core. The sequences with
one reset then write ``SYMBOL_INDEX`` (20) and ``CTRL`` and give one strobe. No header has
been pushed since the reset, and the header queued before it has index 20, so a header that
reached the core on its own would be taken and ``CNT_HDR_MISSING`` would not count the
strobe.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - output
     - rule
   * - ``m_axis_tvalid``
     - low during ``core_rst_n`` as in every testbench run (Checks in every run), and in
       every cycle after the release, since no symbol is completed
   * - ``m_axis_tlast``
     - known while ``m_axis_tvalid`` is high, or in every cycle with ``--strict-tlast``
   * - ``scan_out``
     - 0 after the release
   * - ``ahb_hreadyout``, ``ahb_irq``
     - high and low during ``hresetn`` as in every testbench run
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - known in every cycle after the release, high and low outside a data phase
   * - ``ahb_irq``
     - low in the idle sequence, since ``IRQ_ENABLE`` is 0. Known in every cycle of the
       access sequences, and equal to ``|(STATUS & IRQ_ENABLE)`` after the strobe.
   * - ``ID`` read
     - OKAY with 0x554C4645
   * - transfers
     - ``ahb_hreadyout`` known in every data phase and ``ahb_hresp`` at its end. A transfer
       with an unknown response fails and is not repeated.
   * - register reads
     - No unknown bit. Values as the served writes give them: ``CTRL``, ``SYMBOL_INDEX``,
       ``HDR_LEVEL`` (headers pushed), ``BANK`` (banks handed over), ``STATUS``,
       ``IRQ_ENABLE``, ``CORE_STATE`` bit 8, and bit 9 except after an AHB reset alone. The
       counters read 0 and the descriptor as written.
   * - after a reset alone
     - ``CTRL``, ``BANK`` and ``HDR_LEVEL`` read 0, both descriptor writes are served and
       ``CORE_STATE`` shows the core disabled. After the strobe ``CNT_HDR_MISSING`` counts one
       more, ``CNT_HDR_STALE`` is unchanged, ``HDR_LEVEL`` reads 0 and ``STATUS`` shows
       ``MISSING`` alone, also after the AHB reset alone, which finds the frame of the
       previous sequence's strobe open.
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``ahb_hrdata``
     - unknown bits are counted, not judged

AXI4-Stream reads ``tlast`` only with ``tvalid``. The packer's output register resets to a
low ``tlast`` since commit 71026bd, so ``--strict-tlast`` passes too. The banks as the core
sees them show only at a symbol's turn, which the check does not reach.

The idle sequence alone gave these results before the access sequences were added.

.. list-table::
   :header-rows: 1
   :widths: 26 10 44 20

   * - input
     - result
     - unknown outputs, unknown data bits
     - time
   * - RTL of 71026bd
     - pass
     - none, also with ``--strict-tlast``. Data 64, 0 and 0 bits.
     - 15 s
   * - RTL of e8b2de7
     - pass
     - none, with ``--strict-tlast``
     - 10 s
   * - ``1_2_yosys.v`` of e8b2de7 (run 6)
     - pass
     - none in 1,005 ``core_clk`` and 357 ``hclk`` cycles, also with ``--strict-tlast``.
       Data 64, 0 and 0 bits.
     - 58 s
   * - ``1_synth.v`` of 71026bd
     - pass
     - none in 1,005 ``core_clk`` and 357 ``hclk`` cycles, also with ``--strict-tlast``
     - 72 s
   * - ``1_synth.v`` of 84be184
     - fail
     - ``m_axis_tvalid`` in 992 of 1,005 cycles, from 36.0 ns, 11.4 ns after the release.
       Data 64, 6 and 0 bits.
     - 72 s
   * - ``6_final.v``
     - not run
     - no routed netlist existed
     -
   * - RTL with the reset of ``ahb_irq`` removed
     - fail
     - ``irq x in hresetn cycle 3`` to cycle 9, and ``ahb_irq x`` in the first cycle after
       the release
     - 16 s
   * - ``1_synth.v`` with the ``ahb_irq`` flop holding its value
     - fail
     - as ``1_synth.v`` of 84be184, and ``ahb_irq`` in 357 of 357 ``hclk`` cycles
     - 73 s

The netlist of 84be184 failed because the read-back request toggle, its acknowledge
``read_taken`` and the request kind bit had no reset, so the core saw a read-back request
that is never served in four-state simulation. The RTL's multiplexers hide this wherever
both inputs are equal, and the gates do not. Commit 71026bd clears the three flops while both
domains are in reset. The other crossing toggles (``config_toggle``, ``handover_toggle``,
``queue_write_toggle``, ``return_toggle``, ``status_toggle``) still start unknown in
e8b2de7, and the access sequences show them.

With the access sequences the check gave the results below. Each run took one core beside a
flow run. The broken copies are of the RTL with the clear of the crossing toggles while both
domains are in reset, which was not yet committed when they were run.

.. list-table::
   :header-rows: 1
   :widths: 26 10 44 20

   * - input
     - result
     - failures
     - time
   * - RTL of e8b2de7
     - fail
     - Idle sequence passes. The ``HDR_PUSH`` in the first cycle after ``hresetn`` rises
       gives ``ahb_hreadyout`` and ``ahb_hresp`` unknown at 998 ns. From then on ``CTRL``,
       ``SYMBOL_INDEX``, ``HDR_LEVEL``, ``BANK``, ``STATUS`` and ``CORE_STATE`` read unknown
       bits, descriptor writes and counter reads get unknown responses, ``ahb_irq`` is
       unknown in most cycles, and ``m_axis_tvalid`` is unknown after the strobes.
     - 22 s
   * - ``1_synth.v`` of e8b2de7 (variant ``sp``)
     - fail
     - Idle sequence passes in 1,005 ``core_clk`` and 357 ``hclk`` cycles. The same
       ``HDR_PUSH`` gives ``ahb_hreadyout`` and ``ahb_hresp`` unknown at 998 ns, and the
       first ``CTRL`` write after the core's release gives an unknown ``ahb_hreadyout`` at
       1,015 ns. After the accesses ``CTRL`` and ``BANK`` read one unknown bit each,
       ``HDR_LEVEL`` two, ``STATUS`` eight and ``CORE_STATE`` one (bit 8), and the descriptor write to bank 0 gets
       an unknown response. ``ahb_irq`` is unknown in 218 of 256 ``hclk`` cycles of the
       first access sequence. After each reset alone the counters after the strobe read 32
       unknown bits and ``m_axis_tvalid`` is unknown in 113 cycles after the AHB reset.
       1,415 failures in all.
     - 169 s
   * - broken copy: the core keeps its header queue through an AHB reset alone
     - fail
     - ``CNT_HDR_MISSING after the strobe reads 00000001, expected 00000002``, and
       ``STATUS`` 0x02 without ``MISSING``, as the queued header was taken
     - 23 s
   * - broken copy: the AHB side keeps both banks with the core through a core reset alone
     - fail
     - ``BANK reads 00000003, expected 00000000``, and both descriptor writes get ERROR
     - 29 s

The RTL with that clear, uncommitted at the time, passes every sequence, also with
``--strict-tlast`` (30 s and 19 s). No netlist with the clear has been checked yet, and
``6_final.v`` has not been run.

RTL comparison
~~~~~~~~~~~~~~

Sign-off's ``rtl`` check compares the final netlist with the RTL register by register. On
the clock tree database of run 4 it failed with no real difference behind it (run 4 record),
and commit e8b2de7 changed synthesis and the RTL so that the two sides pair:

- ``flow/synth_arrays.tcl`` maps register arrays (delay lines, ``lane_prb``) to one register
  per word before Yosys infers memories, so their flops keep the array slot's name instead of
  a bit of a packed wide word.
- ``ulfe_packer`` holds ``tkeep`` as one bit per 16-bit unit, since the bytes of a unit are
  always kept together; synthesis had merged the equal pairs.
- ``ulfe_reorder`` takes the lowest lane's select from its pending bit, which synthesis had
  merged with it, and holds section read addresses as a 7-bit row under a constant top bit.
- ``ulfe_bfp`` drives bits 7:3 of the exponent byte as constant zero, where unreset
  registers loaded with the same value on every result stood before; the check starts
  unreset registers at zero, and the random runs never reach those loads.

The bench and the four-state reset check passed on this RTL. The ``rtl`` check passed on the
floorplan database of run 5 (scan flops swapped in, before placement), with 2 of 85,993
compare points resting on random cycles; its result on the routed database is in the run 5
record.

Layout checks
-------------

The project's own layout scripts measure what sign-off does not. Each runs in OpenROAD
through the flow (``make check-outline``, ``check-vt-share``, ``check-slices``,
``check-clock-tree``, all in ``make signoff``) on the routed database, or on the database
that ``LAYOUT_ODB`` names, and exits non-zero on any failure. The clock tree is measured in
one session for each corner, over every register and macro clock pin, from sign-off's SPEF of
that corner where ``make eco-parasitics`` wrote it, else from the flow's SPEF, and from
placement parasitics when ``LAYOUT_SPEF`` is given empty. The floorplan check of the landing
check also traces every scan chain.

Each was run on broken copies of the run 4 clock tree database (written under
``build/layoutcheck``) and failed with these lines:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - broken input
     - failure
   * - die stretched to aspect 1.35
     - ``FAIL die aspect 1.350 exceeds 1.3``
   * - die with a notch
     - ``FAIL the die is no rectangle``
   * - SLVT swapped in for 9% more cells
     - ``SLVT is 33.0% of cells (40015 of 121380), above 32%``
   * - one slice flop moved off its site
     - ``1 of 3300 slice flops left their sites``
   * - slice record missing
     - ``Slice record ... slice_sites.txt is missing``
   * - register file write clock behind eight buffers
     - ``FAIL hclk insertion 432.1 ps exceeds 350 ps at slow``
   * - SPEF without the clock leaves
     - ``FAIL 18 loaded drivers have no or partial parasitics``
   * - SPEF of run 11's build 3 without three nets whose names hold brackets
     - ``FAIL 3 loaded drivers have no or partial parasitics`` (before commit e1a4bc4 the
       check stopped on such a name with FLW-0774, which also failed it)
   * - one scan input cut (floorplan check)
     - ``FAIL scan chains hold 26533 of 27912 scan flops``

The check also prints the earliest and latest clock paths by stage, with the arrival at each
driver's output. ``make clock-parasitics`` writes the estimate that judges a tree on its clock
tree database (``tools/clock_parasitics.tcl``): the flow's placement estimate written as SPEF,
with the resistance of every net that has a routing rule scaled to the rule's M5 width. It
stops when a net with a rule is missing from the estimate. That guard fired once during its
own development, when a count of the scaled nets left out nets whose rule keeps the default
width, and it is not a sign-off check. With ``CLOCK_ESTIMATE=route`` the clock nets are
routed globally alone instead and their capacitance scaled by ``CLOCK_CAP_SCALE``; it stops
when a routed clock net is missing from the placement estimate that it replaces, or when the
database has no clock net. The second guard fired on run 10's synthesized database, whose nets
carry no clock type (``FLW-0792 No clock net found``); the first has not been seen to fire.

On the unbroken database the clock tree check fails for real: ``core_clk`` insertion
640.9 ps and skew 150.4 ps at the slow corner, 418.2 ps and 93.3 ps at the fast corner,
against 350 ps and 80 ps. This is listed as open. On run 8's routed layout after the ECO it
reads 408.1 ps and 90.0 ps at the slow corner and passes at the fast corner (284.7 ps,
65.1 ps).

Hand-off views
--------------

``make views`` writes the hand-off views of the routed macro from ``6_final.odb`` of the
variant into ``build/flow/views``, or into the folder that ``VIEWS`` names. Each OpenROAD
session writes one kind of view, and the Liberty views are written one corner a session,
because with several corners loaded ``write_timing_model`` gives the fast view the slow
clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - written from
   * - ``ulfe.gds``
     - a copy of ``6_final.gds``
   * - ``ulfe.lef``
     - ``write_abstract_lef``, with the obstructions, ``SIZE`` and ``ORIGIN`` written again
       from the die
   * - ``ulfe.v``
     - ``write_verilog`` without tap, filler and decap cells
   * - ``ulfe_func.sdc``, ``ulfe_shift.sdc``
     - each mode's SDC read as the flow reads it after the clock tree, with the driving cells,
       and written by ``write_sdc``, one session each with the slow corner's parasitics
   * - ``ulfe_slow.lib``, ``ulfe_fast.lib``
     - ``write_timing_model``, with the output tables and the supplies written again
   * - ``ulfe_slow.spef``, ``ulfe_fast.spef``
     - a copy of the SPEF that the corner's Liberty view is written with

``VIEWS_SPEF_SLOW`` and ``VIEWS_SPEF_FAST`` name the parasitics of each corner, normally
sign-off's ``SS.spef`` and ``FF.spef``, which ``signoff run signoff/ulfe.toml --only parasitics
-D variant=VARIANT --out DIR`` writes into ``DIR/parasitics``. Without them both corners take
the flow's ``6_final.spef``. ``make check-views`` reads the same two variables.

Abstract
~~~~~~~~

``write_abstract_lef -bloat_occupied_layers`` starts its obstructions at the lowest drawn
shape, which in run 6 left a strip of 0.133 um along the south edge open. The script replaces
them on every layer that the writer obstructs and on every routing layer with a pin. The new
obstructions cover the die from its edges and leave out the pin shapes of that layer, so every
pin stays accessible and nothing else is. ``SIZE`` is the die's size and ``ORIGIN`` the
negated lower-left corner of the die, which is ``0 0`` for this block.

Liberty
~~~~~~~

``write_timing_model`` sets aside the SDC's derates, port delays, output loads and clock
latencies before it measures, but keeps a driving cell on an input, and a driver on a clock
port would count in every arc of that clock. The views are therefore written with
``::ulfe_timing_view`` set, which leaves every input undriven, the clock ports included, and
the check reads the SDC in the same way. The clock source latency is set to zero, so the
clock insertion arcs carry the tree alone.

The model's clock-to-output tables are not used as written. Each is the output driver's own
table indexed by the external load and shifted to the delay measured with the SDC's 5 fF, so
the load was counted twice (run 6: up to 13.97 ps late at 5 fF at the slow corner). The script
keeps every table's indices and replaces its values with flat timing of the routed netlist at
the same corner, without derates. At each load index, that load is set on every output with
``set_load`` (and, where a table is also indexed by the clock's transition, that transition on
the clock ports with ``set_input_transition``), and the latest arrival after the launching
clock edge and the slew at each output are read, rise and fall. ``tools/liberty_outputs.py``
reads the indices from the model and writes the values back. It stops on an output table that
it has no flat value for, and names any flat path that has no arc in the model. The models of
this OpenROAD index the output tables by load alone, so the clock transition has not been
used yet.

Note that ``set_load`` alone does not retime an output in this OpenROAD. The reduced
parasitics of a net keep the port load that the net was first timed with: after ``set_load
1.44`` the buffer that drives ``m_axis_tdata[63]`` still saw a pi model with C1 of 5.145 fF,
and at 5.76 fF the model was dropped and the buffer was timed at the bare port load. The
script therefore reads the parasitics of the 125 nets that drive an output again after every
change of load, from a copy of the corner's SPEF that holds only those nets. Timed this way
in a probe session on run 6, the flat arrival at 5 fF equalled the one that the SDC's own load
gives, to the last digit printed (533.363 ps on ``m_axis_tdata[63]`` at the slow corner).

The same step gives each view a ``voltage_map`` for ``VDD`` at the kit's ``nom_voltage`` of the
corner (0.63 V slow, 0.77 V fast) and for ``VSS`` at 0 V, ``pg_pin`` groups for ``VDD``
(``primary_power``) and ``VSS`` (``primary_ground``) in place of the two input pins, and
``related_power_pin`` and ``related_ground_pin`` on every signal pin. The voltage is read from
the corner's standard cell libraries, which must agree, and must equal the model's own
``nom_voltage``. The model's ``area`` statement gets its missing semicolon. OpenSTA's
``read_liberty`` reads both views without a message.

One Liberty view takes about 5 minutes at two threads, 2 to 2.5 minutes of it for the output
tables, because reading the output nets again recomputes every delay. The whole ``make views``
took 15 min 10 s on run 6 at two threads beside the detailed route of run 7. By the times of
the files that it wrote, the layout session took about 40 s, the two SDC views 2 min 35 s and
2 min 15 s, and the slow and fast Liberty views 5 min 15 s and 4 min 25 s.

Checks
~~~~~~

``make check-views`` compares the hand-off views in ``build/flow/views`` with the routed
database that they are written from, ``6_final.odb`` of the variant, and each Liberty view with
flat timing under the SPEF of its own corner. ``CHECKED_VIEWS``, ``VIEWS_ODB``,
``VIEWS_SPEF_SLOW`` and ``VIEWS_SPEF_FAST`` name other ones. ``tools/check_views.tcl`` runs
through the flow in three OpenROAD sessions at two threads, one for the layout views and one
for each Liberty corner, and each session exits non-zero on any failure. The helper
``tools/check_views.py`` reads the LEF, the GDS (through KLayout's Python module, with the
layer names of the platform's KLayout technology file), the Liberty views and the kit's
``nom_voltage``. It stops at the first statement that it cannot read and the session fails, so
a view is never compared in part. A missing view fails in the same way. Every Liberty arc is
listed with its flat figures in ``check_views_CORNER.rpt`` in the flow's reports folder.

Lengths are compared on the database grid of 1 nm.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - passes when
   * - size
     - the LEF macro and the GDS top cell carry the block's name, the LEF ``SIZE`` equals the
       die, the LEF ``ORIGIN``, where given, is ``0 0``, and the bounding box of the GDS top
       cell equals the die
   * - LEF pins
     - the pins are the database's ports, with the same direction, use, layer and rectangles
   * - GDS pins
     - each port rectangle of the database is a shape on the pin purpose of its layer, no
       other pin shape exists, and a label of the port's name lies on one of its rectangles
   * - obstructions
     - on every routing layer that the GDS draws on or a port uses, the LEF obstructions and
       pins together cover the die
   * - drawn extent
     - the bounding box of each metal layer in the GDS lies under the obstructions and pins of
       that layer
   * - pin access
     - no LEF obstruction overlaps a pin shape of its layer
   * - other views
     - ``ulfe.v``, ``ulfe_func.sdc`` and ``ulfe_shift.sdc`` exist and are not empty

A flat setup or hold value is the largest, over every check that a path from the port
reaches, of the data delay from the port less the capturing clock's latency plus the check's
own setup or hold time. This is what a Liberty setup or hold constraint of a macro states.
The paths start from the SDC's input delays, because the timer times an input without a clock
only under a path delay, and the start does not change the value. Clock-to-output is the
latest arrival at the port after the launching clock edge. Clock insertion is the earliest
arrival at any register clock pin in early timing and the latest in late timing, for each
edge of the clock. The flat timing is taken with the SDC's derates and again without them,
and the views are judged against the timing without derates, which is how they are written.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - passes when
   * - pins
     - the Liberty pins are the database's signal ports with their directions, no supply port
       is listed as a pin, and the clock pins are the SDC's clock ports
   * - supplies
     - every supply port of the database is a ``pg_pin``, ``primary_power`` for a power port
       and ``primary_ground`` for a ground port, whose ``voltage_map`` gives the kit's
       ``nom_voltage`` of the corner or 0 V, no other ``pg_pin`` exists, and the view's
       ``nom_voltage`` is the kit's
   * - parasitics
     - ``ulfe_CORNER.spef`` equals, byte for byte, the SPEF that the flat timing reads
   * - setup, hold
     - every check of the flat timing has an arc, and every arc lies within 0.5 ps of it
   * - clock-to-output
     - every flat path has an arc, and each table read at 5 fF, the output load of the
       Integration notes and the SDC, lies within 2 ps of flat timing
   * - clock insertion
     - ``min_clock_tree_path`` and ``max_clock_tree_path`` lie within 0.5 ps of flat timing

The session also prints, without judging them, the largest difference to the flat timing
with derates for each kind of arc, the arcs of the view that the SDC's exceptions leave
untimed, how far each clock-to-output lies above the earliest flat path, and each table read
at its pin's own capacitance against flat timing at 5 fF.

The check does not compare the netlist or the SDC views, the output transition tables or the
input pin capacitances. The Liberty views and their check cover ``func`` alone, and ``shift``
has an SDC view but no Liberty view.

Results on run 15
~~~~~~~~~~~~~~~~~

``make views FLOW_VARIANT=sp_eco`` wrote the views of run 15's routed layout after its ECO
with sign-off's parasitics of that database, and ``make check-views`` (in
``tools/run_signoff.sh``) passed on them. These views are the released copies in ``views/``
(release 1.3), and sign-off's ``rebuilt`` check compared them with the rebuilt ones (3 of 3
passed).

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
     - -0.13 ps (``m_axis_tdata[39]`` fall)
     - -0.08 ps (``m_axis_tdata[38]`` fall)
   * - clock insertion
     - below 0.001 ps
     - below 0.001 ps
   * - view less signed-off timing with derates (setup, hold, clock-to-output)
     - -27.98, -25.96, -32.05 ps
     - -17.38, -16.98, -18.85 ps

The views give the top's tree ``core_clk`` insertion from 250.6 to 338.3 ps at the slow
corner and from 185.8 to 258.2 ps at the fast, and ``hclk`` from 105.1 to 136.3 ps and from
74.6 to 98.8 ps (rise and fall, without driver or derates).

The check's notes on these views, which it prints without judging them, give these points
for the SoC:

- The views carry no derate. Against the signed-off flat timing they ask up to 28.0 ps less
  setup and 26.0 ps less hold at the slow corner, and give clock-to-output up to 32.1 ps
  earlier. The SoC must derate the macro's arcs itself.
- Each output has one clock-to-output value, from its latest path. The earliest flat path to
  ``ahb_hrdata[12]`` lies 381.7 ps (slow) and 219.3 ps (fast) below the table at 5 fF, so a
  hold check at the SoC sees the latest path.
- The views give ``hresetn`` a hold arc to ``core_clk`` at both corners, which the SDC leaves
  untimed as a crossing from ``hclk``.
- The tables are indexed by the load outside the macro. The ``capacitance`` of an output pin
  is the macro's own wire on that port, up to 4.84 fF in ``ulfe_slow.lib`` on a port with an
  arc (``m_axis_tdata[41]``). Read at each pin's own capacitance, clock-to-output differs
  from flat timing at the SDC's load by up to -13.96 ps at the slow corner and -6.57 ps at
  the fast (``m_axis_tdata[49]`` rise). A timer that adds that capacitance to the net's load
  reads the table later by that share. This was not checked with the SoC's timer.

Broken inputs
~~~~~~~~~~~~~

The check failed with these lines on broken copies of the views. The first group was run on
run 6's views with the check as first committed, under ``build/h_views``. Where a copy reached
them, the failures of the unbroken views came too.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - broken input
     - failure
   * - LEF without the pin ``fe_valid``
     - ``FAIL LEF pins against the database's ports: 1 missing fe_valid, 0 extra``
   * - LEF with ``m_axis_tvalid`` moved 0.864 um north
     - ``FAIL LEF pins differ from the database: m_axis_tvalid shapes {M4 {289.782 107.136
       289.866 107.160}}, database {M4 {289.782 106.272 289.866 106.296}}``
   * - LEF 0.086 um taller and without its M3 obstruction
     - ``FAIL LEF size 289.866 x 229.500 um differs from the die``, ``FAIL obstructions and
       pins leave 66499.32 um2 ... open on M3``, ``FAIL the GDS draws outside obstructions
       and pins on M3 66436.14 um2``
   * - GDS with the top cell renamed, the ``fe_sym`` label removed and the ``m_axis_tready``
       pin shape moved 0.432 um north
     - ``FAIL the GDS top cell is 'ulfe_edited', not ulfe``, ``FAIL GDS pin shapes differ
       from the database's ports: m_axis_tready: no GDS pin shape at ...; GDS pin shape
       m_axis_tready at M4 289.782 106.800 289.866 106.824 belongs to no port``, ``FAIL no
       GDS label of the port's name on its pin shapes for 1 of 243 ports: fe_sym``
   * - slow view with the ``fe_sym`` setup arc (rise) scaled by 1.1
     - ``FAIL slow setup constraints differ from flat timing by up to -16.52 ps (fe_sym rise)``
   * - slow view given as the fast view
     - ``FAIL fast setup constraints differ from flat timing by up to +122.96 ps (hresetn
       rise)``, and likewise hold by +119.15 ps, clock-to-output at 5 fF by +302.42 ps and
       clock insertion by +165.06 ps
   * - slow view with the colon of one ``timing_type`` removed
     - ``FAIL ulfe_slow.lib can't be read: ... ulfe_slow.lib:415: cannot read statement
       'timing_type'``
   * - no slow view
     - ``FAIL ulfe_slow.lib is missing``

The second group was run with the present check, on copies of the views above under
``build/h_views2``, one session each.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - broken input
     - failure
   * - LEF with the M3 obstruction starting 0.133 um above the south edge, and an M4
       obstruction of 1.000 x 0.200 um over the pins ``fe_valid`` and ``fe_sym``
     - ``FAIL obstructions and pins leave 38.55 um2, the largest piece at 0.000 0.000 289.866
       0.133 um open on M3 (1 of 9 layers in use)``, ``FAIL obstructions overlap 2 pin
       shapes, such as fe_sym on M4, fe_valid on M4``
   * - slow view with the ``m_axis_tdata[63]`` rising clock-to-output table scaled by 1.1,
       ``VDD`` mapped to 0.7 V, and run 6's ``6_final.spef`` as ``ulfe_slow.spef``
     - ``FAIL ulfe_slow.lib supplies: VDD at 0.7 V, not 0.63 V``, ``FAIL ulfe_slow.spef
       differs from .../eco_sp/parasitics/SS.spef``, ``FAIL slow clock-to-output at 5 fF
       differs from flat timing at that load by up to +53.33 ps (m_axis_tdata[63] rise)``
   * - run 6's layout views in ``build/flow/views``
     - ``FAIL obstructions and pins leave 38.55 um2, the largest piece at 0.000 0.000 289.866
       0.133 um open on M1 M2 M3 M4 M5 M6 M7 M8 M9 (9 of 9 layers in use)``, ``FAIL
       obstructions overlap 269 pin shapes, such as VDD on M9, ...``, ``FAIL missing or empty
       views: ulfe_func.sdc ulfe_shift.sdc``

Run 6's Liberty views, without ``pg_pin``, were not checked again with the supply check.

Planted faults
--------------

The sign-off configuration holds a fault for each of the project's own checks, planted by
``signoff`` in a copy of the project and its build. The check's command must exit non-zero
on the copy and print the line below, and it must pass on an unbroken copy. The build scripts
and the patch are in ``tests/faults``. They change the routed files of the variant under
sign-off through paths relative to the copy, and the OpenROAD steps run at two threads. The
faults carry ``release = true``, and ``signoff`` refuses ``--only`` with ``--release``, so
only a full release run plants them.

.. list-table::
   :header-rows: 1
   :widths: 18 36 18 28

   * - fault
     - change
     - command
     - line
   * - ``slice_flop_moved``
     - first flop of the slice record moved half a site east in ``6_final.odb``, still fixed
     - ``make check-slices``
     - ``1 of 3300 slice flops left their sites``
   * - ``scan_input_cut``
     - ``SI`` of flop 901 of chain 5 tied low in ``6_final.v``
     - ``tools/scan_shift/run.sh``
     - ``FAIL chain 5: scan_out[5] does not follow the pattern``
   * - ``irq_unreset``
     - reset of the ``ahb_irq`` flop removed from the RTL, so it holds its value during
       ``hresetn``
     - ``tools/xcheck/run.sh rtl``
     - ``irq x in hresetn cycle 3``
   * - ``clock_pin_buffered``
     - eight ``BUFx2`` inserted between ``clknet_leaf_14_hclk_regs`` and the clock pin of the
       ``ahb_irq`` register in ``6_final.odb``
     - ``make check-clock-tree``
     - ``latest at u_regs/u_ahb/ahb_irq``

Each fault was first planted by hand in a copy of the routed files of run 6 (variant ``sp``)
and the RTL of commit 167da45. The four entries were then run by ``signoff run --only faults``
from a copy of the configuration without ``release``, in 17 minutes, and the first three were
caught. The clock tree entry ends in an error, because the unbroken check already fails on
``core_clk`` (insertion 510.8 ps and skew 135.6 ps at the slow corner, skew 91.5 ps at the
fast corner). It stays in and can pass only once the tree is closed. By hand, the buffered pin
became the latest ``hclk`` sink at both corners, and ``hclk`` skew failed at 161.8 ps (slow)
and 89.0 ps (fast), against 22.0 ps and 17.1 ps unbroken. The unbroken run names no ``ahb_irq``
pin. The SPEF of the unbroken layout does not describe the new nets, so the broken run also
fails on ``read_spef`` warnings for the moved pin and on 10 drivers without parasitics.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - fault
     - unbroken copy
     - with the fault
   * - ``slice_flop_moved``
     - 3,300 slice flops on their sites, 11 s
     - FLW-0733 for ``u_fft/u_stage1/dl_wdata1[0]`` at 96687 40770, 14 s
   * - ``scan_input_cut``
     - 16 of 16 chains shift, 355 s (in the ``signoff`` run)
     - the trace stops after 900 flops of chain 5, 930 flops on no chain, the stitcher's list
       differs at position 901, and ``scan_out[5]`` is known only from edge 930 (15 of 16
       chains), 370 s
   * - ``irq_unreset``
     - pass, 32 s
     - ``ahb_irq`` unknown in ``hresetn`` cycles 3 to 5 and in the first cycle after the
       release, and high in cycles 3 and 4 of the AHB reset alone (10 failures), 27 s
   * - ``clock_pin_buffered``
     - fails on ``core_clk`` only, 6 min 32 s
     - as described above, 6 min 52 s

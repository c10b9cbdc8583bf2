Interface
=========

Chimaera-ULFE is seen from outside through four interfaces: the sample input from the
digital front end, the AXI4-Stream output to the fronthaul MAC, the AHB-Lite slave for the
control processor, and the scan ports. This document gives what is visible at those ports
and in the registers, exactly enough to build a model or a testbench from it. Bit-exact
arithmetic is defined in `Arithmetic`_. Where two requests can meet on one address or
resource, the outcome is stated in `Concurrent requests`_.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - compute clock, 1.125 GHz (888.8 ps)
   * - ``core_rst_n``
     - in
     - async
     - core domain reset, active low, asserted asynchronously
   * - ``hclk``
     - in
     -
     - fabric clock, 400 MHz, asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - ``hclk``
     - AHB domain reset, active low, released synchronously to ``hclk``
   * - ``fe_valid``
     - in
     - ``core_clk``
     - one sample this cycle
   * - ``fe_i[15:0]``, ``fe_q[15:0]``
     - in
     - ``core_clk``
     - sample, two's complement
   * - ``fe_sym``
     - in
     - ``core_clk``
     - with ``fe_valid``: this sample is the first of a symbol, prefix included
   * - ``m_axis_tdata[63:0]``
     - out
     - ``core_clk``
     - stream data, first byte of a beat on bits 7:0
   * - ``m_axis_tkeep[7:0]``
     - out
     - ``core_clk``
     - byte enables, all ones except on the last beat of a message
   * - ``m_axis_tlast``
     - out
     - ``core_clk``
     - last beat of an eCPRI message
   * - ``m_axis_tvalid``
     - out
     - ``core_clk``
     - beat valid
   * - ``m_axis_tready``
     - in
     - ``core_clk``
     - MAC accepts the beat
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``ahb_irq``
     - out
     - ``hclk``
     - interrupt, active high level
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     -
     - test mode, 0 in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - both
     - 16 scan chains, stitched after placement

``fe_i``, ``fe_q`` and ``fe_sym`` are read only in cycles with ``fe_valid`` high.
``ahb_hburst`` and ``ahb_hprot`` are ignored. ``scan_out`` is low in functional mode.

Clocks and resets
-----------------

``core_clk`` and ``hclk`` are asynchronous. ``core_rst_n`` resets the core domain and
``hresetn`` the AHB domain. Each reset also reaches the other domain through a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - event
     - outcome
   * - ``core_rst_n`` low
     - ``m_axis_tvalid`` is low from the first ``core_clk`` edge after ``core_rst_n`` falls,
       and stays low until after the release. ``fe_valid`` is ignored. A message in flight
       is cut, so the MAC must share this reset. Symbols in the transform are lost. All
       counters read 0 after the release.
   * - ``core_rst_n`` seen in the AHB domain
     - ``CTRL.ENABLE`` reads 0, both descriptor banks belong to the processor, and the
       header queue is empty. From assertion until the AHB domain has seen the release, every
       access of the class *core* (see `Register map`_) completes with an ERROR response and
       changes nothing. Other registers keep their values and work normally.
   * - ``hresetn`` low
     - Every register returns to its reset value, except the counters and
       ``CORE_STATE[5:0]``, which keep their values. Both banks belong to the processor and
       the header queue is empty. ``ahb_hreadyout`` is high and ``ahb_irq`` low.
   * - ``hresetn`` seen in the core domain
     - The core is disabled and takes no further symbol until ``CTRL.ENABLE`` is written
       again. Every symbol whose turn has not come, a frame in progress included, is
       discarded: it is not sent and takes no bank turn. A message in flight on the stream
       is completed with zero PRBs (exponent 0, mantissas 0) up to its ``tlast``, so the MAC
       receives a well-formed message. No later message is sent. The bank that the message
       reads stays with the core until the message ends, and ``BANK`` shows it as the core's
       meanwhile. A PRACH occasion in progress goes on with the settings that it read at its
       start.

After either reset the core is disabled and stays so until the processor writes
``SYMBOL_INDEX`` and then ``CTRL.ENABLE``. The first access in the first ``hclk`` cycle after
``hresetn`` rises is served normally (``hresetn`` is the AHB domain's synchronous reset).

Modes
-----

In ``func`` both scan inputs are 0. In ``shift`` both are 1 and both clocks run at 10 ns;
the 16 chains shift from ``scan_in[n]`` to ``scan_out[n]``. No function is defined in
``shift``.

Sample input
------------

One sample is taken in each cycle with ``fe_valid`` high, at up to one per cycle and in bursts.
The average rate is 491.52 Msps, so a symbol arrives every 10,045 cycles on average.
The input is requantized to 15 bits by dropping its least significant bit
(``x15 = x16 >> 1``, arithmetic).

Framing
~~~~~~~

While the core is disabled every sample is ignored. The first strobe after ``CTRL.ENABLE``
changes from 0 to 1 starts framing with count ``SYMBOL_INDEX``; every later counted strobe adds
one, modulo 56. Writing ``CTRL.ENABLE`` with 1 or ``SYMBOL_INDEX`` while the core is enabled
does not restart framing. Count 0 is the first symbol of a half subframe and has a
544-sample prefix; every other count has 288.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - strobe while waiting for one
     - The strobe sample is sample 0 of the symbol. Samples 0 to P-1 (P the prefix) are
       dropped, samples P to P+4095 are the symbol's 4,096 kept samples. The unit then
       waits for the next strobe.
   * - sample without strobe while waiting (late or missing strobe)
     - Dropped and counted in ``CNT_DROPPED_SAMPLES``. ``STATUS.DROPPED`` is set.
   * - strobe before the current symbol's P+4,096 samples (early strobe)
     - The current symbol is padded with zero samples to 4,096 kept samples, at one a cycle,
       transformed, and marked bad: it is not sent. The early symbol is dropped. Both
       strobes are counted, so both consume a header and a descriptor bank turn. Framing
       restarts at the next strobe. ``CNT_EARLY`` and ``CNT_DROPPED_SYMBOLS`` each count one,
       and ``STATUS.EARLY`` is set. Samples until the next strobe are dropped and counted.
   * - strobe while padding
     - Treated as an early strobe of a symbol that is dropped. It counts in
       ``CNT_DROPPED_SYMBOLS`` and sets ``STATUS.EARLY``, but not ``CNT_EARLY``.
   * - ``CTRL.ENABLE`` cleared
     - The symbol in progress is completed and sent; later strobes are ignored.

A counted strobe that is not dropped gives one frame to the transform. Frames, and the
sections they produce, stay in strobe order.

Symbol headers
~~~~~~~~~~~~~~

Each symbol needs a header: its phase factor and its frame, subframe, slot and symbol IDs.
The processor writes ``HDR_PHASE`` and then ``HDR_PUSH``, which pushes both into a
three-entry queue. The header's own index is ``h = (slotId mod 4) * 14 + symbolId``.
At each counted strobe with count ``c`` the head of the queue is examined, with
``d = (c - h) mod 56``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - head
     - outcome
   * - ``symbolId`` above 13, any ``d``
     - The header is invalid and treated as stale, as in the next row.
   * - ``d = 0``
     - The header is taken by the symbol.
   * - ``1 <= d <= 27``
     - The header is stale (its symbol has passed). It is discarded, counted in
       ``CNT_HDR_STALE``, ``STATUS.STALE`` is set, and the next entry is examined.
   * - ``d >= 28``, or the queue empty
     - The header belongs to a later symbol and stays. This symbol has no header: it is
       transformed but not sent, and ``CNT_HDR_MISSING`` and ``STATUS.MISSING`` count it.

A dropped symbol takes its header in the same way. A header must be in the queue
(its ``HDR_PUSH`` completed) at least 100 ns before its strobe reaches ``fe_sym``.

Descriptor banks
~~~~~~~~~~~~~~~~

The descriptor memory holds two banks of 64 sections. A symbol with count ``c`` uses bank
``c mod 2``. Each bank belongs either to the processor or to the core. The processor writes a
bank while it owns it and hands it over by writing 1 to its bit in ``BANK``. The core returns
the bank after its symbol has been handled in strobe order: sent, not sent (bad, no header,
dropped) or cut by an overrun. Ownership is checked when the symbol's sections are due, after
its transform and sweep (for a dropped symbol, when its turn in strobe order comes). A symbol
whose bank the processor still owns then is not sent and is counted in ``CNT_NO_BANK`` (``STATUS.NO_BANK``). Its bank
stays with the processor.

A symbol is sent when it was not padded, has its header and found its bank owned by the core.
Its sections leave in table order.

Descriptor format
~~~~~~~~~~~~~~~~~

Entry ``e`` (0 to 63) of bank ``b`` is the 64-bit word at ``0x400 + 0x200*b + 8*e``; the low
word is at the lower address.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - word
     - bits
     - field
   * - low
     - 11:0
     - ``sectionId``
   * - low
     - 20:12
     - ``startPrb``, 0 to 263 (main path) or 0 to 11 (PRACH)
   * - low
     - 28:21
     - ``numPrb``, 1 to 255
   * - high
     - 15:0
     - eAxC ID, used from a message's first section
   * - high
     - 17:16
     - source: 0 main path, 1 PRACH branch 0, 2 PRACH branch 1
   * - high
     - 18
     - end of message
   * - high
     - 19
     - entry valid; the table ends at the first entry with this bit clear

Reserved bits are written as 0 and ignored. Consecutive valid sections up to one with end of
message form one eCPRI message. The last valid entry closes an open message, and a skipped section with end of
message still closes its message. The eAxC ID and the filter index come from the message's
first section that is not skipped. A section whose
``numPrb`` is 0, whose PRB range passes 264 (main path) or 12 (PRACH), whose source is 3 or
names an absent branch, or whose PRACH branch has completed no buffer since the core reset, is
skipped and counted in ``CNT_DESC_ERROR`` (``STATUS.DESC``). A message with no remaining
section is not sent. Only the table of a symbol that is sent is read, so ``CNT_DESC_ERROR``
counts only the sections of such symbols.

Stream output
-------------

Each message is an eCPRI IQ-data message carrying one O-RAN U-plane header and its sections.
Bytes are in network order on the stream, the first byte of each beat on ``tdata[7:0]``.
The last beat has ``tlast`` and keeps its ``n`` bytes on the low lanes
(``tkeep = 2^n - 1``). Other beats are full.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - byte
     - content
   * - 0
     - 0x10: eCPRI revision 1, no concatenation
   * - 1
     - 0x00: message type IQ data
   * - 2, 3
     - payload size: message length in bytes minus 4, modulo 65,536
   * - 4, 5
     - ``ecpriPcid``: eAxC ID of the first section that is not skipped
   * - 6
     - ``ecpriSeqid`` sequence number: one counter for the block, 0 after core reset, plus one
       per message sent
   * - 7
     - 0x80: E bit set, subsequence 0
   * - 8
     - 0x10 for the main path, 0x11 for PRACH: uplink, payload version 1, filter index
       0 or 1 from the first section's source
   * - 9
     - ``frameId``
   * - 10
     - ``subframeId`` in bits 7:4, ``slotId[5:2]`` in bits 3:0
   * - 11
     - ``slotId[1:0]`` in bits 7:6, ``symbolId`` in bits 5:0
   * - 12 on
     - sections, each a 6-byte header and ``numPrb`` PRBs of 28 bytes

A section header is ``sectionId[11:4]``; ``sectionId[3:0]``, then 0 for ``rb`` and ``symInc``,
then ``startPrb[9:8]``; ``startPrb[7:0]``; ``numPrb``; ``udCompHdr`` 0x91 (9-bit mantissas,
block floating point); a reserved 0x00.

A PRB is its ``udCompParam`` byte (exponent in bits 3:0, bits 7:4 zero) followed by 27 bytes
that hold, most significant bit first, I then Q of each of its 12 resource elements as 9-bit
two's complement mantissas.

Timing
~~~~~~

A symbol's last section leaves within 12,000 cycles of its last sample while ``tready`` is
high, and the carrier's rate (a symbol per 10,045 cycles on average) is sustained with
samples in bursts of one per cycle. ``tvalid`` is never withdrawn before its handshake, and
beats are never changed while ``tvalid`` is high and ``tready`` low.

Overrun
~~~~~~~

The compressed store holds one symbol, and the reorder area holds the bins of the next.
When a symbol's first bin leaves the transform while the previous symbol still waits for
the store, because the sections of the symbol before it are still being sent, an overrun
occurs. The message in
flight is completed with zero PRBs (exponent 0, mantissas 0) up to its ``tlast``, with every
remaining section of that message still sent at its length. The symbol's later messages are
dropped. ``CNT_OVERRUN`` and ``STATUS.OVERRUN`` count it. The store is freed at once for the
next symbol, which is then sent normally.

PRACH
-----

Each of the ``PRACH_BRANCHES`` branches (one in this build) extracts one frequency
occasion. A branch with ``PRACH_CTRL.ENABLE`` set starts at each counted strobe whose count equals
``PRACH_CTRL.START``: counting the strobe sample as sample 0, it skips ``PRACH_OFFSET``
samples (the preamble's prefix and any symbol offset), then takes
``4096 * PRACH_CTRL.REPEAT`` samples of the requantized input, prefixes included. The
branch's settings are read at the start strobe, and ``PRACH_HALVING`` at a repetition's
first decimated sample. A new start while an occasion runs is ignored. An occasion takes the
samples that the core takes: those that arrive while it is enabled, and those that complete a
symbol after ``CTRL.ENABLE`` is cleared. Each 4,096 taken samples give one preamble repetition of
256 decimated samples, which is transformed, compressed into 12 PRBs and written to the
branch's PRB buffer that is not the newest (two per branch). When its last PRB is written,
the buffer is complete and becomes the newest, ``CNT_PRACH`` counts it and
``STATUS.PRACH_DONE`` is set. A buffer is complete within 3,000 cycles of the repetition's
last sample unless a section holds it. A PRACH section sends PRBs of its branch's newest
complete buffer.

A section holds the buffer it reads from its start until its last PRB has been read, or
until an overrun cuts it. If it still holds the buffer that the next result must overwrite,
because it started before the previous buffer was complete, that result waits in its
workspace buffer and is written once the hold ends. It completes and counts at that point,
and results are written in the order of their repetitions. Each branch has two workspace
buffers, used in turn. A repetition is taken only if, at its first decimated sample, the
workspace buffer next in turn is free, which it is once the result it held has been read
out for writing. Otherwise the repetition is dropped: nothing is written, ``CNT_PRACH``
does not count it and no event is given. A dropped repetition leaves the turn on the buffer
that it found busy. Without a hold every result is read out long
before its workspace buffer is needed again, so a repetition is dropped only when a hold
keeps a result waiting until the second repetition after it starts. ``CNT_PRACH``
therefore counts exactly the repetitions whose results were written.

Registers
---------

All registers are 32 bits wide. Only word accesses (``hsize`` 2, address bits 1:0 zero) are
served; any other access, and any access to an unmapped address, completes with an ERROR
response and changes nothing. A write to a read-only register completes with OKAY and
changes nothing, except that an access of class *core* answers ERROR while the core is in
reset. Bits outside the fields read 0 and are ignored on write. IDLE and BUSY transfers,
writes and reads of class *reg* complete with no wait state. Class *core* accesses cross into
the core domain: they take wait states, and complete with ERROR while the core is in reset as
seen from the AHB domain.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 8 56

   * - address
     - name
     - access
     - class
     - fields
   * - 0x000
     - ``ID``
     - RO
     - reg
     - 0x554C4645
   * - 0x004
     - ``CTRL``
     - RW
     - core on write
     - [0] ``ENABLE``. Reset 0. Cleared by either reset.
   * - 0x008
     - ``SYMBOL_INDEX``
     - RW
     - core on write
     - [5:0] count of the first strobe after enable, 0 to 55. Reset 0.
   * - 0x00C
     - ``HALVING``
     - RW
     - core on write
     - [11:0] bit ``s-1`` halves transform stage ``s``. Reset 0xFFF.
   * - 0x010
     - ``PRACH_HALVING``
     - RW
     - core on write
     - [7:0] bit ``s-1`` halves PRACH stage ``s``. Reset 0xFF.
   * - 0x020
     - ``HDR_PHASE``
     - RW
     - reg
     - [15:0] real, [31:16] imaginary part of the phase factor, Q2.14. Reset 0x00004000.
   * - 0x024
     - ``HDR_PUSH``
     - WO
     - core
     - [7:0] ``frameId``, [11:8] ``subframeId``, [17:12] ``slotId``, [23:18] ``symbolId``.
       A write pushes it with ``HDR_PHASE``. With the queue full it completes with ERROR.
       Reads as 0.
   * - 0x028
     - ``HDR_LEVEL``
     - RO
     - reg
     - [1:0] headers in the queue, as seen from the AHB domain
   * - 0x030
     - ``BANK``
     - RW
     - core on write
     - [1:0] bit ``b`` reads 1 while the core owns bank ``b``. Writing 1 hands the bank to
       the core. Writing 1 to a bank that the core owns has no effect, except in the cycle of
       its return (see `Concurrent requests`_); writing 0 has no effect.
   * - 0x040
     - ``STATUS``
     - W1C
     - reg
     - sticky events: [0] ``OVERRUN``, [1] ``EARLY``, [2] ``DROPPED``, [3] ``MISSING``,
       [4] ``STALE``, [5] ``NO_BANK``, [6] ``DESC``, [7] ``PRACH_DONE``
   * - 0x044
     - ``IRQ_ENABLE``
     - RW
     - reg
     - [7:0] ``ahb_irq = |(STATUS & IRQ_ENABLE)``, registered: it follows a change of either
       one ``hclk`` cycle later. Reset 0.
   * - 0x080 to 0x0A8
     - counters
     - RO
     - core
     - see below, 32-bit, wrapping, 0 after core reset
   * - 0x100 + 0x10*b
     - ``PRACH_CTRL``
     - RW
     - core on write
     - [0] ``ENABLE``, [13:8] ``START`` (count 0 to 55), [19:16] ``REPEAT`` (1 to 15; 0 acts
       as 1). Reset 0. Only branch 0 (``b`` = 0) exists in this build, and every address of
       branch 1 (0x110 to 0x11C) answers ERROR.
   * - 0x104 + 0x10*b
     - ``PRACH_FREQ``
     - RW
     - core on write
     - NCO phase step per input sample (2^32 is one turn). Reset 0.
   * - 0x108 + 0x10*b
     - ``PRACH_OFFSET``
     - RW
     - core on write
     - [12:0] samples skipped after the start strobe. Reset 0.
   * - 0x400 to 0x7FF
     - descriptors
     - RW
     - core on read; reg on write
     - see `Descriptor format`_. A write to a bank that the core owns completes with ERROR.

*Core on write* means that a write completes with ERROR while the core is in reset, and
otherwise takes wait states only while the previous such write has not yet been taken by the
core. The core takes a value at most 4 ``core_clk`` cycles after the write completes, and
every later access, a read of ``CORE_STATE`` included, sees it. A strobe within those cycles
may or may not be the first after the enable. A read is of class *reg*. An event sets its
``STATUS`` bit within 12 ``hclk`` cycles of the counter that counts it.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - address
     - counter
     - counts
   * - 0x080
     - ``CNT_SYMBOLS``
     - symbols whose sections were sent, not counting a symbol cut by an overrun or an AHB
       reset
   * - 0x084
     - ``CNT_DROPPED_SAMPLES``
     - samples dropped outside framing
   * - 0x088
     - ``CNT_EARLY``
     - symbols padded after an early strobe
   * - 0x08C
     - ``CNT_DROPPED_SYMBOLS``
     - symbols dropped at an early strobe
   * - 0x090
     - ``CNT_HDR_MISSING``
     - symbols without a header
   * - 0x094
     - ``CNT_HDR_STALE``
     - stale headers discarded
   * - 0x098
     - ``CNT_OVERRUN``
     - overruns
   * - 0x09C
     - ``CNT_NO_BANK``
     - symbols whose bank was not handed over
   * - 0x0A0
     - ``CNT_DESC_ERROR``
     - skipped sections
   * - 0x0A4
     - ``CNT_PRACH``
     - PRACH buffers completed, all branches. A held result counts when it is written, and
       a dropped repetition does not count (see `PRACH`_).
   * - 0x0A8
     - ``CORE_STATE``
     - [5:0] count of the last counted strobe, [8] core enabled, [9] a strobe has been
       counted since the core was enabled

Arithmetic
----------

Every requantization truncates toward minus infinity (an arithmetic right shift) and then
saturates to its width, here always 15 bits (-16384 to 16383), written ``sat15``. Complex
numbers are pairs (re, im).

Main transform
~~~~~~~~~~~~~~

The 4,096 kept samples of a frame ``x[0..4095]`` pass through twelve radix-2
decimation-in-frequency stages, grouped in pairs as radix 2^2. ``HALVING`` is sampled once,
at the frame's first kept sample, and applies to the whole frame.

Stage ``s`` (1 to 12) works on consecutive blocks of ``L = 2^(13-s)`` samples of its input
sequence, with ``H = L/2``. For ``j`` in 0 to H-1, with ``a = in[j]``, ``b = in[j+H]`` and
halving bit ``k`` = ``HALVING[s-1]``::

    q(v)      = k ? (v >> 1) : sat15(v)
    out[j]    = (q(a.re + b.re), q(a.im + b.im))
    out[j+H]  = (q(a.re - b.re), q(a.im - b.im))

After an odd stage, each output ``out[j+H]`` with ``j >= H/2`` is multiplied by -j:
``(re, im) -> (im, sat15(-re))``.

After an even stage ``s = 2p`` (p = 1 to 5), the stage's output sequence is split into blocks
of ``N = 4^(7-p)`` samples. In each, sample ``t`` has quarter ``u = t div (N/4)`` and
``n = t mod (N/4)``, and is multiplied by twiddle ``W[(n * e[u] * 4096 / N) mod 4096]`` with
``e = (0, 2, 1, 3)``. Stage 12 has no multiplication after it.

The twiddle table is ``W[k] = (round(16384 cos(2 pi k / 4096)), round(-16384 sin(2 pi k / 4096)))``
with ``round(v) = floor(v + 0.5)``. A complex multiplication by ``(wr, wi)`` gives::

    re' = sat15((re*wr - im*wi) >> 14)
    im' = sat15((re*wi + im*wr) >> 14)

The 4,096 results leave in sequence order, and result ``t`` is bin ``bitrev12(t)``.

Phase compensation
~~~~~~~~~~~~~~~~~~

Every bin of a symbol is multiplied by the phase factor of its header, as a complex
multiplication with ``(wr, wi) = (HDR_PHASE[15:0], HDR_PHASE[31:16])``, signed. The processor
supplies the factor of TS 38.211 clause 5.4 for the symbol (its conjugate, for the receive
direction). A symbol without a header is multiplied by (16384, 0).

PRB mapping
~~~~~~~~~~~

Resource element ``m`` (0 to 11) of PRB ``p`` (0 to 263) is bin ``(12p + m + 2512) mod 4096``:
PRB 0 starts 1,584 subcarriers below the carrier centre, which is bin 0.

Block floating point
~~~~~~~~~~~~~~~~~~~~

For the 24 values ``v`` of a PRB, ``r = max(v >= 0 ? v : -v - 1)`` and the exponent is
``e = max(0, bitlength(r) - 8)``, 0 to 6. Each mantissa is ``v >> e`` (9 bits).

PRACH branch
~~~~~~~~~~~~

Taken samples ``y`` are mixed with a numerically controlled oscillator whose phase ``phi`` is
0 at the first taken sample and grows by ``PRACH_FREQ`` per sample (modulo 2^32). With
``k = phi[31:22]``, ``C = round(16384 cos(2 pi k / 1024))`` and
``S = round(16384 sin(2 pi k / 1024))``::

    re' = sat15((y.re*C + y.im*S) >> 14)
    im' = sat15((y.im*C - y.re*S) >> 14)

The mixed samples ``z`` are decimated by 16 with a second-order CIC filter, which is the FIR
with taps ``g[i] = i + 1`` for i = 0 to 15 and ``g[i] = 31 - i`` for i = 16 to 30 (sum 256),
started from zero at the occasion's first taken sample and running across repetitions::

    out[n] = sat15((sum over i of g[i] * z[16n + 15 - i]) >> 8)    (z before the start is 0)

Repetition ``r`` takes ``out[256r]`` to ``out[256r + 255]``.

PRACH transform
~~~~~~~~~~~~~~~

A repetition ``x[0..255]`` is transformed in place by eight radix-2 decimation-in-frequency
stages. Stage ``s`` (1 to 8) works on blocks of ``L = 2^(9-s)``, ``H = L/2``, with halving bit
``PRACH_HALVING[s-1]`` and ``q`` as above, and for ``j`` in 0 to H-1::

    x[j]    = q(x[j] + x[j+H])
    x[j+H]  = q(x[j] - x[j+H]) * W[j * 4096 / L]

with the complex multiplication above. Position ``t`` then holds bin ``bitrev8(t)``.
Resource element ``m`` of PRACH PRB ``r`` (0 to 11) is bin ``(12r + m - 69) mod 256`` for
``12r + m <= 138``, and zero for the last five. PRBs are compressed as above.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - AHB write to a descriptor of bank ``b`` while the core owns ``b``
     - ERROR response, the memory is unchanged.
   * - AHB write of 1 to ``BANK[b]`` in the same cycle as the core returns ``b``
     - The return happens first, then the hand-over: the core owns ``b`` afterwards.
   * - AHB descriptor read while the core reads descriptors
     - Both are served; the core has priority and the read takes more wait states.
   * - ``HDR_PUSH`` with three headers queued
     - ERROR response, nothing pushed.
   * - ``HDR_PUSH`` in the same cycle as the core takes or discards the head
     - Both happen; the level is unchanged.
   * - strobe with an empty queue
     - The symbol has no header (see `Symbol headers`_).
   * - write to a *core on write* register while the previous one is still being taken
     - Wait states until the previous value has been taken, then the write.
   * - any *core* access while the core is in reset
     - ERROR response, nothing changes.
   * - first AHB access in the first cycle after ``hresetn`` rises
     - served normally.
   * - first *core* access after ``core_rst_n`` rises
     - ERROR until the AHB domain has seen the release (at most 4 ``hclk`` cycles after it
       reaches the synchronizer), then served normally.
   * - ``STATUS`` W1C write in the same cycle as an event sets the same bit
     - The bit stays set.
   * - symbol's first bin leaves the transform while the previous symbol still waits for
       the store
     - Overrun, see `Overrun`_.
   * - ``tready`` low for any length
     - Beats wait, unchanged. The transform never stops, so a wait longer than the store
       allows ends in an overrun.
   * - PRACH occasion start while the same branch's occasion runs
     - Ignored.
   * - PRACH buffer completed while a section reads the branch's newest buffer
     - The section finishes from the buffer it started with.

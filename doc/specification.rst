Specification
=============

Chimaera-ULFE is the uplink frequency-domain front end of an FR2 O-RAN radio unit. One
instance serves one 120 kHz carrier of one polarization, and the SoC places four. The block
removes the cyclic prefix, transforms each symbol with a 4096-point FFT, applies the symbol's
phase compensation, compresses the 264 PRBs to block floating point and sends them as eCPRI
U-plane sections on a 64-bit AXI4-Stream. PRACH branches take frequency occasions from the
same stream and send their 139 bins alike. The block is one flat ASAP7 hard macro. The
sign-off level and the top module are both ``ulfe``.

What is seen at the ports and in the registers, and the bit-exact arithmetic, are given in
the Interface document. This document gives the implementation.

Rates and budgets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - quantity
     - value
     - derivation
   * - compute clock
     - 888.8 ps
     - 1.125 GHz, rounded down so that the clock is never slower
   * - cycles per sample
     - 2.2888
     - 1125 / 491.52
   * - normal symbol
     - 4,384 samples, 10,034 cycles
     - 4096 + 288 samples
   * - first symbol of a half subframe
     - 4,640 samples, 10,620 cycles
     - 4096 + 544 samples
   * - average symbol
     - 10,045 cycles
     - 562,500 cycles per 0.5 ms over 56 symbols
   * - transform input
     - up to one sample a cycle
     - bursts from the front end
   * - PRB on the stream
     - 28 bytes
     - 12 x 18 mantissa bits and one exponent byte
   * - one symbol on the stream
     - about 1,150 beats
     - 264 x 28 bytes with the headers of up to 64 sections

The deadline is counted from a symbol's last sample. The budget allows the transform about
4,700 cycles to drain (4,095 pushes and the pipeline), the sweep at most 600 and the sections
about 1,150 with ``tready`` high. The total of about 6,500 cycles leaves 5,500 to the
12,000-cycle limit, which is the ``tready``-low time that the block absorbs per symbol at the
carrier's pace. With symbols arriving at one sample a cycle it absorbs about 2,400 cycles
before an overrun. The built design drains in 4,132 cycles and sweeps in at most 434, and the
sustained workload measures 5,497 cycles from a symbol's last sample to the end of its last
section (bench run ``workload``).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - clock
     - func
     - shift
     - domain
   * - ``core_clk``
     - 888.8 ps
     - 10 ns
     - everything except the AHB side
   * - ``hclk``
     - 2.5 ns
     - 10 ns
     - AHB-Lite slave, registers, header queue, descriptor write port

The clocks are asynchronous in both modes. Setup uncertainty is 27 ps on ``core_clk`` in
``func`` and 75 ps on ``hclk`` in ``func`` and on both clocks in ``shift``. Hold
uncertainty is 8 ps everywhere.

``core_rst_n`` passes through ``ulfe_reset_sync`` (asynchronous assertion, two-stage
release, built from the kit's asynchronous-reset flop, kept out of the scan chains and
bypassed from the port in ``scan_mode``). Its output is the synchronous reset of the core's
control registers, except that it sets ``reset_hold`` of ``ulfe_regs`` asynchronously. That
register carries the core reset into ``hclk`` and is cleared on ``core_clk`` once the AHB side
has acknowledged it. Its set does not wait for a clock edge, because ``core_rst_n`` may come
while ``core_clk`` is stopped. Synthesis maps it to the kit's asynchronous flop
(``DFFASRHQNx1``), which the scan swap leaves out of the chains like the synchronizer's own
flops. ``hresetn`` is released synchronously with ``hclk``, so the AHB side uses it directly
as a synchronous reset, timed with the AHB input budget. Datapath registers, delay lines and
staging registers have no reset. The ``tlast`` bit of the packer's output register is reset,
and the register's clock gate is opened in reset for it. Each domain's reset is also
synchronized into the other domain, where it clears that side's ownership flags, header queue
and configuration copies. In the core, ``hreset_seen`` also holds the transform and the phase
queue in reset (``transform_rst_n``, registered) from the AHB reset until the core is enabled
again, so that the symbols in them are discarded.

The toggles of the crossing handshakes are cleared only while both domains are in reset, as
at power-up. On the AHB side these are ``config_toggle``, ``handover_toggle``,
``queue_write_toggle``, and ``read_toggle`` with the address bit that selects the
descriptor path (``read_address[8]``). In the core they are ``return_toggle``,
``status_toggle`` with its event flags (``status_sent``), and the read-back acknowledge
``read_taken``, which changes only on a request. A reset of one domain alone leaves them
unchanged and starts no transfer. The partners that copy a toggle from its synchronizer
(``config_taken``, ``handover_taken``, ``queue_read_toggle``, ``status_ack`` and
``return_last``) have no clear of their own. They take the cleared value within five
``hclk`` cycles of the start of the overlap, so at power-up both resets must overlap for
at least that long. Without these clears the toggles would stay unknown in a four-state
simulation.

When the two resets overlap only briefly, one side may clear a toggle that the other side
then sees as a transfer. A toggle that the AHB side clears in the last ``hclk`` cycle of
its reset reaches the core together with the release, so the core keeps its bank ownership
and header queue flushed for two more ``core_clk`` cycles after it sees ``hresetn`` rise.
A configuration toggle cleared this way makes the core copy the configuration again, which
still holds its reset values. A status batch that the core clears carries no event flags,
so the AHB side sets nothing in ``STATUS`` when it sees the clear. A clear of
``return_toggle`` falls within the five ``hclk`` cycles after ``hresetn`` in which returns
are ignored, and a read-back request or acknowledge cleared on one side only is answered as
a read whose data is not used.

In ``shift``, ``scan_en`` and ``scan_mode`` are 1. There are 16 chains, and no chain mixes
clock domains, so no lockup latch is needed. Chains are shared between the domains in
proportion to their flops (fifteen on ``core_clk`` of 1,830 or 1,831 flops and one on
``hclk`` of 455) and are stitched by location after global placement. Once the clock tree is
built, each chain is reordered so that flops of one clock leaf follow each other, which keeps
most shift paths free of skew. A synchronizer's second stage follows its first stage
directly. Each ``scan_out`` is the chain's last flop gated with ``scan_mode``, so that it is
low in functional mode.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - unit
     - function
     - memories
   * - ``ulfe_input``
     - input registers, strobe count, prefix removal, requantization, framing checks,
       header matching
     -
   * - ``ulfe_fft``
     - 4096-point radix-2^2 single-delay-feedback FFT, twelve stages, five twiddle
       multipliers
     - ``u_dl0``, ``u_dl1``
   * - ``ulfe_phase_comp``
     - multiplication by the symbol's phase factor
     -
   * - ``ulfe_reorder``
     - bit-reversed bins into the symbol store, sweep in natural order, PRB assembly,
       compressed store and its read port
     - ``u_ss0`` to ``u_ss3``
   * - ``ulfe_bfp``
     - exponent and 9-bit mantissas of one PRACH PRB (the sweep lanes compress their own)
     -
   * - ``ulfe_section``
     - descriptor reader, message and section order, PRB reads
     - ``u_desc``
   * - ``ulfe_packer``
     - eCPRI and O-RAN headers, byte alignment, AXI4-Stream register slice
     -
   * - ``ulfe_prach_branch``
     - NCO and mixer, decimation by 16, occasion timing (one instance a branch)
     -
   * - ``ulfe_prach_fft``
     - folded 256-point transform shared by the branches, PRACH PRB buffers
     - ``u_prach_ws``
   * - ``ulfe_regs``
     - AHB-Lite slave, registers, header queue, descriptor write port, status, counters,
       every crossing between the domains
     -

Wrappers hold every macro and special cell: ``ulfe_sram_256x256``, ``ulfe_sram_256x128``,
``ulfe_regfile_128x64``, ``ulfe_clock_gate`` (an ``ICGx2`` cell, SE from ``scan_en``),
``ulfe_sync`` (two flops) and ``ulfe_reset_sync``. ``ulfe_twiddle_rom`` gives the twiddle
table ``W`` with one cycle of latency, pruned by its parameter ``STEP`` to the indices in use,
and serves the PRACH transform (index ``16j``) and the NCO (index ``4k``, with ``C = wr`` and
``S = -wi``). The transform's multipliers read an octant-folded table
(``ulfe_fft_twiddle_table``). Both tables are generated by ``tools/gen_twiddle_rom.py``,
which checks every folded entry against the directly computed one.

The top parameter ``PRACH_BRANCHES`` is 1 in this build, the value nearest the planned
size after the first synthesis (two were planned), and the RTL supports 1 or 2. Three or
four branches would move each branch's second buffer into the symbol store's free words,
which is not built.

Planned size
~~~~~~~~~~~~

The customer's estimate of about 50,000 standard cells for this block predates the RTL, and
the synthesized netlist holds 109,041 cells with one PRACH branch (synthesis of commit
0290861, per unit from its report). The planned size is that figure. The transform's register
delay lines and twiddle multipliers and the reorder unit's sweep lanes are most of it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - unit
     - cells
     - main content
   * - ``ulfe_fft``
     - 54,411
     - register delay lines, twelve butterflies, five twiddle multipliers
   * - ``ulfe_reorder``
     - 14,964
     - sweep lanes with their compressors, store ports
   * - ``ulfe_prach_fft``
     - 13,099
     - folded 256-point transform, PRB buffers, compressor
   * - ``ulfe_prach_branch`` (one)
     - 8,936
     - NCO, mixer, CIC decimator
   * - ``ulfe_regs``
     - 5,613
     - registers, header queue, counters, crossings
   * - ``ulfe_section``
     - 4,513
     - descriptor walk and issue
   * - ``ulfe_phase_comp``
     - 4,005
     - complex multiplier
   * - ``ulfe_packer``
     - 2,020
     - headers and stream slice
   * - ``ulfe_input``
     - 1,457
     - input registers and framing
   * - top and reset synchronizer
     - 23
     -
   * - total
     - 109,041
     -

Sign-off's size check allows 1.5 times the locked figure of 100,000 cells, buffers and ties
aside. Layout adds the tree, hold and repair buffers and the scan port buffers on top.

Unit interfaces
~~~~~~~~~~~~~~~

Every core unit has ``clk`` (``core_clk``) and ``rst_n`` (the synchronized core reset, used
synchronously except by ``reset_hold``). A unit with clock gates also has ``scan_en``, which
holds its gates open in scan shift. Wide register groups that share an enable are clocked
through ``ulfe_clock_gate`` rather than held by multiplexers, because an ASAP7 flop has no
enable and each held bit would cost two or three cells. Pulses are one cycle wide. Streams
carry no back-pressure unless a ready signal is listed.

``ulfe_input``

.. list-table::
   :header-rows: 1
   :widths: 40 8 52

   * - ports
     - dir
     - function
   * - ``fe_valid``, ``fe_i[15:0]``, ``fe_q[15:0]``, ``fe_sym``
     - in
     - the top's ports, registered at the edge inside the unit
   * - ``cfg_enable``, ``cfg_symbol_index[5:0]``, ``cfg_halving[11:0]``
     - in
     - core copies of ``CTRL.ENABLE``, ``SYMBOL_INDEX``, ``HALVING``
   * - ``hreset_seen``
     - in
     - the AHB reset as seen in the core; takes no further symbol or sample while high. It
       ends an open frame, or the padding after an early strobe, without a record, and clears
       the dropped records not yet given.
   * - ``hdr_valid``, ``hdr_phase[31:0]``, ``hdr_ids[23:0]``
     - in
     - head of the header queue; after ``hdr_pop`` the next entry shows from the next cycle
   * - ``hdr_pop``
     - out
     - the head is taken or discarded
   * - ``fft_valid``, ``fft_i[14:0]``, ``fft_q[14:0]``, ``fft_first``, ``fft_mask[11:0]``
     - out
     - kept and padded samples to the transform; mask with ``fft_first``
   * - ``phase_valid``, ``phase_word[31:0]``
     - out
     - the frame's phase factor, with its last sample (0x00004000 without a header); a frame
       ended by an AHB reset gives none
   * - ``raw_valid``, ``raw_i[14:0]``, ``raw_q[14:0]``, ``raw_start``, ``raw_count[5:0]``
     - out
     - every requantized sample while enabled, to the PRACH branches; ``raw_start`` marks
       a counted strobe's sample and ``raw_count`` its count
   * - ``meta_valid``, ``meta_dropped``, ``meta_bad``, ``meta_header``,
       ``meta_count[5:0]``, ``meta_ids[23:0]``
     - out
     - one record per counted strobe; a frame's record is pushed when its last sample enters
       the transform, and the records of the symbols dropped during that frame follow it, one
       a cycle. Records are in strobe order.
   * - ``ev_dropped_sample``, ``ev_early``, ``ev_dropped_symbol``, ``ev_missing``,
       ``ev_stale``
     - out
     - event pulses for the counters
   * - ``state_count[5:0]``, ``state_framing``
     - out
     - for ``CORE_STATE``

``ulfe_fft``

.. list-table::
   :header-rows: 1
   :widths: 40 8 52

   * - ports
     - dir
     - function
   * - ``scan_en``
     - in
     - to the clock gates
   * - ``in_valid``, ``in_i[14:0]``, ``in_q[14:0]``, ``in_first``, ``in_mask[11:0]``
     - in
     - 4,096 samples a frame. The unit is held in reset while ``hreset_seen`` is high, so a
       frame ended by an AHB reset and the frames behind it never leave.
   * - ``out_valid``, ``out_i[14:0]``, ``out_q[14:0]``, ``out_first``, ``out_last``
     - out
     - results in sequence (bit-reversed) order

``ulfe_phase_comp``

.. list-table::
   :header-rows: 1
   :widths: 40 8 52

   * - ports
     - dir
     - function
   * - ``phase_valid``, ``phase_word[31:0]``
     - in
     - queued, two frames deep, and taken at each ``in_first``
   * - ``in_valid``, ``in_i``, ``in_q``, ``in_first``, ``in_last``
     - in
     - from the transform
   * - ``out_valid``, ``out_i[14:0]``, ``out_q[14:0]``, ``out_first``, ``out_last``
     - out
     - compensated bins, same order

``ulfe_reorder``

.. list-table::
   :header-rows: 1
   :widths: 40 8 52

   * - ports
     - dir
     - function
   * - ``in_valid``, ``in_i``, ``in_q``, ``in_first``, ``in_last``
     - in
     - compensated bins in bit-reversed order
   * - ``sym_ready``
     - out
     - pulse: the compressed area holds the next frame's 264 PRBs
   * - ``sym_due[1:0]``
     - out
     - frames written or being swept that will still give a ``sym_ready``
   * - ``sym_release``
     - in
     - pulse: the section unit has finished with the compressed area
   * - ``overrun``
     - out
     - pulse: a frame's first bin arrived while the previous frame still waits for the
       store; the section unit answers with ``sym_release`` within 4 cycles
   * - ``rd_req``, ``rd_src[1:0]``, ``rd_buf``, ``rd_prb[8:0]``
     - in
     - PRB read: source 0 main (PRB 0 to 263), 1 or 2 PRACH branch (buffer, PRB 0 to 11)
   * - ``rd_ack``
     - out
     - the request is taken in this cycle
   * - ``rd_valid``, ``rd_data[223:0]``
     - out
     - PRB words in request order, byte 0 in bits 7:0
   * - ``pr_wr_req``, ``pr_wr_branch``, ``pr_wr_buf``, ``pr_wr_prb[3:0]``,
       ``pr_wr_data[223:0]``
     - in
     - PRACH PRB write into the PRACH area
   * - ``pr_wr_ack``
     - out
     - the write is taken in this cycle
   * - ``ev_overrun``
     - out
     - event pulse

``ulfe_bfp``

.. list-table::
   :header-rows: 1
   :widths: 40 8 52

   * - ports
     - dir
     - function
   * - ``in_valid``, ``in_data[359:0]``
     - in
     - 12 resource elements, element ``m`` with I in bits ``30m+14:30m`` and Q in
       ``30m+29:30m+15``
   * - ``out_valid``, ``out_data[223:0]``
     - out
     - the 28 PRB bytes, byte 0 in bits 7:0, after a fixed latency of two cycles

``ulfe_section``

.. list-table::
   :header-rows: 1
   :widths: 40 8 52

   * - ports
     - dir
     - function
   * - ``meta_*``
     - in
     - records from ``ulfe_input``. Frame records are queued four deep, each with the count
       of the symbols dropped ahead of it, and the drops after the newest frame are counted in
       a tail register. A count is 13 bits, since a padding gives at most 4,096 dropped
       symbols.
   * - ``sym_ready``, ``sym_due[1:0]``, ``overrun``; ``sym_release``
     - in; out
     - store hand-shake with ``ulfe_reorder``
   * - ``rd_*``
     - out and in
     - PRB reads, as at ``ulfe_reorder``
   * - ``prach_complete[1:0]``, ``prach_newest[1:0]``
     - in
     - per branch: a buffer has completed since reset; the newest complete buffer
   * - ``prach_hold[1:0]``, ``prach_hold_buf[1:0]``
     - out
     - per branch: a section is reading this buffer, which must not be overwritten
   * - ``hclk``, ``desc_wen``, ``desc_waddr[6:0]``, ``desc_wdata[63:0]``,
       ``desc_wmask[63:0]``
     - in
     - write port of ``u_desc``, in the ``hclk`` domain
   * - ``rb_req``, ``rb_addr[6:0]``; ``rb_ack``, ``rb_data[63:0]``
     - in; out
     - descriptor read-back for the AHB side, core domain, served between the unit's own
       reads
   * - ``bank_owned[1:0]``
     - in
     - core view of bank ownership
   * - ``bank_return``, ``bank_return_index``; ``bank_busy[1:0]``
     - out
     - pulse returning a bank; level while a message reads a bank
   * - ``hreset_seen``
     - in
     - finish the message in flight with zero PRBs and send nothing more. While it is high the
       frame records, the drop tail, the run and the ready counts are cleared and no run takes
       its turn. The frames that the store still holds (``sym_due`` at the re-enable) and a
       frame holding the store at the reset are given back with ``sym_release`` unsent.
   * - ``pk_valid``, ``pk_kind[1:0]``, ``pk_last``, ``pk_data[223:0]``; ``pk_ready``
     - out; in
     - items to the packer (below)
   * - ``pk_cut``
     - out
     - high from a cut (``overrun`` or ``hreset_seen``) until the next symbol starts. The next
       symbol waits until the item queue is empty, so that the packer can tell the cut
       symbol's items from the next one's.
   * - ``ev_sent``, ``ev_desc_error``
     - out
     - event pulses
   * - ``ev_no_bank[12:0]``
     - out
     - symbols without their bank, as a count in one cycle

A symbol that sends nothing joins a run at once, also while a symbol is being sent. These are
the dropped symbols of a record, and a frame whose sweep has ended and that is freed, bad,
without a header. Behind a symbol held by ``tready`` only the run
and at most one frame that may still be sent therefore wait. The run keeps only the banks
that it names and which of them came first. Its turn comes once the symbol before it has
ended, and it then returns each of those banks that the core owns, in that order, and counts
the others in ``ev_no_bank``. A later symbol of a bank that the run already names cannot find
that bank, so it is counted when it joins. A frame that may still be sent takes its own turn
after the run ahead of it, and is sent if the core owns its bank or counted otherwise. Banks
are thus still handled in strobe order.

Packer items: kind 0 is a message header with the payload size in bits 15:0, the eAxC ID in
31:16, the filter index bit in 32 and the ``HDR_PUSH`` IDs word in 56:33. Kind 1 is a
section header with ``sectionId`` in 11:0, ``startPrb`` in 21:12 and ``numPrb`` in 29:22.
Kind 2 is one PRB of 28 bytes. ``pk_last`` marks a message's last PRB.

``ulfe_packer``

.. list-table::
   :header-rows: 1
   :widths: 40 8 52

   * - ports
     - dir
     - function
   * - ``pk_*``
     - in
     - items from ``ulfe_section``
   * - ``pk_cut``
     - in
     - the symbol is cut. Only the message on the stream (a beat offered, or the last
       transfer not its ``tlast``) goes on to its ``tlast``. A later message already held, at
       most one in the spare beat or the pending bytes, is dropped and its sequence number
       used again. Every item after the last one of the message on the stream, or every item
       if no message is on it, is taken and discarded until ``pk_cut`` falls. A discarded item
       does not clock the pending bytes, which hold the message on the stream.
       ``m_axis_tvalid`` is never withdrawn, since the spare beat is not yet offered.
   * - ``m_axis_*``
     - out and in
     - the top's stream ports; ``m_axis_tready`` drives a two-entry register slice

``ulfe_prach_branch``

.. list-table::
   :header-rows: 1
   :widths: 40 8 52

   * - ports
     - dir
     - function
   * - ``scan_en``
     - in
     - to the branch's clock gate, which stops the branch between occasions
   * - ``raw_*``
     - in
     - from ``ulfe_input``
   * - ``cfg_enable``, ``cfg_start[5:0]``, ``cfg_repeat[3:0]``, ``cfg_freq[31:0]``,
       ``cfg_offset[12:0]``
     - in
     - core copies of the branch's registers
   * - ``dec_valid``, ``dec_i[14:0]``, ``dec_q[14:0]``, ``dec_first``, ``dec_last``
     - out
     - decimated samples, 256 a repetition

``ulfe_prach_fft`` has the parameter ``BRANCHES`` and takes every branch's ``dec_*``
as flat vectors, ``cfg_halving[7:0]``, and ``prach_hold``, ``prach_hold_buf``. It drives
``pr_wr_*`` into ``ulfe_reorder``, ``prach_complete``, ``prach_newest`` and the pulse
``ev_prach_done``.

``ulfe_regs`` holds both domains' sides of every crossing. It drives the core copies of
the configuration (``cfg_*``, PRACH fields as flat vectors by branch), the header queue's
head, ``bank_owned``, the descriptor write port and ``hreset_seen``. It takes
``hdr_pop``, ``bank_return``, ``bank_busy``, the read-back answers, the state fields,
every event pulse and the count ``ev_no_bank``, which feed the counters (core domain) and
``STATUS`` (AHB domain). ``CNT_NO_BANK`` adds the count, and every other counter counts one
for each pulse.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - signal
     - scheme
     - note
   * - configuration registers
     - qualified
     - a toggle per update; the core copies the held value after the toggle is
       synchronized, and acknowledges with a toggle; the next write waits for it
   * - header queue
     - qualified
     - a write toggle and a read toggle per entry; an entry is read only while full
   * - bank ownership
     - qualified
     - hand-over and return toggles per bank; descriptors are read only after the toggle
   * - counters and descriptor read-back
     - request and acknowledge
     - the core captures the value on the synchronized request and toggles the
       acknowledge; the AHB side reads the held value after it
   * - events
     - request and acknowledge
     - a pending flag per event in the core, cleared by the acknowledge, so no event is
       lost for ``STATUS``
   * - resets
     - synchronizer
     - each reset reaches the other domain through ``ulfe_sync``

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 22 18 25 15

   * - instance
     - macro
     - size
     - use
     - clock
   * - ``u_dl0``
     - ``fakeram7_256x256``
     - 33.25 x 84 um
     - delay 2048
     - ``core_clk``
   * - ``u_dl1``
     - ``fakeram7_256x256``
     - 33.25 x 84 um
     - delays 1024, 512, 256
     - ``core_clk``
   * - ``u_ss0`` to ``u_ss3``
     - ``fakeram7_256x256``
     - 33.25 x 84 um
     - symbol store banks
     - ``core_clk``
   * - ``u_prach_ws``
     - ``fakeram_256x128``
     - 16.72 x 84 um
     - PRACH workspace
     - ``core_clk``
   * - ``u_desc``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6 um
     - descriptors
     - ``hclk`` write, ``core_clk`` read

The kit ships abstract, typical-only views of these macros, so every figure that depends on
them is an estimate, and sign-off derates them by 10%. The kit's model of the register file
has the wrong ports, so the project has its own models with the LEF's pin names
(``rtl/macros``). A 256x256 macro has no write mask, so every write is a whole word.

Transform delay lines
~~~~~~~~~~~~~~~~~~~~~

Samples are 32-bit slots, eight to a 256-bit word, with I in bits 14:0 and Q in bits 30:16 of
the slot. The 2048 delay fills ``u_dl0`` (256 words). The 1024, 512 and 256 delays share
``u_dl1`` at words 0 to 127, 128 to 191 and 192 to 223. Each line has two write registers
and a read register with a one-word prefetch (240 bits each, since bits 15 and 31 of a slot
are always 0), so every access has a window of eight cycles, and a round-robin arbiter serves
each macro's single port. Grants are registered, so address and write data reach the macro
from flops. A stage makes one read and one write per eight samples, so ``u_dl1`` is busy at
most six cycles in eight. The drain's reads are never refused, and input-paced accesses wait
at most five cycles in their windows instead, so a frame's last bin leaves 4,132 cycles after
its last sample when nothing follows.

The register delay lines (128 down to 1) are shift registers clocked through
``ulfe_clock_gate`` on a push or a drain step, with no read multiplexer. A counter of the
differences still stored lets the next frame's pushes shift out the rest of a drain that it
cuts short, in which case the drain runs at the input's pace.

Symbol store
~~~~~~~~~~~~

The four banks ``u_ss0`` to ``u_ss3`` each hold a 128-word reorder area (words 0 to 127), a
66-word compressed area (128 to 193) and a PRACH area (208 to 223), and 50 words stay free.
The transform's output order is bit-reversed, so eight consecutive outputs differ only in bits
11 to 9 of their bin index. The writer gathers them into one word whose lane ``i`` holds a
bin of region ``i`` (bins ``512i`` to ``512i+511``), and word offset ``o`` holds bins
``512i+o``. Successive frames alternate between a natural and a bit-reversed address map, so
the sweep of one frame frees addresses in the order in which the next frame's writer needs
them, and one 512-word area serves every frame.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * -
     - natural map
     - bit-reversed map
   * - location ``a`` of offset ``o``
     - ``a = o``
     - ``a = bitrev9(o)``
   * - writer word ``k`` (outputs ``8k`` to ``8k+7``)
     - ``a = bitrev9(k)``
     - ``a = k``

In both maps the bank is ``{a[1]^a[7], a[0]^a[8]}`` and the word address ``a[8:2]``, so any
four consecutive offsets lie in four banks. The first frame after reset uses the natural map,
and the map changes at each frame's last bin. The writer has priority on every bank, so the
transform never waits.

The sweep reads the frame's words once, two offsets a step, in natural order. It starts as
soon as the frame is written, and its compressed writes wait until the previous frame's
sections have released the compressed area, which leaves a wide margin to the next frame's
writer after an overrun. Seven lanes form the PRBs that start in their regions (regions 3 and
4 share a lane, because PRBs 260 to 263 and 0 to 3 are never formed at the same steps). A
lane keeps six pairs of bins until its PRB's last pair is read, and compresses the PRB by
the block floating point rule in the following steps. The four PRBs that straddle two regions
(46, 89, 174 and 217) take their tail bins from the next region's first offsets, which are
kept in registers when they are read and fed back at steps 256 to 259, so nothing is read
twice. The sweep takes 265 steps and at most 434 cycles with the next frame's writer and
PRACH writes competing, within the 600 cycles of the deadline budget.

A compressed PRB (28 bytes) is one word. PRB ``p`` lies in bank ``{p[1]^(p >= 132), p[0]}``
at address ``128 + p/4``. Flipping the group bit for the upper half sends the PRBs that two
lanes finish in the same step to different banks. Sections read the compressed area at
random, so sections can leave in any order. PRACH PRB ``r`` of branch ``b``, buffer ``u``,
lies in bank ``r[1:0]`` at address ``{4'b1101, b, u, r[3:2]}``.

Write priority on a bank is the writer, then PRACH writes, then compressed PRBs, then sweep
reads, then section reads.

Floorplan
---------

The macro is a rectangle with aspect at most 1.3. Its core is sized from the first
synthesis at 54% utilization of cells and macros. Since the RTL mends of release 1.2 the flow
sets 54.2%: at 54% their netlist gives a die of 66,647 um2, over the die's limit of 66,500 um2,
and at 54.2% a die of 289.656 x 229.248 um (66,403 um2), 54.3% of the core at the
floorplan by the outline check's count. The macros take 18,400 um2 (six of
2,793 um2, one of 1,404 um2 and one of 281 um2). The macros' pins are all on one vertical
edge on M4, so every macro stands in a column with its pin edge toward the logic it serves.
Columns from west to east:

1. West band: ``fe_`` pins, input registers, prefix removal, the PRACH branches, and
   ``u_prach_ws`` in the north half with its pins east.
2. Column A: ``u_dl0`` south and ``u_dl1`` north, pins east.
3. Transform band, the widest: the staging slices of both delay-line macros and the
   butterflies of stages 1 to 4 against column A's pins, then stages 5 to 12 and the phase
   compensation flowing east.
4. Column B: ``u_ss0`` south and ``u_ss1`` north, pins east.
5. Store channel: reorder writer, sweep, compressors, section reads.
6. Column C: ``u_ss2`` and ``u_ss3``, pins west, facing the channel.
7. East band: packer, stream register slice and ``m_axis_`` pins, with ``u_desc`` at the
   north-east corner.

The AHB logic, ``hclk``, ``hresetn`` and scan pins lie along the north edge, ``core_rst_n``
on the west edge. Macros stand flush with the core edge or at least 14 um from it, so that
no short row loses its taps. Channels between facing macros carry soft blockages so that the
placer keeps their mouths open.

The slice script places the staging registers, butterfly registers and multiplier registers
of ``u_dl0`` and ``u_dl1`` as bit-ordered slices. A bit's flop sits on the row of its SRAM
data pin, and the rest of the logic is placed around them. The cells are marked FIRM, and a
check after detailed placement and after every ECO confirms that each is still on its site.

Clock tree
----------

``core_clk`` enters at the south-west corner and clocks 27,458 registers and eight macro
clock pins. Insertion must stay under 350 ps and skew under 80 ps at the slow corner. Both are
measured by the project's own script over every register and macro clock pin, as late
arrivals of the rising edge with the SDC's 5% derates and the port's ``BUFx2`` driving cell,
from the extracted parasitics of the routed layout.

The distribution is built by the project's script (``flow/clock_tree.tcl``) from the placed
sinks, before the tree builder runs; the builder then builds only the ``hclk`` tree. The
sinks are found by query: the register clock pins on ``core_clk``, the clock gates (cloned
first, part 4) and the macro clock pins. Every path from the pin to a register passes the same
stages:

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - stage
     - cell and load
     - placement
   * - port driver
     - the SDC's ``BUFx2`` into the pin
     - south-west corner
   * - trunk 0 and 1
     - ``BUFx16f`` (SLVT), each driving one ``BUFx16f`` about 130 um on
     - at the pin, and halfway along an L-shaped path (east, then north)
   * - trunk 2 (the root)
     - ``BUFx16f`` driving the four level-1 buffers
     - at the centre of the level-1 buffers
   * - level 1
     - ``BUFx24`` driving eight level-2 buffers
     - at the centre of its eight children
   * - level 2
     - ``BUFx24`` driving its taps (about ten)
     - at the centre of its taps
   * - tap
     - ``BUFx24`` driving at most 12 leaf cells within a half-perimeter of 40 um
     - at the centre of its leaf cells
   * - leaf
     - a gate clone (``ICGx4``) with at most 20 registers within 24 um, a ``BUFx12f`` with at
       most 28 free registers within 30 um, or a ``BUFx12f`` for one macro clock pin
     - among its registers; a macro's beside its pin

1. Trunk. The path from the pin to the centre of the level-1 buffers, about 265 um, is split
   into two equal stages. The trunk nets and every net from the root down to the taps take
   the clock rule ``clock_trunk`` (default width, double spacing on M5 to M7), and the
   global router keeps clock nets on M5 to M7. Leaf nets, which end on registers or macros,
   keep the default rule and are routed with the signals.
2. Levels. The taps are split by count, at the median of the wider side: in four parts for
   the four level-1 buffers, then each part in eight for the level-2 buffers, so that every
   buffer of a level drives about the same number of loads. A level buffer sits at the
   centre of its children; a centre that falls in a macro or its halo moves straight out to
   the nearest place clear of every macro, and the legaliser then puts it on a free site in
   the band or channel.
3. Taps and leaves. Leaf cells are grouped into taps by splitting at the median of the wider
   side until a group has at most 12 cells within a half-perimeter of 40 um and its bounding
   box crosses no macro or halo, so that a tap lies in one band or channel and is never in a
   halo. Free registers are grouped into leaf clusters the same way (at most 28 within
   30 um). The tap count follows from the sinks per band: on run 10's placement, 315 taps
   over 2,172 leaf cells (409 free-register leaves, 1,755 gate clones and eight macro
   leaves).
4. Gates. Every clock gate is cloned before the distribution is built, one clone (``ICGx4``,
   SLVT) for each cluster of at most 20 of its registers within 24 um (half-perimeter),
   placed among them. A gate behind another gate is moved onto the parent's clock with the
   two enables ANDed. A clone is a leaf cell like a free-register leaf buffer, so a free and
   a gated register both pass a tap and then one leaf stage.
5. Macros. The SRAM clock pins and the register file's read clock are taken off the clock
   before the distribution is built. Each gets a ``BUFx12f`` of its own beside the pin, a
   leaf cell that is grouped into a tap with the others, so that a macro is clocked one leaf
   stage after its tap like the registers around it. That leaf drives one pin and is about
   15 ps faster than a register leaf (build 3: 17 ps against 33 to 37 ps), so a macro is
   clocked that much ahead of its neighbours. Paths into the macro gain that much hold
   margin and lose that much setup margin, and sign-off's timing measures both. The register
   file's write clock stays on the ``hclk`` tree.

Every path passes the same stages up to the leaf: three trunk buffers, two levels and a tap.
The leaf stage is one cell of three kinds (a gate clone, a free-register leaf buffer or a
macro's leaf buffer), and a port register that the flow delays (below) has one more buffer.
No stage inverts, and the script stops with an error if the cells it is given would invert
the clock.

The budget is set at the slow corner by stage, as late arrivals with the 5% derates, from
the latest path of build 3 of the distribution on run 10's placement with the scaled estimate
(run 11 record). A stage's figure is the arrival at its cell's output less the arrival at the
previous cell's output, so it holds the wire into the cell. For a ``BUFx16f`` driving one
buffer over a wire of length L, the delay before derates is about 18.4 + 0.076 L + k L^2 ps,
where k = r c / 2 from the layer's resistance and capacitance per micron: 1.66e-3 with the
flow's M5 estimate, about 0.72e-3 on M6 and 1.1e-3 on M5 with sign-off's capacitance. That
gives 41 ps for a 133-um trunk stage on M6, 43 ps derated, and trunk 1 measures 40.8 ps. The
formula holds for one load only: the root, the levels and the taps drive four to twelve loads
over wires of 100 to 300 um and measure 50 to 72 ps.

.. list-table::
   :header-rows: 1
   :widths: 42 12 16 30

   * - stage
     - budget (ps)
     - build 3 (ps)
     - load
   * - port driver and trunk 0
     - 30
     - 30.2
     - one ``BUFx16f`` 130 um on
   * - trunk 1
     - 40
     - 40.8
     - the root, 130 um on
   * - root
     - 50
     - 52.0
     - four level-1 buffers, 277 um of wire in all
   * - level 1
     - 60
     - 62.4
     - eight level-2 buffers over a quadrant
   * - level 2
     - 60
     - 71.7
     - ten taps over 115 um, five of them across a macro column
   * - tap
     - 45
     - 50.6
     - nine leaf cells
   * - leaf cell and its wire
     - 45
     - 35.4
     - a gate clone and its registers
   * - total
     - 330
     - 343.3
     -

The total leaves 20 ps of the 350 ps limit to the estimate's error and to routing. Build 3
is over it by 13.3 ps, in the root and the two levels, the stages that carry the clock across
the die and a quadrant. Its fast-corner insertion reads 255.8 ps. On run 15's routed layout
(release 1.3), with sign-off's parasitics, the latest path reads 340.9 ps at the slow corner
(port driver and trunk 0 29.0, trunk 1 36.2, root 49.7, level 1 67.8, level 2 59.0, tap 62.7,
gate clone and wire to the register 36.6 ps) and 255.4 ps at the fast, with 55.3 and 46.5 ps
of skew.

Skew is budgeted at 60 ps. The stages above level 2 differ little between paths, since
every buffer of a level drives about the same number of loads. The rest comes from the last
three stages: a level-2 buffer with fewer or closer taps (up to 25 ps earlier), a tap with
one or two leaf cells against twelve (up to 20 ps) and a leaf with a few registers or one
macro pin against a full gate clone (up to 20 ps). Build 3 reads 57.1 ps at the slow corner,
between a free register whose level 2, tap and leaf stages took 46.0, 31.5 and 17.3 ps and
the latest gated register above (71.7, 50.6 and 33.0 ps), and 47.4 ps at the fast corner.

The ``fe_`` registers at the west and the ``m_axis_`` registers at the east must arrive within
44 ps of their mean (5% of the period). After the tree is built, a port register clocked more
than 30 ps ahead of that mean gets a buffer ahead of its clock pin. A port register later than
the mean has no such remedy in the flow, and sign-off's ``clocks`` check measures it. The
distribution does not bound the port registers' own spread, so that check is what holds the
rule. Register delay lines gate their clock on their push enable, and idle PRACH branches
gate off.

A distribution is judged on the clock tree database with an estimate that sees each clock
net's layer: the clock nets are routed globally alone under the flow's clock layers and rule,
and their capacitance is scaled by 0.69 (``make clock-parasitics CLOCK_ESTIMATE=route``).
Run 10's tree was the tree builder's, binary from one root with its leaf clusters below
the last level. On its clock tree database this estimate read 390.4 ps at the slow corner
against 388.4 ps from sign-off's extraction of the routed layout (skew 75.8 ps against
70.9 ps), and 295.4 ps against 294.7 ps at the fast corner. The factor 0.69 comes from that
one layout. Pass or fail on the limits is decided on the routed layout.

Power grid and layers
---------------------

Signals and clocks route on M1 to M7, and M8 and M9 hold the grid alone. The cells take the
supply from the M1 and M2 follow-pin rails, and via stacks join every strap layer to the one
below it, down to the rails and to the macros' M4 supply pins. The supply pins are the M9
straps (``flow/pdn.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 18 40

   * - layer
     - direction
     - width (um)
     - pitch per rail (um)
     - use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - follow-pin rails
   * - M5
     - vertical
     - 0.12
     - 5.4
     - rails and SRAM pins, 1.08 um pitch over the register file
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - M5 to M7
   * - M7
     - vertical
     - 0.544
     - 21.6
     - M6 to M8
   * - M8
     - horizontal
     - 2.0
     - 7.0
     - distribution
   * - M9
     - vertical
     - 2.0
     - 10.0
     - supply pins, VSS 5 um east of VDD

Each rail is fed at the SoC's bumps over the block: an array of 30 bumps per rail at a 50 um
pitch, with the VSS bumps 25 um east of the VDD bumps, centred on the die (Integration notes,
Power). Because the M9 straps of the two rails alternate every 5 um, each bump lies on a strap
of its own rail, and its 16 um pad is taken as four source points on that strap. The static
drop must stay under 2% of the 0.7 V supply (14 mV) on each rail. The grid is sized for 1.6%
(11.2 mV) in the estimate below, which leaves room for the estimate's own error and for the
next layout.

The straps are sized for the sign-off power of the routed layout of run 6, 101.3 mW at the
workload's activity, not for the plan's 60 mW. Of that power, 47.5 mW is in the macros,
including the 3 mW counted for each 256x256 SRAM and 1.5 mW for each other macro, and
53.8 mW is in the cells. Each rail carries 145 mA, 2.2 A/mm2 averaged over the die, so a bump
feeds 4.8 mA on average. Two places carry far more. The register file draws 5.7 mW (8.2 mA) on its
8.4 um by 33.6 um, about 29 A/mm2, and the cells of the PRACH transform's complex multiplier
reach about 6.5 A/mm2 over 40 um by 20 um in the north-west (in the estimate below).

Resistances are the kit's values that the sign-off ``ir`` check uses, 0.401 ohm a square on
M7, M8 and M9 and 6.3 ohm a cut on V8. M8 and M9 are at most 2 um wide (``MAXWIDTH`` in the
technology LEF, rules M8.W.5 and M9.W.5 of the deck), so the top straps take that width and
their pitch sets the resistance. Run 6's 1.6 um straps at 21.6 um gave each rail 5.4 ohm a
square on each of M8 and M9. The straps above give 1.4 ohm a square on M8 and 2.0 ohm a
square on M9. M5 to M7 keep run 6's widths and pitches for signal routing. Only the register
file's M4 pins meet M5 straps at 1.08 um, and the core's M5 straps are moved by their offset
(see below).

Run 6 failed sign-off's ``ir`` check with 2.74% on VDD and 4.16% on VSS, both worst at the
register file in the north-east corner. The VSS bump columns of that plan ended at
x = 241.6 um, about 43 um west of the register file, so the cells in the north-east corner
saw 20 to 23 mV on VSS. The register file itself was fed through two M5 straps per rail and
twelve two-cut V5 vias, which carried up to 1.1 mA each, and its drop was 6.5 mV larger than
that of the cells beside it. Each bump had also been moved to the nearest strap at a 21.6 um
pitch, which left 64.8 um instead of 50 um between two columns of each rail (VDD at
x = 115.6 and 180.4 um, VSS at 90.4 and 155.2 um).

The figures below come from ``tools/early_ir.tcl``. It rebuilds the grid of a database with a
grid script (``pdngen -ripup``, ``pdngen -reset``, the script, ``pdngen``), takes the feed
points from ``tools/power_sources.tcl``, checks each net with ``check_power_grid``, gives each
instance its power from the sign-off ``power`` run (``instances.tsv``, with the macro additions
of ``signoff/ulfe.limits.toml``) and runs ``analyze_power_grid``. The placed database lacks
the clock tree and the hold buffers, 21 mW of cell power, which is spread over the other cells
in proportion to their power. On run 6's routed database, with run 6's grid and feed points,
the estimate gives exactly the sign-off figures (19.21 mV and 29.14 mV at the register file).
On run 6's placed database it gives 2.71% and 4.08%, 1% to 2% below them. The script runs from
the project's root with the database, the grid script and an output folder named in
``EARLY_IR_ODB``, ``EARLY_IR_GRID`` and ``EARLY_IR_DIR``, in about five minutes a net
(``EARLY_IR_NETS`` runs one net a session, ``EARLY_IR_SOURCES`` takes the feed points from a
file as they stand).

.. list-table::
   :header-rows: 1
   :widths: 36 14 10 10 30

   * - grid
     - database of run 6
     - VDD
     - VSS
     - worst at
   * - run 6 grid and bump plan
     - routed
     - 2.74%
     - 4.16%
     - register file
   * - run 6 grid and bump plan
     - placed
     - 2.71%
     - 4.08%
     - register file
   * - M8 and M9 at 2 um and 10 um, centred bump array
     - placed
     - 1.98%
     - 1.36%
     - register file (VDD), multiplier (VSS)
   * - and M5 at 1.08 um over the register file
     - placed
     - 1.52%
     - 1.36%
     - register file (VDD), multiplier (VSS)
   * - and M8 at 7 um
     - placed
     - 1.31%
     - 1.20%
     - register file (VDD), multiplier (VSS)
   * - and M8 at 7 um
     - routed
     - 1.67%
     - 1.26%
     - clock buffers beside column B
   * - and the M5 offset at 3.9 um (``flow/pdn.tcl``)
     - placed
     - 1.32%
     - 1.22%
     - register file (VDD), multiplier (VSS)
   * - and the M5 offset at 3.9 um (``flow/pdn.tcl``)
     - routed
     - 1.33%
     - 1.22%
     - register file (VDD), clock buffer beside column C (VSS)

The routed database holds the clock tree, and some of its largest buffers (``BUFx24`` and
``BUFx12``) stand at the ends of the rows beside the macros. There the rails are fed from one
end only, and with the M5 offset at 0.3 um the nearest strap pair lay up to 5.3 um into the
rows beside columns B and C, so a clock buffer at x = 197 um reached 11.7 mV on VDD. The
offset of 3.9 um brings a pair within 3.6 um of the row ends at every pin edge of run 6's
floorplan, and within 4.2 um at the other macro sides and the core edge.

With ``flow/pdn.tcl`` the worst VDD drop is 9.2 mV (placed) and 9.3 mV (routed) at the
register file. The worst VSS drop is 8.6 mV, at the complex multiplier on the placed database
and at a clock buffer beside column C on the routed one. On the routed database, which has
its own clock tree, the multiplier's VSS drop is 5.9 mV. By hand, most of the multiplier's drop
lies in the M6 and M7 straps that carry its current up to M8, and a VSS bump lies 9 um away.
Denser M7 straps were not tried, because the grid meets 1.6% without them. Every figure in
this table is an estimate on run 6's databases with the grid rebuilt. The sign-off figure for
this grid comes only from the next routed layout.

Threshold voltages
------------------

LVT is the main flavour and gives the flops and clock buffers. SLVT is used only on paths
that need it, at most 32% of cells. RVT serves paths with slack, for leakage.

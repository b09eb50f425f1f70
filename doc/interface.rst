Interface
=========

The slice has one clock and reset pair for each side of the die-to-die link, five receive lanes and two transmit lanes that face the PHY, a timebase and status group on the top edge, and the scan group. All numbers in this document are binding for the RTL, the reference model and the testbench.

Ports
-----

============================ ====== ===== ==========================================================
Port                         Dir    Width Function
============================ ====== ===== ==========================================================
``core_clk``                 in     1     core clock, 1,105.92 MHz
``core_rst_n``               in     1     core reset, active low, asserted asynchronously
``rx_fclk``                  in     1     forwarded receive clock, 491.52 MHz, asynchronous to core_clk; at most 2% fast, so that a sample period lasts at least 34 core_clk cycles, and cycle jitter within the 30 ps of clock uncertainty
``rx_rst_n``                 in     1     receive reset from the PHY, active low
``rx_data``                  in     4     DDR data lanes, one antenna-carrier stream (AxC) each
``rx_ctrl``                  in     1     DDR control lane
``tx_data``                  out    2     DDR transmit lanes
``tx_fclk``                  out    1     forwarded transmit clock, core_clk divided by 2
``time_strobe``              in     1     subframe strobe of the instrument timebase, one core_clk cycle
``time_count``               in     32    cycle count of the instrument timebase
``status_link_up``           out    1     receive link aligned and the crossing out of flush
``status_ready``             out    1     reset sweep finished
``status_running``           out    1     analysis running (CONTROL.RUN)
``status_table_valid``       out    3     twiddle table valid flags (bit 0 W256, bit 1 W1024, bit 2 W2048)
``status_lte_locked``        out    4     LTE prefix tracker locked, one bit an AxC
``status_nr_locked``         out    4     NR prefix tracker locked, one bit an AxC
``status_packet_error``      out    1     sticky packet error
``status_ecc_error``         out    1     sticky uncorrectable symbol buffer error
``status_ecc_corrected``     out    1     sticky corrected symbol buffer error
``scan_clk``                 in     1     scan clock, 100 MHz
``scan_en``                  in     1     scan shift enable
``test_mode``                in     1     selects scan_clk for every domain and holds resets released
``scan_in``                  in     8     scan chain inputs
``scan_out``                 out    8     scan chain outputs
============================ ====== ===== ==========================================================

Every status output is registered on core_clk. ``time_strobe`` and ``time_count`` are sampled on core_clk. With ``AXC_COUNT`` below 4, ``rx_data`` and the AXC_ENABLE bit of an AxC beyond ``AXC_COUNT`` are ignored, and its status bits and word 4 byte are 0. In functional mode ``test_mode`` and ``scan_en`` are 0. With ``test_mode`` at 1 every register, the ``tx_fclk`` divider included, runs on ``scan_clk``.

Receive lanes
-------------

Each lane carries one 32-bit word a sample period (30.72 Msps, 16 rx_fclk cycles), most significant bit first, one bit on every rx_fclk edge. A word can begin on either edge. All five lanes share the word boundary.

A data lane word is ``{I[15:0], Q[15:0]}`` in two's complement. Lane ``rx_data[a]`` carries AxC ``a``.

After ``rx_rst_n`` or ``core_rst_n`` is released the receiver searches the control lane for the sync word ``0x1ACFFC1D`` at every bit position. The search starts on the eighth rx_fclk edge after both resets are released. The first match fixes the word boundary for all lanes, and the boundary then holds until the next reset. The word after the matching sync word is the first word delivered, and ``status_link_up`` rises within 10 core_clk cycles of that sync word's last bit.

Control words
~~~~~~~~~~~~~

A control word equal to the sync word is idle. Any other control word has these fields:

======= ============ ==================================================================
Bits    Field        Meaning
======= ============ ==================================================================
31      ``M``        the data words of this sample period hold sample 0 of a subframe
30:27   ``SUBFRAME`` subframe number in the radio frame, 0 to 9, read when M is 1
26      ``P``        bits 15:0 hold a packet halfword
25      ``S``        this halfword starts a packet (read when P is 1)
24:16   reserved     0
15:0    ``DATA``     packet halfword
======= ============ ==================================================================

Packets
~~~~~~~

A packet is a sequence of halfwords. Halfword 0 is the header (bits 15:12 type, bits 11:8 target, bits 7:0 zero), halfword 1 is the payload length L in halfwords, halfwords 2 to L+1 are the payload and halfword L+2 is a CRC-16 (polynomial 0x1021, initial value 0xFFFF, no reflection, no final inversion) over halfwords 0 to L+1, most significant bit first. A packet takes effect only when its CRC matches, except for the table load, which writes as it arrives.

A halfword with S set starts a new packet and aborts one in progress. A halfword with S clear outside a packet is ignored. Control words with P clear may come between the halfwords of a packet. A link loss aborts a packet in progress. Every abort, CRC mismatch, unknown type or target, wrong length and refused request sets ``status_packet_error``. A header whose bits 7:0 are not zero is unknown, as is a target other than 0 on a register write or a command and one above 2 on a table load. The status outputs that a packet changes take their new values within 10 core_clk cycles of the last lane bit of its CRC halfword, and ``status_packet_error`` rises within 9 cycles of the last lane bit of the halfword that shows the error.

==== ================ ===== ========================================================================
Type Name             L     Payload
==== ================ ===== ========================================================================
1    register write   2     register address, then value
2    table load       512   256 entries of cosine then sine halfword; the target selects the table
3    command          1     1: send a frame now; 2: clear the three sticky error flags; other values are refused
==== ================ ===== ========================================================================

Twiddle tables
~~~~~~~~~~~~~~

Each table entry is ``{cos[15:0], sin[15:0]}`` with ``cos = round(32767 cos(2 pi m / N))`` and ``sin = round(32767 sin(2 pi m / N))``.

====== ======= ========================== =========================
Target Table   Word w holds               Range
====== ======= ========================== =========================
0      W256    m = w, N = 256             full circle
1      W1024   m = w, N = 1024            first quadrant
2      W2048   m = w + 1, N = 2048        first octant, 45 degrees included
====== ======= ========================== =========================

A table load is refused as a whole while CONTROL.RUN is 1 or a window is still in the transform. Otherwise the header clears the table's valid flag, entries are written as they arrive, and the flag is set when the CRC matches. A load that is aborted or fails its CRC leaves the flag cleared. ``core_rst_n`` clears all three flags and leaves the contents.

Registers
~~~~~~~~~

Registers are 16 bits wide. Writes to registers other than CONTROL are refused while RUN is 1. A write that sets RUN while any table flag is 0 is refused and RUN stays 0. A write to another address is refused.

======= ==================== ======== =========================================================
Address Name                 Reset    Fields
======= ==================== ======== =========================================================
0x00    CONTROL              0x00F0   bit 0 RUN; bits 7:4 AXC_ENABLE, one bit an AxC
0x01    LTE_CELL_ID          0x0000   bits 8:0, physical cell identity 0 to 503
0x02    NR_CELL_ID           0x0000   bits 9:0, DMRS scrambling identity 0 to 1007
0x03    ENERGY_THRESHOLD     0x0100   RB energy threshold an antenna, in units of 256
0x04    CORR_THRESHOLD       0x0100   RB reference correlation threshold an antenna
0x05    TRACK_THRESHOLD      0x0100   prefix correlation floor, in units of 65,536
0x06    READOUT_PERIOD       0x0001   subframes a frame; 0 sends frames on command only
======= ==================== ======== =========================================================

Changes of AXC_ENABLE take effect at once: a disabled AxC's trackers unlock and issue no further window. A tracker that a CONTROL write enables takes its first sample from the sample period that carries the write's CRC halfword. Clearing RUN stops the trackers and discards queued windows, and a window already being read is finished. A window is being read once the scheduler has started it, at least 2 cycles after its request, and it is in the transform until 2,084 cycles after its last read. A table load is refused while RUN is 1 or a window is still in the transform.

Timeline
--------

Every sample period that follows alignment and flush writes one sample into each AxC's symbol buffer. A control word with M set starts a subframe at that sample and gives its number. The slice-wide timeline counts samples 0 to 30,719 from that point and steps the subframe number modulo 10 at each wrap. It is valid from the first marker after the link comes up until the next link loss. A marker at any other position restarts the count.

LTE symbol l (0 to 13) occupies slot ``l / 7``. In each slot of 15,360 samples the first symbol has 2,208 samples (cyclic prefix 160) and the other six have 2,192 (cyclic prefix 144). NR symbol m (0 to 27) occupies slot ``m / 14``. In each slot the first symbol has 1,112 samples (cyclic prefix 88) and the other thirteen have 1,096 (cyclic prefix 72). A symbol's nominal window is its last N samples (N = 2,048 for LTE, 1,024 for NR), and its nominal end is its last sample.

Prefix trackers
---------------

Each AxC has an LTE and an NR tracker, enabled while RUN, the AxC's AXC_ENABLE bit and the timeline are all valid. A tracker keeps the moving correlation

``S(n) = S(n-1) + x(n) x*(n-N) - x(n-L) x*(n-L-N)``

with L = 144 (LTE) or 72 (NR), as a 42-bit wrap-around sum of the full-precision products, and the energy of the newest L samples

``P(n) = P(n-1) + |x(n)|^2 - |x(n-L)|^2``

After the tracker is enabled, S and P start from 0 and their subtracted terms are taken only once L samples have been added. With a = ``|Re S(n)|`` and b = ``|Im S(n)|``, the peak metric is ``max(a, b) + floor(min(a, b) / 2)``.

Measurement
~~~~~~~~~~~

For every symbol whose prefix is short, and whose search range starts at least N + L samples after the tracker was enabled, the tracker searches samples ``e - 64`` to ``e + 64`` around the nominal end e. The earliest sample with the largest metric is the peak. The measurement is valid when the metric at the peak is at least TRACK_THRESHOLD times 65,536 and at least ``P / 4`` of the same sample, that is when ``4 x metric >= P``. The measured offset m (-64 to 64) is the peak's position minus e. Symbols with a long prefix are never measured.

The tracker also takes the metric L samples after the peak, where the correlation of a prefix has ended, and the measurement is applied once the sample at ``e + 64 + L`` has been written. A valid measurement is prominent when half its peak metric, rounded down, is at least the metric L samples later, that is when ``floor(metric(p) / 2) >= metric(p + L)`` for the peak p. An unlocked tracker acquires on prominent measurements only, and a locked tracker keeps its lock on valid ones.

The energy test scales with the received level. At a true peak the metric is close to L times the mean sample energy of the tracker's own technology, so the ratio is about 1 when that technology is alone and about 1/2 on equal-power DSS traffic. When the technology is absent, the ratio is the residual correlation of the other one at the tracker's lag. Because a true peak's ratio is close to the tracker's technology's share of the received energy, a technology received more than about 5 dB below the other one (a share below a quarter) gives no valid measurement and is not tracked.

The prominence test separates a prefix from the residual of the other technology, which the energy test alone does not. At the tracker's lag the other technology leaves a random correlation that changes over about L samples, so the metric L samples after its largest value is typically half of it, while a prefix's metric falls to the interference level there. The test also rejects true peaks of a weak technology against a strong one, so a technology received 3 dB below the other one can take several times longer to lock, and at 5 dB below it about half of the streams are not tracked. The Specification section "Lock time and window accuracy" gives the figures. TRACK_THRESHOLD is only a floor for a stream without signal and for a newest L samples that hold almost no energy, where the ratio alone means nothing. It is set to at most a quarter of L E / 65,536, with E the lowest mean energy a sample expected for the weaker technology alone.

Offset estimate and lock
~~~~~~~~~~~~~~~~~~~~~~~~

The tracker filters the measured offsets into an estimate E, in units of 1/64 sample. For each measurement the error is ``d = 64 m - E`` and the step is d limited to the range -1,024 to 1,024 (16 samples), then shifted right arithmetically by the gain shift g, which rounds towards minus infinity. A count A of agreeing measurements (0 to 4) and a miss count M (0 to 5) go with the estimate. An agreeing measurement has ``|d|`` of at most 1,024 and a far one has ``|d|`` above 1,536 (24 samples). Each measurement is applied as follows:

=========== ==================================== ================================================================
State       Measurement                          Action
=========== ==================================== ================================================================
unlocked    not prominent                        A = 0
unlocked    prominent, A = 0 or not agreeing     E = 64 m, A = 1
unlocked    prominent and agreeing, A = 1 to 4   E = E + step with g = A, then A = A + 1. The tracker locks when A reaches 5, and M = 0.
locked      valid, not far                       E = E + step with g = 4, M = 0
locked      valid and far                        E = E + step with g = 4, M = M + 1
locked      invalid                              M = M + 1
=========== ==================================== ================================================================

A locked tracker unlocks when M reaches 6, and A is then 0. ``status_lte_locked`` and ``status_nr_locked`` follow a lock or an unlock within 27 core_clk cycles of the last lane bit of the sample that follows the one at ``e + 64 + L``, since the tracker applies the deciding measurement in the processing slot of that next sample. When the enable falls, the tracker unlocks and E, A, M, S and P are cleared. A marker that restarts the timeline while the tracker is enabled has the same effect, because E refers to the old timeline, and the tracker then starts again from the marker's sample as after an enable. A request made before the restart stays queued. E stays within -4,096 to 4,096.

For example, prominent offsets 10, 30, 31, 29, 30 and 30 after the enable give E = 640, 1,920 (not agreeing, so a new start), 1,952, 1,928, 1,927 and 1,926, and the tracker locks on the sixth. Six consecutive measurements that are each invalid or far then unlock it.

A step of the stream's timing by more than 24 samples gives far measurements. Each valid one moves E by at most one sample towards the new timing, and six consecutive misses unlock the tracker, which then acquires the new timing as after an enable. A valid measurement within 24 samples of E resets the miss count. On DSS traffic a stray peak often does so after a step of up to about 30 samples, and the tracker then follows the step at one sample a measurement without unlocking. The windows requested until the unlock or the end of that walk have targets between the old and the new timing, and each is tagged with its own symbol number. After a step towards earlier times, or one towards later times by more than L - 24 samples, they can reach outside their symbol. Their number has no fixed bound. The document Tracker lock study, section "Timing steps", gives up to 14 LTE and 13 NR windows outside their symbol after a step of -30 samples and 12 NR windows after a step of +60.

Windows
~~~~~~~

The window target is ``t = floor((E + 32) / 64) - 24``, the estimate rounded to the nearest sample, halves upwards, and backed off 24 samples into the cyclic prefix. It lies between -88 and 40. A locked tracker requests a window for every symbol k of its technology, long prefixes included, when the sample at ``e_k + t`` is written, with t as it stands at that moment. Because t is below 64, the request for symbol k always comes before the measurement of symbol k at ``e_k + 64 + L``, and after that of the symbol before it. The window is the N samples that end there. The request is tagged with k and the subframe number of k, so a window steered past a symbol boundary keeps its own symbol's number.

Transform and classification
----------------------------

Windows are transformed in request order. Requests made in the same cycle are taken in the order AxC 0 LTE, AxC 0 NR, AxC 1 LTE and so on. The transform output bin b is the frequency ``b - N/2`` in subcarrier spacings, with 16-bit I and Q equal to the DFT divided by N, rounded at each radix-2 stage. Each bin's I and Q lie within 4 LSB of the exact DFT divided by N for inputs of magnitude up to 23,170, so a block whose energy or correlation lies within the effect of that error of its threshold may be flagged either way.

LTE subcarrier k (0 to 1,199, resource block ``k / 12``) is bin ``424 + k`` below k = 600 and ``425 + k`` from k = 600, so DC (bin 1,024) is skipped. NR subcarrier k (0 to 611, resource block ``k / 12``) is bin ``206 + k``.

For each window and resource block the classifier forms the energy E, the sum of I squared plus Q squared over the block's 12 bins. In reference symbols it also forms the correlation C over the reference elements in the block, ``C = sum of Y s*`` with ``s = (1 - 2c(2i)) + j (1 - 2c(2i+1))``, and the metric ``|Re C| + |Im C|``. c is the length-31 Gold sequence of TS 36.211 section 7.2 with N_C = 1,600.

============== ===================== ============================================== ===================================================================
Technology     Reference symbols     Reference elements                             c_init (n_s = 2 x subframe + slot, l = symbol in slot)
============== ===================== ============================================== ===================================================================
LTE (port 0)   0, 4, 7, 11           k = 6m + (v + N_ID mod 6) mod 6, m = 0 to 199, ``2^10 (7 (n_s + 1) + l + 1)(2 N_ID + 1) + 2 N_ID + 1``, N_ID = LTE_CELL_ID
                                     i = m + 10, v = 0 in symbols 0, 7, v = 3 in 4, 11
NR (DMRS)      2, 16                 even k, i = k / 2                              ``(2^17 (14 n_s + l + 1)(2 N_ID + 1) + 2 N_ID) mod 2^31``, N_ID = NR_CELL_ID
============== ===================== ============================================== ===================================================================

A symbol's sums are taken across the AxCs whose windows for it arrived. With n such AxCs, the energy flag of a block is set when the sum of E is at least ``n x 256 x ENERGY_THRESHOLD``, and the reference flag when the sum of the correlation metric is at least ``n x CORR_THRESHOLD``.

Each technology has one open symbol. A window for a different symbol of the same technology closes it, and so does a deadline 16,384 cycles after its first window reached the classifier. Windows of the other technology never close it. A link loss discards the open symbols and every window whose sample was written before the loss, whether queued, being read or in the transform, and for any number of losses, so a symbol is counted for all AxCs or for none.

Closed symbols are collected by slot, the slot being given by the subframe number and the symbol number of the tag. A resource block is present for a technology in a slot when its reference flag was set in any reference symbol of that slot. The occupancy count of symbol l and block r is incremented when the slot is decided, if the energy flag of (l, r) is set and r is present in l's slot. An LTE count therefore needs the cell reference signal in the same block and slot, and an NR count the demodulation reference signal.

Each technology collects one slot at a time. It is decided when its last symbol closes, when a symbol of any other slot of that technology opens, or when the windows of that technology stop: no tracker of it is locked, no window is queued, being read or in the transform, and its open symbol has closed or been discarded. Clearing RUN or every AXC_ENABLE bit, or a link loss, therefore decides the collected slot without waiting for analysis to restart. The order of two slots cannot be told from their numbers, because the subframe number wraps from 9 to 0 and a marker can restart the timeline at any number, so a symbol of a lower-numbered slot decides the collected slot just as one of a higher-numbered slot does. A link loss keeps the symbols that had already closed. A symbol that closes a second time in the collected slot (a window that arrives after the symbol's deadline, or a restart at the same subframe number) replaces the energy flags of its first close, and its reference flags are added to the slot's. A symbol of a slot that has already been decided starts a new decision of that slot, which holds only the symbols that close from then on.

Counters are 16 bits and saturate. The LTE map holds word ``13 l + r / 8`` (l 0 to 13) and the NR map word ``7 m + q / 8`` (m 0 to 27). Counter ``r mod 8`` sits in bits ``16 (r mod 8) + 15`` to ``16 (r mod 8)``. Counters beyond the last block are always 0.

Transmit lanes
--------------

``tx_fclk`` toggles on every core_clk rising edge, and both lanes change on every core_clk rising edge, so each lane bit is one tx_fclk unit interval and every tx_fclk edge is aligned with a data transition. Words of 32 bits are sent in 16 cycles. ``tx_fclk`` and both lanes are 0 from the first core_clk edge after ``core_rst_n`` falls, and ``tx_fclk`` toggles from the third edge after it rises (the fourth when the reset synchronizer's first stage resolves late). In cycle i of a word, ``tx_data[1]`` carries bit ``31 - 2i`` and ``tx_data[0]`` carries bit ``30 - 2i``. Between frames both lanes are 0.

Frames
~~~~~~

===================== ================================================================================
Word                  Contents
===================== ================================================================================
0                     sync word 0x1ACFFC1D
1                     bits 31:16 frame number from 0 after reset; bits 15:0 subframes started since the previous frame started or since the reset, saturating at 65,535
2                     time_count on the pins in the cycle in which sample 0 of the frame's subframe is presented to the symbol buffers
3                     bits 31:16 count of time_strobe pulses up to that cycle, modulo 65,536; bits 15:0 status (below)
4                     byte a (bits 8a + 7 to 8a): symbols counted with AxC a since the last frame, saturating at 255
5 to 732              LTE map words 0 to 181, bits 127:96 first
733 to 1,516          NR map words 0 to 195, bits 127:96 first
1,517                 CRC-32 (polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no reflection, no final inversion) over words 1 to 1,516
===================== ================================================================================

The frame's subframe is the last one that started before the frame starts. Word 2 and bits 31:16 of word 3 are 0 when none has started since the reset. Strobes are counted from the third core_clk edge after ``core_rst_n`` rises (the fourth when the reset synchronizer's first stage resolves late), a strobe in the cycle of word 2's timestamp included. Status bits in word 3: bit 15 ECC corrected, bit 14 link up, bit 13 running, bits 12:10 table valid, bits 9:6 NR locked, bits 5:2 LTE locked, bit 1 packet error, bit 0 ECC error. Each is the value of the status output of that name in the last cycle of word 2.

Each map word is read and cleared as it is sent. With READOUT_PERIOD = P above 0, a frame starts when the timeline reaches sample 2,048 of a subframe and P subframes have started since the last frame. A send command starts a frame at once. It is ignored, and sets no error, while a frame is in progress or before the reset sweep ends, one cycle before ``status_ready`` rises. No frame is sent before the reset sweep ends. The first bit of the sync word leaves within 11 core_clk cycles of the trigger's last lane bit (that of sample 2,048, or of a send command's CRC halfword).

Symbol buffer errors
--------------------

Every sample is stored as a 39-bit word with its 32 data bits in bits 31:0 and the 7 check bits of a Hsiao (39,32) code in bits 38:32. The check bits are computed on the rx_fclk side, before the lane crossing. Each column of the code's check matrix has odd weight, and the check bits' own columns are the unit vectors. A word is decoded when the transform reads it and, once, as the sample just written, from the write data rather than from the macro. The syndrome is the stored check bits XOR the check bits recomputed from the stored data.

===================== ======================================================================= ==========================
Syndrome              Data delivered                                                          Flag set
===================== ======================================================================= ==========================
zero                  as stored                                                               none
odd weight            corrected: the data bit whose column equals the syndrome is inverted,   ``status_ecc_corrected``
                      and a check bit error leaves the data as stored
even weight, not zero as stored, uncorrected                                                  ``status_ecc_error``
===================== ======================================================================= ==========================

An odd-weight syndrome is a single error in any of the 39 bits, and a nonzero even-weight syndrome is a double error. Errors of three or more bits are outside the code's guarantee, and their data and flags are not specified. Reads for the prefix trackers are corrected in the same way but never set a flag, because after a reset they read words that were never written. A word stays in the buffer for 4,096 samples, and every transform read of a faulty word in that time reports it again.

Both flags are sticky. They are cleared by ``core_rst_n`` and by the command that clears the error flags, and a report in the cycle in which that command takes effect leaves its flag set. A flag rises within 6 core_clk cycles of the transform read or of the write that reports it.

Requests that meet on one resource
----------------------------------

============================================ ======================================================================================
Case                                         Outcome
============================================ ======================================================================================
FFT read, sample write and tracker reads     The FFT read is served first, then the write, then tracker reads (LTE before NR). A write waits at most 4 cycles.
on one symbol buffer bank
Window requests in the same cycle            Served in the fixed order AxC 0 LTE, AxC 0 NR, AxC 1 LTE and so on.
Table load against the transform             A load is refused while RUN is 1, and RUN is refused while a table is invalid.
Increment against read-and-clear of one word An increment that reaches the word before its read is sent in this frame, one that reaches it after is sent in the next. None is lost or counted twice.
Register writes during analysis              Refused except CONTROL. AXC_ENABLE acts at once. Clearing RUN discards queued windows and finishes the one being read.
ECC report against the clear command         A report in the cycle in which the clear takes effect leaves its flag set.
============================================ ======================================================================================

Resets
------

====================== ============================= ==========================================================================================================================
Reset                  Minimum length                Effect
====================== ============================= ==========================================================================================================================
``core_rst_n``         16 core_clk cycles            Resets every register of both domains, clears the table flags and the registers to their reset values. After release the occupancy maps and the metrics memory are swept to 0 in 256 cycles, and status_ready rises then.
``rx_rst_n``           8 rx_fclk cycles              Resets the receive domain. The crossing flushes, the link goes down, trackers unlock, the open symbols and queued windows are discarded and a packet in progress is aborted. Registers, tables and counts are kept.
====================== ============================= ==========================================================================================================================

No port accepts a transfer while the logic behind it is in reset.

After ``core_rst_n`` rises, ``status_ready`` is 1 from the 259th core_clk rising edge on (two edges of the reset synchronizer, 256 sweep writes and the status register), or from the 260th when the synchronizer's first stage resolves late.

Latency
-------

A sample is presented to the symbol buffers at most 8 core_clk cycles after its last lane bit, and written at most 4 cycles after that, so it is in its buffer at most 12 cycles after its last lane bit. The frame's timestamp (word 2) is taken in the cycle of presentation, and the instrument subtracts the fixed part of this latency.

Specification
=============

Design
------

The TARWEED-DSS slice analyses the time-domain IQ of one 4T4R radio under test. Four antenna-carrier streams (AxC) arrive from the die-to-die PHY on four DDR data lanes and a control lane, forwarded on ``rx_fclk``. For each AxC the slice finds the LTE (15 kHz) and NR (30 kHz) symbol timing from the cyclic prefixes, transforms each LTE and NR symbol in one shared FFT, and decides for each resource block (RB) of each symbol whether it carries LTE, NR, both or neither. The decisions are counted per RB and symbol and sent in frames on two DDR transmit lanes with a forwarded ``tx_fclk``. The slice is one flat level, top module ``dss_slice``, in ASAP7 at a core_clk of 1,105.92 MHz.

The ports, the lane and frame formats, the registers, the prefix tracking and classification rules, the resets seen at the ports and the ordering of requests that meet on one resource are defined in the document Interface and are not repeated here.

Data flow
~~~~~~~~~

The lane receiver captures the five lanes on both edges of ``rx_fclk``, aligns to the sync word on the control lane and assembles one 32-bit word a lane every sample period. The lane crossing encodes the four data words with SECDED and moves them with the control word into the core_clk domain through an asynchronous FIFO. The control decoder turns the control words into a slice-wide timeline of samples, subframes and symbols, and executes configuration packets. Each sample is written into the symbol buffer of its AxC, a circular buffer of 4,096 samples in two SRAM banks.

Two prefix trackers per AxC read the buffer to correlate each cyclic prefix with the end of its symbol. A locked tracker requests a transform window for each symbol, tagged with the technology and the symbol number from the timeline. The FFT scheduler serves the requests in order and reads each window from the buffer in bit-reversed order into the FFT engine, which produces the bins in natural order. The classifier sums energy and reference-signal correlation per RB across the antennas, decides occupancy per slot and sends increments to the accumulator, which keeps one occupancy map per technology. The TX framer reads and clears the maps into a frame once per readout period.

Rates and parameters
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Quantity
     - Value
     - Remark
   * - sample rate
     - 30.72 Msps
     - per AxC, 16-bit I and Q
   * - core_clk cycles a sample
     - 36
     - ``CYCLES_PER_SAMPLE``
   * - rx_fclk cycles a lane word
     - 16
     - one bit on each edge
   * - samples a subframe
     - 30,720
     - ``SAMPLES_PER_SUBFRAME``
   * - symbols a subframe
     - 14 LTE, 28 NR
     - ``LTE_SYMBOLS``, ``NR_SYMBOLS``
   * - transform sizes
     - 2,048 (LTE), 1,024 (NR)
     - ``LTE_FFT_SIZE``, ``NR_FFT_SIZE``
   * - RBs
     - 100 (LTE), 51 (NR)
     - ``LTE_RB_COUNT``, ``NR_RB_COUNT``
   * - AxC count
     - 4
     - parameter ``AXC_COUNT`` of ``dss_slice``, 2 to 4 accepted

The package ``dss_pkg`` holds these constants and the window tag ``window_tag_t``, which carries ``tech``, ``axc``, ``live`` (cleared by a link loss), ``subframe`` and ``symbol`` from the tracker request to the classifier.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 17 22 16 45

   * - Unit
     - Module
     - Clock
     - Function
   * - lane receiver
     - ``lane_rx``
     - rx_fclk
     - DDR capture, sync word alignment, one word a lane a sample period
   * - lane crossing
     - ``lane_cdc``
     - rx_fclk, core_clk
     - SECDED encode, asynchronous FIFO, flush state
   * - control decoder
     - ``ctrl_decode``
     - core_clk
     - timeline, packets with CRC-16, registers, table loads, status outputs
   * - symbol buffer
     - ``sym_buffer`` (one an AxC)
     - core_clk
     - two SRAM banks, bank arbitration, SECDED decode
   * - prefix tracker
     - ``cp_tracker`` (two an AxC)
     - core_clk
     - prefix correlation, peak search, lock, window requests
   * - FFT scheduler
     - ``fft_sched``
     - core_clk
     - request queue, bit-reversed window read
   * - FFT engine
     - ``fft_engine``
     - core_clk
     - radix-2\ :sup:`2` single-path delay feedback FFT of 2,048 or 1,024 points
   * - classifier
     - ``rb_classifier``
     - core_clk
     - RB energy and reference correlation, sums across antennas, slot decisions
   * - accumulator
     - ``occ_accum``
     - core_clk
     - occupancy maps, saturating increments, read-and-clear
   * - TX framer
     - ``tx_framer``
     - core_clk
     - frame assembly, CRC-32, two-lane serializer, tx_fclk divider

All core_clk units use the synchronous active-high reset ``core_rst`` from the core reset synchronizer. Functional flip-flops have a synchronous reset or none, because no ASAP7 scan flip-flop has an asynchronous one. Datapath registers whose contents are qualified by a valid bit go without reset. SRAMs are accessed through the wrappers in ``rtl/mem``, and synchronizers are the two-flop ``sync_2ff``. The planned size at ``AXC_COUNT`` = 4 is given below as an estimate, to be replaced by the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Units
     - Cells (estimate)
   * - lane receiver and crossing
     - 4,000
   * - control decoder
     - 2,000
   * - symbol buffers
     - 5,000
   * - prefix trackers
     - 12,000
   * - FFT scheduler and engine
     - 16,000
   * - classifier
     - 5,000
   * - accumulator and TX framer
     - 3,000
   * - glue
     - 2,000
   * - total
     - 49,000

Lane receiver
~~~~~~~~~~~~~

Each lane is captured by a rising-edge and a falling-edge flip-flop in ``ddr_capture``, with no reset and no logic between the pin and D. The two bits are shifted into a history register on the next rising edge, oldest first. The receiver compares the control lane history with ``SYNC_WORD`` for words ending on a rising and on a falling edge, which covers all 32 bit positions. The first match sets ``aligned`` and fixes the word boundary of all five lanes until the next reset. From then on ``word_valid`` pulses once every 16 cycles with the words of the four data lanes and the control lane.

The words are taken from the history registers without a further register stage. This keeps the FIFO write within one rx_fclk cycle of the edge that captures the last bit of a word, which the latency budget needs.

Lane crossing
~~~~~~~~~~~~~

The rx side encodes each data word with a Hsiao (39,32) code (data in bits 31:0, check bits in 38:32) and writes the four encoded words and the control word (188 bits) into a FIFO of four entries. The write pointer is one Gray-coded register, from which the binary pointer is decoded, so any power-up value is a consistent pointer. The pointers cross through two-flop synchronizers. The read side compares the synchronized write pointer with its read pointer without a register (the empty check) and reads one entry in the same cycle. ``rd_valid`` pulses for one cycle and ``rd_data`` and ``rd_ctrl`` hold until the next word. No full flag is needed: a word is read within 4 core_clk cycles of its pointer update and the next write follows 16 rx_fclk cycles later, so at most one entry is occupied.

The FIFO is one reset domain with a flush state on the read side. In the flush state the read pointer follows the synchronized write pointer and nothing is delivered. The rules are:

1. The read side enters the flush state when ``core_rst`` is asserted or when the reset-done flag of the rx side, seen through a synchronizer, is 0. The flag is 1 while the rx side is out of reset and aligned.
2. The flush state is returned to the rx side through a synchronizer. While it shows flush, the write side discards words, and only then may the write pointer be cleared. This synchronizer is not reset by the rx reset, because it must carry the flush state during that reset.
3. The read side leaves the flush state when the synchronized reset-done flag has been 1 and the synchronized write pointer has not changed for 3 core cycles.

A pointer change of several Gray bits at once, which only the clear makes, therefore reaches the read side only while it flushes, and cannot be read as entries. ``link_up`` is 1 while the read side is out of the flush state, and ``link_lost`` pulses for one cycle when it falls.

Control decoder and timeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timeline outputs are registered one cycle after ``rd_valid``. ``sample_strobe`` marks a new sample and is issued only while ``link_up`` is 1. ``sample_addr`` is a free-running sample counter modulo 4,096 and is the buffer address of that sample. ``sample_index`` (0 to 30,719) and ``subframe_number`` follow the markers as the Interface section "Timeline" defines, and ``timeline_valid`` is 1 from the first marker after the link comes up until the next link loss. ``link_drop`` pulses one cycle after ``link_lost``, in the first cycle in which ``timeline_valid`` is 0, and discards every window requested before the loss.

Because samples arrive through a synchronizer, the interval between two strobes is 36 cycles on average and can lie between 34 and 38 cycles when a synchronizer resolves late. Units that work in the sample slot must finish their work in 34 cycles.

The packet parser checks the CRC-16 and executes register writes, table loads and commands with the refusal rules of the Interface. A table load writes one 32-bit entry for each two payload halfwords through ``table_we``, ``table_addr`` and ``table_wdata``. A load header is refused while RUN is 1 or ``fft_busy`` is 1. The header clears the table's valid flag and a matching CRC at the end sets it. The status outputs are registered here. ``status_ecc_error`` and ``status_ecc_corrected`` are set by the ``ecc_error`` and ``ecc_corrected`` pulses of any AxC and cleared by ``core_rst`` and the clear command, and a pulse in the cycle of the clear takes priority. ``status_lte_locked[a]`` and ``status_nr_locked[a]`` are the lock flags of trackers ``2a`` and ``2a+1``, and are 0 for an AxC beyond ``AXC_COUNT``.

Symbol buffer
~~~~~~~~~~~~~

Each AxC has two ``sram_2048x39`` banks. Sample address bit 9 selects the bank, and the word address is ``{addr[11:10], addr[8:0]}``. Each bank serves one access a cycle with a fixed priority:

1. the FFT read, which always wins its bank,
2. the sample write, which is queued on ``sample_strobe`` and issued when its bank is free,
3. the tracker reads, LTE port before NR port.

The write must be issued within 4 cycles of ``sample_strobe``, and an RTL assertion checks this. When the write is issued, the corrected sample is broadcast to both trackers for one cycle (``new_valid``, ``new_sample``). Each tracker port accepts at most three reads a sample, queued at least three deep, and returns them in request order within 30 cycles. The FFT port has a fixed latency of 3 cycles (``FFT_READ_LATENCY``): the macro is addressed from the scheduler's registered ``rd_en`` and ``rd_addr``, the read word is registered, and the decoded sample is registered again. SECDED decode corrects single errors and detects double errors on each read path, as the Interface section "Symbol buffer errors" defines. ``ecc_error`` pulses, one cycle after the data, on a double error in a transform read or in a sample just written, and ``ecc_corrected`` pulses in the same way on a single error, a check bit error included. The sample just written is decoded from the write data, so an error in the encoder's check bits is reported at the write, before the word is read back. Tracker reads are not counted, because after a reset they read words that were never written.

Prefix trackers
~~~~~~~~~~~~~~~

Each AxC has one LTE tracker (``TECH`` = 0) and one NR tracker (``TECH`` = 1), which implement the Interface section "Prefix trackers" literally. A tracker is enabled while RUN, the AXC_ENABLE bit of its AxC and ``timeline_valid`` are all 1. When the enable falls, the tracker unlocks and clears its sums, its counters and its offset estimate. A timeline restart is seen as ``sample_index`` 0 at a sample that does not follow the last sample of the subframe's last symbol (position 0 of symbol LAST). It is registered in the cycle after ``new_valid`` and clears the same registers, except the product sequence, so the marker's sample is the first one taken, as after an enable.

On each ``new_valid`` the tracker reads x(n-N), x(n-L) and x(n-L-N) from its buffer port and needs no delay memory. One pipelined 16 x 16 signed multiplier is time-shared over the sample slot for the eight real products of x(n) x*(n-N) and x(n-L) x*(n-L-N) and the four squares of ``|x(n)|^2`` and ``|x(n-L)|^2``. They are issued in the order: squares of x(n), from cycle 3; the products of x(n); the squares of x(n-L), once that read has returned; the products of x(n-L). In the unit test a tracker is busy for at most 27 cycles after ``new_valid``, against a shortest gap of 31 cycles between samples. L is fixed at the short prefix (144 for LTE, 72 for NR), which all prefixes contain, and symbols with a long prefix are not measured. The sum is 42 bits with wrap-around, and the subtraction starts only after L products have been added since the enable, so stale or random buffer contents leave no lasting offset. The symbol boundaries, the nominal ends and the long-prefix symbols come from ``sample_index``, and the position within a symbol is loaded when ``sample_index`` is 0. A tracker therefore needs a subframe start before it is enabled, which the timeline guarantees because it becomes valid only at a marker.

The products, the metric, the compare with the peak and the tail compare share one 42-bit adder. It is split into three 14-bit chunks with the carry registered between them, so each pass takes three cycles, one chunk a cycle. The metric of S(n-1) is built in the first cycles of the slot of sample n, as below, with cycle 0 the ``new_valid`` cycle. The first read returns at cycle 3 at the earliest, two squares go first and the multiplier has three stages, so the first product reaches chunk k at cycle 8 + k, after the last metric pass on that chunk (the tail compare, at cycle 6 + k). The squares go to a second adder of the same three chunks, which holds P and in cycle 5 compares ``4 x metric`` with P(n-1). Both P and the metric stay below 1.5 L x 2^31, under 2^40, so ``4 x metric`` fits the 42 bits. The first square is issued in cycle 3 and reaches chunk k at cycle 6 + k, one cycle after the compare has read that chunk. Assertions check that no product meets a metric pass and no square meets the compare.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Cycle
     - Pass (chunk 0, chunks 1 and 2 follow)
     - Result
   * - 0
     - two's complement magnitude of Re S
     - ``metric`` = a
   * - 1
     - ``metric`` minus b, for the carry only
     - ``real_major`` = (a >= b), from cycle 4
   * - 4
     - a + floor(b / 2) when ``real_major``, else floor(a / 2) + b
     - ``metric``
   * - 5
     - ``metric`` minus ``peak`` minus 1, for the carry only
     - ``greater``, from cycle 8
   * - 5 (second adder)
     - ``4 x metric`` minus P minus 1, for the carry only
     - ``prominent``, from cycle 8
   * - 6
     - ``floor(peak / 2)`` minus ``metric``, for the carry only
     - ``tail_prominent``, taken where the position is ``peak_position + L``, from cycle 9
   * - 8
     - peak update from e - 64 to e + 64
     - ``peak``, ``peak_position``, ``peak_prominent``
   * - 9
     - position update, measurement at e + 64 + L
     - ``error``

The tracker stays armed after the search until e + 64 + L, and the position moves on to the next symbol there. The tail compare of the sample L after the peak reads the peak in cycle 8, before a new peak at that sample replaces it, so a peak found later takes its own tail sample, which always comes by e + 64 + L. A negative Im S has the magnitude ``~Im S + 1``. Its half is therefore formed as the ones' complement shifted right by one, with a carry-in of 1 when Im S is negative and the ones' complement is odd, so every pass is a single addition. The metric stays below 2^42.

The offset filter takes three registered steps after a measurement, so that each add or compare stands alone in its cycle. At cycle 10 ``error`` holds d. At cycle 11 the agreement and far flags, the validity (the floor compare with ``peak_prominent``, and with ``tail_prominent`` while unlocked) and the clamped step, already shifted by the gain, are registered. At cycle 12 the estimate, the counts and ``locked`` are updated, and the window target follows one cycle later. The next request of the tracker comes at least 872 samples after a measurement, so the filter adds no hazard.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 56

   * - Register
     - Bits
     - Reset
     - Contents
   * - ``sum_real``, ``sum_imag``
     - 42, 42
     - 0
     - S(n), also cleared while disabled and on a restart
   * - ``sum_energy``
     - 42
     - 0
     - P(n), cleared with S(n), below 2^39
   * - ``restart``
     - 1
     - 0
     - timeline restart seen at the last ``new_valid``
   * - ``metric``
     - 42
     - none
     - metric of the previous sample, rebuilt every slot
   * - ``real_major``
     - 1
     - none
     - a >= b
   * - ``peak``, ``peak_position``
     - 42, 8
     - none
     - largest metric of the search and its position, signed
   * - ``prominent``, ``peak_prominent``
     - 1, 1
     - none
     - ``4 x metric >= P`` for the previous sample, and that flag at the peak
   * - ``tail_prominent``
     - 1
     - none
     - ``floor(peak / 2) >= metric`` at the sample L after the peak
   * - ``error``
     - 15
     - none
     - d = 64 m - E, signed
   * - ``step``, ``agree``, ``far``, ``peak_valid_q``
     - 12, 1, 1, 1
     - none
     - clamped and shifted step, signed, the two flags of d, and the validity of the measurement
   * - ``estimate``
     - 14
     - 0
     - E in 1/64 sample, signed
   * - ``agreed``
     - 3
     - 0
     - A
   * - ``misses``
     - 3
     - 0
     - M
   * - ``locked``
     - 1
     - 0
     - lock flag, sent to the status outputs
   * - ``target``
     - 8
     - none
     - t, signed, from -88 to 40

A window request (``win_req``) is made in the slot of the sample at e + t. It carries the buffer address of the first sample of the window (the address of the sample at e + t, less N - 1), the symbol number k and the subframe number of k. A window steered past a symbol boundary therefore keeps the number of the symbol it was requested for.

Lock time and window accuracy
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The lock time and the window accuracy are measured with the reference model on equal-power DSS traffic, where the other technology acts as uncorrelated interference at the tracker's lag. Every LTE symbol period is shared, with LTE on about 44% of the LTE resource blocks and NR on most of the rest, at a mean NR to LTE power ratio between -0.03 and +0.04 dB over the draws of a set. Each draw is one AxC with its own data, noise, channel phase and enable time (a random sample of the first subframe), followed to the end of the sixth subframe at TRACK_THRESHOLD = 3,000. The channel delays of the 120 draws of a set are spread evenly over the search range, from -64 to +64 samples, so windows fall on both sides of the nominal symbol ends. The noise gives an SNR of 55.6 dB (the test cases' noise) or 9.6 dB. The same draws are also run with the LTE blocks and with the NR blocks emptied, as on a carrier without users of one technology. The draws use fixed seeds: 1000 to 1119 for tuning, 2000 to 2119 for the first held-out set and 3000 to 3119 for the second. The gains, limits, backoff, energy ratio, tail ratio and agreement count were chosen on the tuning draws only. The first held-out set was run under the earlier rule and has been seen since. The second was drawn after the tail test was chosen and is the unseen one. Every figure comes from ``python3 -m model.lock_study`` at commit eb6aa51, which runs all sets in about ten minutes.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Second held-out set, both technologies
     - LTE, 55.6 dB
     - NR, 55.6 dB
     - LTE, 9.6 dB
     - NR, 9.6 dB
   * - draws locked
     - 120 of 120
     - 120 of 120
     - 120 of 120
     - 120 of 120
   * - measurements valid, and valid and prominent
     - 98.0%, 95.1%
     - 98.3%, 87.6%
     - 96.8%, 93.6%
     - 97.3%, 85.3%
   * - lock time, median
     - 8 symbols (15,627 samples)
     - 10 symbols (10,399 samples)
     - 9 symbols (19,594 samples)
     - 13 symbols (14,157 samples)
   * - lock time, 90th percentile
     - 18 symbols (39,635 samples)
     - 30 symbols (32,710 samples)
     - 23 symbols (48,646 samples)
     - 32 symbols (34,614 samples)
   * - lock time, worst
     - 27 symbols (58,755 samples)
     - 70 symbols (76,312 samples)
     - 39 symbols (83,665 samples)
     - 63 symbols (68,927 samples)
   * - windows after lock
     - 7,951
     - 16,601
     - 7,750
     - 16,429
   * - windows outside their symbol
     - 0
     - 0
     - 0
     - 0
   * - unlocks after lock
     - 0
     - 0
     - 0
     - 0
   * - rounded estimate minus delay
     - -10 to 13 samples
     - -11 to 7 samples
     - -9 to 11 samples
     - -9 to 9 samples
   * - standard deviation of that error
     - 2.13 samples
     - 1.98 samples
     - 2.36 samples
     - 2.13 samples

On the first held-out set the worst lock times are 42 LTE and 37 NR symbols at 55.6 dB and 42 and 49 at 9.6 dB, the errors lie within -11 to 11 samples, and no window lies outside its symbol. The earlier rule, without the tail test and locking at four measurements, gave a worst of 24 LTE and 18 NR symbols on the second held-out set at 55.6 dB, so the tail test makes the worst NR lock time 3.7 times longer. The document Tracker lock study compares the rules on every set.

With one technology absent, the tracker of the other technology locked in every draw of both held-out sets, within 15 LTE or 19 NR symbols, with no window outside its symbol and no unlock. The tracker of the absent technology should never lock.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Tracker of the absent technology, draws with a lock and windows requested
     - LTE on NR only, 55.6 dB
     - NR on LTE only, 55.6 dB
     - LTE on NR only, 9.6 dB
     - NR on LTE only, 9.6 dB
   * - tuning draws
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - first held-out set
     - 0, 0
     - 0, 0
     - 0, 0
     - 1, 43
   * - second held-out set
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - measurements valid, and valid and prominent, second held-out set
     - 28.5%, 20.4%
     - 70.6%, 44.3%
     - 17.7%, 13.2%
     - 66.7%, 42.4%

This target is not fully met. One draw of the first held-out set (seed 2115) locks the NR tracker on LTE-only traffic at 9.6 dB for 30% of its tracked time and requests 43 windows, which with the test cases' thresholds would count 769 NR blocks in 35 symbols. Before the tail test the NR tracker locked on LTE-only traffic in 19 of 120 draws of the first held-out set and 15 of the second at 55.6 dB, and their windows would have counted 3,917 and 2,326 NR blocks. The remaining lock is the chance agreement of five random peaks of the LTE residual, and ``python3 -m model.lock_study`` exits with a failure for it.

The single-technology draws have the noise of the two-technology draws, so their SNR is 52 to 53 dB and 6 to 7 dB.

Lock time is counted from the enable to the measurement that locks, and in symbols as the nominal symbol ends of the technology in between. A window lies inside its symbol when it starts no earlier than the first prefix sample and ends no later than the last sample, at the draw's delay. The backoff of 24 samples is 1.5 times the worst late error of the tuning draws under the earlier rule (13 samples), rounded up to a multiple of 8. Under the tail test the worst late error of the tuning draws is 11 samples, so the backoff stays. On the second held-out set it leaves at least 11 samples to the symbol end and 37 samples to the start of a short NR prefix (110 for LTE). These are observed figures over 120 draws a set, not bounds. The long tail of the lock time comes from runs of stray or non-prominent peaks that keep restarting the agreement count.

The tail test also rejects true peaks of a weak technology. On the tuning draws, a technology received 3 dB below the other locks in 112 (LTE) and 118 (NR) of 120 draws within six subframes, against 120 and 120 without the test, and at 5 dB below in 56 and 69, against 107 and 118. The study with a timing step of -30, +30 and +60 samples gives the windows outside their symbol that the Interface states, the same under both rules. The document Tracker lock study describes the studies and their limits.

FFT scheduler
~~~~~~~~~~~~~

Each tracker has one request register, and a queue of eight entries holds the order of the cycles in which requests arrived. Requests of one cycle are served in index order ``2a + tech``. A tracker requests again at least about 34,800 cycles after its previous request, and the longest wait in the queue is about 14,300 cycles, so one register a tracker is enough. For each window the scheduler reads N samples from the buffer of AxC ``axc``, one a cycle, at address ``(start + bitrev(j)) mod 4096`` for j = 0 to N - 1, where bitrev reverses the log2(N) bits of j. It drives the one-hot ``rd_en`` and the shared ``rd_addr``. Samples with j >= N/2, which have an odd time index, are negated in I and Q. The output to the engine follows the fixed read latency, with ``out_first`` on j = 0, ``out_size`` (1 for 2,048 points) and ``out_tag``. Queued windows follow each other with no gap. When ``run`` is 0 the queue is emptied and no new window starts, but a window already being read is finished. ``link_drop`` empties the queue and cancels the next window, and a request presented in its cycle is not taken, because the tracker computed it from a sample written before the loss. The window being read is finished with ``live`` cleared in its tag, so that the engine stays in step. ``busy`` is 1 while a request is queued, a next window is held or a window is read.

FFT engine
~~~~~~~~~~

The engine is a radix-2\ :sup:`2` single-path delay feedback pipeline with decimation in time. It takes the input in bit-reversed order and produces the output in natural order, one sample a cycle. The classifier can then sum 12 consecutive bins into an RB without a reorder memory. The negation of odd-index samples shifts the spectrum by N/2. Bin b is then the frequency b - N/2, and each RB is 12 consecutive bins. The stage delays are 1, 2, 4 up to 1,024 in that order. Delays up to 32 are flip-flops, and the larger delays use the macros listed under Memories.

In 1,024-point mode the last radix-2 stage passes its data through its delay-1,024 memory as a plain delay, with its butterfly and W2048 multiplier idle. Both sizes then have the same latency, and windows of either size follow each other in any order without a collision at the output.

Each butterfly output is halved with rounding, ``(a + b + 1) >>> 1``, and I and Q stay 16 bits. The output is therefore the DFT divided by N. Twiddle products are rounded as ``(p + 2^14) >>> 15``. W16 and W64 are constants in logic. W256 (full circle), W1024 (first quadrant) and W2048 (first octant) come from the three twiddle tables, and the engine applies W = cos - j sin. The W2048 table holds m = 1 to 256, and m = 0 is unity in logic. Multipliers have 2 or 3 register stages and table read data is registered before use. ``busy`` is 1 while any valid sample is inside the engine. The engine clocks every cycle, and invalid cycles carry zero data. ``link_drop`` clears ``live`` in every tag that the engine holds.

Classifier
~~~~~~~~~~

The classifier implements the Interface section "Transform and classification". Two squarers form the bin energies, and the reference correlation uses the Gold sequence generated in the unit. The x1 register after 1,600 steps is a constant, and x2 is advanced by 1,600 steps before the first reference bin of a symbol arrives. Sums across antennas are kept in the per-RB metrics memory. Each technology has one open symbol with its tag, an antenna mask and a deadline. Per-symbol energy flags and per-slot reference flags are kept in the free words of the metrics memory until the slot decision, which then sends increments (``inc_valid``, ``inc_tech``, ``inc_addr``, ``inc_mask``) to the accumulator. ``symbol_done`` pulses with ``symbol_mask`` when a symbol closes with at least one AxC, and ``slot_done`` pulses after the last increment of a slot. Windows whose tag is not live are discarded, and ``link_drop`` cuts off the window being classified and discards the open symbols. A window is therefore dropped wherever it is when the link is lost, for any number of losses. ``windows_stopped`` is registered for each technology from its trackers' lock and request flags and the scheduler's and engine's ``busy``. While it is 1 and no symbol of that technology is open, the collected slot is decided.

The windows end 24 samples inside the prefix (section "Prefix trackers"), which turns the phase of bin b by 2 pi (b - N/2) 24 / N. The reference elements of a block lie several bins apart, so their correlation no longer adds in phase. On a fully allocated reference symbol, ``|C|`` falls by 1.13 dB for the NR DMRS and by 0.21 dB for the LTE cell reference signal, and by 2.49 dB and 0.46 dB when the window ends 35 samples early (the backoff and the worst early error of the held-out lock study draws). The lowest NR block's ``|Re C| + |Im C|`` is then 0.765 of its value at zero timing error. CORR_THRESHOLD must therefore lie at least 2.5 dB below the correlation of the weakest NR block that is to count as present. These figures come from ``python3 -m model.lock_study`` at commit e03e2bf.

Each technology's engine (``rb_engine``) holds one slot record: the slot, a bit for each symbol whose energy flags are stored, and whether the slot's reference flags are valid. The first window of a symbol whose slot differs from that of the previous symbol requests the decision of the record, as does the sweep of the slot's last symbol. A closed symbol of another slot that finds the record still undecided has it decided before its own sweep. The comparison is for inequality and not for a later slot, because the subframe number wraps from 9 to 0 and a marker can restart the timeline at a lower number. A comparison for a later slot would leave the record open across such a restart until the first symbol after it closed, up to a deadline later.

Accumulator
~~~~~~~~~~~

Each increment reads a map word, adds 1 with saturation to the selected 16-bit counters and writes the word back. Each map is single-ported, so increments to one map must be at least 4 cycles apart, which the classifier's slot decision guarantees. A read-and-clear from the framer is compared with the addresses in the increment pipeline and forwarded so that an increment is counted once, in the frame or in the next one, as the Interface table "Requests that meet on one resource" requires. RTL assertions cover the forwarding cases.

TX framer
~~~~~~~~~

The framer starts a frame on the READOUT_PERIOD trigger at ``sample_index`` 2,048 or on a send command. It reads and clears the map words in order, counts the symbols of each AxC from ``symbol_done`` and ``symbol_mask``, computes the CRC-32 and serializes the words on the two lanes. ``time_count`` and ``time_strobe`` are registered at the pins, and the timestamp is captured one cycle after the ``sample_strobe`` of sample 0 to make up for that register. The ``tx_data`` launch flip-flops and the ``tx_fclk`` divider flip-flop are the last flip-flops before the ports, of one cell type, on one clock net, with only an output buffer after them. No frame starts before ``status_ready`` is 1.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 20 8 50

   * - Use
     - Macro
     - Count
     - Organization
   * - symbol buffer
     - fakeram7_2048x39
     - 8
     - two banks an AxC, bank = sample address bit 9, word = 32 data bits and 7 check bits
   * - FFT delay 1,024
     - fakeram_256x128
     - 1
     - 4 samples a word, one read and one write every 4 cycles
   * - FFT delay 512
     - fakeram_256x64
     - 1
     - 2 samples a word, read and write on alternate cycles
   * - FFT delay 256
     - fakeram7_128x64
     - 1
     - 2 samples a word, read and write on alternate cycles
   * - FFT delays 128 and 64
     - fakeregfile_64x64
     - 2
     - two-port, one sample a word
   * - twiddle tables
     - fakeram7_256x32
     - 3
     - W256, W1024 and W2048, word ``{cos[15:0], sin[15:0]}``
   * - per-RB metrics
     - fakeram_256x64
     - 1
     - LTE RBs at words 0 to 99, NR RBs at 128 to 178, flags in words 100 to 127 and 179 to 255
   * - occupancy maps
     - fakeram_256x128
     - 2
     - one a technology, eight 16-bit counters a word

The 19 macros cover 34,596 µm². Their wrappers have the ports ``clk``, ``enable``, ``write``, ``addr``, ``wdata`` and ``rdata``, except the two-port register file. Read data is valid in the cycle after ``enable`` and is undefined after a cycle without it. A value that is needed later must be held in a register. Because the SRAM views are typical only, SRAM timing figures in this document are estimates and a 10% derate is applied to the macros in timing analysis. The views of fakeram7_128x64 and fakeregfile_64x64 carry no usable simulation model, so behavioural models with the LEF pins are used in simulation.

In the occupancy maps, the word of LTE symbol l and RB r is ``13 l + r / 8`` and the word of NR symbol m and RB q is ``7 m + q / 8``. The LTE map uses 182 words and the NR map 196. Macro contents survive a reset, and both maps and the metrics memory are swept to zero after ``core_rst_n``.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 13 25 12 50

   * - Clock
     - Source
     - Period
     - Distribution
   * - core_clk
     - top edge pin
     - 904.2 ps
     - balanced trunk from the bend, insertion at most 350 ps, skew 80 ps, all macro clock pins
   * - rx_fclk
     - notch edge pin, forwarded by the PHY
     - 2,034.5 ps
     - short local tree for the rx_fclk domain, insertion at most 350 ps, skew 80 ps
   * - tx_fclk
     - core_clk divided by 2 in the TX framer
     - 1,808.4 ps
     - generated clock on the output port, insertion at most 420 ps
   * - scan_clk
     - top edge pin
     - 10 ns
     - replaces core_clk and rx_fclk in shift mode

rx_fclk is asynchronous to core_clk. The only paths between the two domains are the FIFO entries and the synchronizer inputs. Their delay is bounded to 0.9 ns, less than one core_clk cycle, so that the Gray pointer bits and the entry data settle before the read side can use them. ``clock_mux`` selects ``scan_clk`` for both domains when ``test_mode`` is 1. ``tx_fclk`` toggles on each rising edge of core_clk and the TX lanes change on the same edges, so a lane bit lasts one core_clk cycle, which is one DDR unit interval of tx_fclk. Uncertainty is 30 ps for setup and 8 ps for hold on each clock.

Resets
------

``core_rst_n`` resets the core_clk domain and, through the AND with ``rx_rst_n`` in ``dss_slice``, the rx_fclk domain. ``rx_rst_n`` from the PHY resets the rx_fclk domain only. Each enters a ``reset_sync`` in its domain, which asserts its output asynchronously. The core one releases it on the second core_clk edge after the input rises, and the rx one on the eighth rx_fclk edge. Because the functional flip-flops see the reset synchronously, the release sequence alone gives them two clean reset edges in the core_clk domain and eight in the rx_fclk domain. The crossing clears its write pointer after six rx_fclk edges in reset with the flush seen, so it is cleared even when both resets were released while ``rx_fclk`` was stopped. In shift mode ``test_mode`` holds both resets released.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``core_rst_n``
     - 16 core_clk cycles
     - Both domains are reset and the crossing flushes. Registers return to their reset values and the table valid flags are cleared, but the SRAM contents are kept. After the release the maps and the metrics memory are swept, and ``status_ready`` rises when the sweep is done.
   * - ``rx_rst_n``
     - 8 rx_fclk cycles
     - The rx_fclk domain is reset, the crossing flushes and ``link_lost`` pulses. The timeline becomes invalid, trackers unlock, open symbols and queued windows are discarded and a packet in progress is aborted. Registers, tables and counts are kept.

No port accepts a transfer while the logic behind it is in reset. The receive lanes are accepted from the first sync word after the rx side leaves reset, packets from ``status_link_up``, and frames are sent after ``status_ready``. While ``rx_fclk`` is stopped, the length of ``rx_rst_n`` is counted in time (8 x 2,034.5 ps), and the rx side acts on the reset at the first edges after the clock restarts.

Reset lengths
~~~~~~~~~~~~~

A reset must stay asserted until each flip-flop of the domains it resets has seen a clean reset edge and the crossing is in the flush state on both sides. The first edge after the asynchronous assertion may fall inside the recovery window, and the second edge is counted. The worst case for ``rx_rst_n`` is the full flush round trip:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step of ``rx_rst_n`` with both clocks running
     - Time
   * - reset-done flag cleared on the second rx_fclk edge
     - 4,069 ps
   * - flag through the core-side synchronizer, at most 3 core_clk cycles
     - 2,713 ps
   * - read side registers the flush state
     - 904 ps
   * - flush state through the rx-side synchronizer, at most 3 rx_fclk cycles
     - 6,104 ps
   * - write pointer cleared on the next rx_fclk edge
     - 2,035 ps
   * - total, against 8 rx_fclk cycles (16,276 ps)
     - 15,825 ps

For ``core_rst_n`` the read side flushes at the second core_clk edge (1,808 ps), the flush state crosses to the rx side in 6,104 ps and the write pointer is cleared 2,035 ps later, 9,947 ps in all against 16 core_clk cycles (14,467 ps). The rx_fclk domain gets its two reset edges within 4,069 ps of the assertion. Both minimum lengths therefore leave at least 450 ps of margin. A shorter reset still clears the registers through the release sequence, but the crossing then completes its flush after the release.

After ``core_rst_n`` the slice is ready only when the sweep is done:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step after the release of ``core_rst_n``
     - core_clk cycles
   * - reset synchronizer release, including the asynchronous input
     - 3
   * - sweep of the maps and the metrics memory, one word a cycle in parallel
     - 256
   * - unit ready registers and ``status_ready`` register
     - 2
   * - total
     - 261

``status_ready`` must rise within 264 cycles of the release, which leaves 3 cycles for the pipelines of the units. The classifier and the accumulator accept nothing during the sweep. A ``core_rst_n`` of minimum length therefore takes 280 cycles from assertion to ``status_ready`` at most.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks and checks
   * - ``func``
     - 0
     - 0
     - core_clk, rx_fclk and tx_fclk, all port budgets
   * - ``shift``
     - 1
     - 1
     - scan_clk on both domains, resets held released, scan ports only

The flip-flops are SDFH scan flip-flops (inverting), swapped in after the floorplan and stitched into 8 chains by placement, one of them for the rx_fclk domain. The flip-flops of the reset synchronizers are left out, no chain ends on the first stage of a synchronizer, and a lockup latch is added where a chain passes between clock branches. Each scan input passes its port buffer and then two HB4 delay cells (about 140 ps at SS) before the first flip-flop of its chain. The scan inputs count from the mean scan_clk arrival with a minimum input delay of 0, and the first flip-flop of a chain can be clocked later than the mean, so this fixed delay holds the input hold check at every corner. The scan enable gets a buffer tree in placement, and the repairs after the clock tree and at global route release its case analysis, so its branches to the clock-gate clones are buffered too.

Floorplan
---------

The PHY hard macro takes the lower-left quarter of the bounding box, so the slice is an L. The bounding box is W by H with W = 1.4 H, the notch is W/2 by H/2, and the area of the L is 0.75 W H = 1.05 H².

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Outline figure
     - Value
   * - macro area (19 macros, from the LEF sizes)
     - 34,596 µm²
   * - standard cell area after synthesis (estimate)
     - 6,600 µm²
   * - L area at 53% utilization, (34,596 + 6,600) / 0.53
     - 77,730 µm²
   * - H = sqrt(area / 1.05) (estimate)
     - 272.1 µm
   * - W = 1.4 H (estimate)
     - 380.9 µm
   * - leg width and arm height, W/2 and H/2 (estimate)
     - 190.5 µm, 136.0 µm

The outline is derived again from the first synthesis area with the same rules and is fixed at RTL freeze. The die is drawn as the L polygon if the flow and sign-off accept it, and otherwise as the bounding box with a placement and routing blockage over the notch.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 27 55

   * - Region
     - Place
     - Contents
   * - buffer row
     - top of the right leg, full leg width
     - the 8 symbol buffer macros as 4 mirrored pairs, one pair an AxC, with the ``sym_buffer`` logic in the channel of its pair
   * - front end
     - right leg below the buffer row
     - ``tx_framer`` and the divider at the top of the usable notch edge, ``lane_rx`` with its capture flip-flops against the notch edge below, ``lane_cdc`` and ``ctrl_decode`` beside them, the trackers under the channel of their AxC, ``occ_accum`` and the two maps towards the right edge
   * - engine
     - upper arm, above the notch
     - ``fft_sched`` and the FFT input at the bend, FFT stages running left along the top edge with their delay and twiddle macros, ``rb_classifier`` and the metrics macro returning right along the lower side of the arm

The fakeram7_2048x39 is 166.6 µm tall, which exceeds the arm height. The buffers must therefore sit in the leg. Their 8 x 20.33 = 162.64 µm of width leaves 27.8 µm of the leg for four channels, 6.95 µm each with no halo. The floorplan allows 6.5 to 6.9 µm for each channel so that the pairs can be snapped to the placement grid, with the leg edges and the joints between pairs taking the backs of the macros. The channel width is held by the CI floorplan check. By area a channel is about 20% full with its ``sym_buffer`` logic, the hold buffers on the macro inputs and the taps (estimate). The buffer row leaves 272.1 - 166.6 = 105.5 µm of the notch edge below it for the lane pins and the front end.

Macros block M1 to M4, and buses cross them on M5 to M7. They are placed in R0 or MY, and MX or R180 where a pair is flipped vertically, with the M4 pins facing the logic. The per-AxC read buses leave the channels through one register stage after the SECDED decoders and meet at the FFT input across the bend. The RB decisions return from the classifier to the accumulator through two register stages.

Pins
~~~~

The lane pins are placed on the vertical inner edge of the notch, facing the PHY, in this order from top to bottom:

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Order
     - Pin
     - Reason
   * - 1
     - ``tx_data[1]``
     - TX group highest, nearest the early trunk tap
   * - 2
     - ``tx_fclk``
     - between its two lanes
   * - 3
     - ``tx_data[0]``
     -
   * - 4
     - ``rx_rst_n``
     -
   * - 5, 6
     - ``rx_data[3]``, ``rx_data[2]``
     -
   * - 7
     - ``rx_fclk``
     - in the middle of the RX lanes, to keep the capture tree short
   * - 8
     - ``rx_ctrl``
     -
   * - 9, 10
     - ``rx_data[1]``, ``rx_data[0]``
     -

All other pins are on the top edge, with ``core_clk`` and ``core_rst_n`` above the bend, followed by the ``time_``, ``status_`` and scan groups. The integration notes record the lane order as the one agreed with the PHY.

Clock distribution
~~~~~~~~~~~~~~~~~~

core_clk enters at the top edge above the bend. The functional/scan clock mux and a BUFx24 trunk driver stand beside the pin. The trunk feeds a spine buffer above the bend, which drives one region buffer for each part of the L (the arm, the upper leg and the lower leg), placed halfway to the middle of its part's registers. Below each region buffer a balanced tree is built for that part alone, so no branch runs from the pin down to the middle of the L and back up into the arm. The tree, the clock gates, the mux and the spine are SLVT, and the nets that drive only clock buffers and gates are routed with double width and spacing on M4 to M7. Each clock gate drives its registers directly, without a subtree of its own. A gate with more than 20 registers, or whose registers span more than 40 µm, is cloned, and each clone stands among its part of the registers. After the tree is built, registers whose clock slew at SS is above 58 ps get a buffer of their own beside them. The SRAM clock pins are taken off the net before the tree is built and each is joined to the nearest leaf of its own branch afterwards through a buffer of its own.

The tx_fclk divider and the TX launch flip-flops hang on an early tap off the mux output and are declared as registers clocked apart for pin timing. Because the rest of the core is clocked later, the framer feeds these flip-flops directly from registers. Each TX lane and tx_fclk leave their flip-flop through an inverter and a port buffer of the same size, and every other load of the flip-flop sits behind one small buffer. The four cells of each lane are laid out alike on the row of its pin, from the notch edge inwards (port buffer, inverter, flip-flop, side buffer), so the three paths see the same wires. The tx_fclk inverter and port buffer are RVT where the lanes' are LVT, which puts tx_fclk about 10 ps after the data at SS and centres the window (TX window and tx_fclk insertion).

rx_fclk drives only the rx_fclk domain beside the notch edge. The ten capture flip-flops stand beside their pins on an early tap off the rx_fclk mux. Each lane reaches its capture pair through its input buffer and one more buffer of the same kind, which brings the data delay up to the tap's insertion, so that data delay minus clock insertion stays within ±50 ps for each lane at both corners.

Power grid
~~~~~~~~~~

Signals use M1 to M7. The grid uses M1 and M2 rails, M5 and M6 straps and M7 straps, and the chip grid runs on M8 and M9. The grid is fed at bump sites on M9 at a 50 µm pitch for each rail, which the integration notes state as the chip's bump map. The M4 supply pins of each macro are reached by M5 straps. Static IR drop must stay within 3% of the supply on each rail, with 3 mW counted for each macro (57 mW for the 19 macros).

Timing exceptions
-----------------

Every exception in the constraints is listed here with the reason it is true. The constraints repeat the reason in a comment above each one.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Exception
     - Reason
   * - multicycle 0 (setup) and -1 (hold) from core_clk to ``tx_data`` against ``tx_fclk``
     - Each lane flip-flop loads a new bit on every core_clk rising edge, and the ``tx_fclk`` divider flip-flop toggles on the same edge, so the bit launched at edge k and the ``tx_fclk`` transition launched at edge k leave together. This is the edge-aligned relation of the Interface, and the check compares the two on one edge, against the limit of 50 ps either way. The testbench checks that ``tx_fclk`` toggles on every core_clk edge and that every frame bit is received in the cycle it was sent.
   * - ``set_max_delay`` 900 ps with ``-ignore_clock_latency`` between rx_fclk and core_clk, with the hold check removed
     - Every crossing is the FIFO's Gray pointers, the reset-done and flush flags (each through a two-flop synchronizer), or FIFO words read only after their pointer has been synchronized. The bound keeps the skew between the bits of a Gray pointer and the settling of a word below one core_clk period.
   * - ``set_max_delay`` 900 ps from ``core_rst_n`` and ``rx_rst_n``, hold removed
     - Both resets assert asynchronously and are released through their own synchronizers, so only the path to the synchronizer and the assertion path need a bound.
   * - ``set_max_delay`` 200 ps from the first to the second stage of each synchronizer
     - A metastable first stage resolves in what this path leaves of the clock period. The bound holds the path to clock-to-output, setup time, uncertainty, clock skew and a short wire, so that placement and repair cannot spend the resolution time of section "Synchronizer MTBF". It is tighter than the period check that it replaces.
   * - case analysis on ``test_mode``, ``scan_en``, ``scan_clk`` and ``scan_in`` in func, on ``test_mode`` and ``scan_en`` in shift
     - The modes are defined by these pins, which are static in each mode.

Sizes and margins
-----------------

Timing figures are for SS, 0.63 V, 100 °C with 5% OCV, and hold is also checked at FF.

FFT load
~~~~~~~~

One AxC needs 14 x 2,048 + 28 x 1,024 = 57,344 transform cycles a millisecond. Four AxCs need 229,376 of the 1,105,920 core_clk cycles in a millisecond, a load of 20.7%. Each AxC must classify 42 symbols a millisecond. The workload run reports the lowest count over the AxCs as ``axc_symbols_per_ms``.

Scheduler queue and buffer depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

LTE symbol l ends with NR symbol 2l + 1. At each LTE symbol end all eight trackers request a window within the spread of their offsets (at most 128 samples). This burst is the worst queue: 4 x 2,048 + 4 x 1,024 = 12,288 cycles of reads. Bursts are at least 1,096 - 128 = 968 samples (34,848 cycles) apart, and a burst is served before the next begins. A window is therefore read completely within 12,288 cycles, about 342 sample periods, of its request. At most one request a tracker is outstanding, which the one request register a tracker holds.

A window is requested when its last sample is written. Its first sample is overwritten 4,096 - N + 1 samples later, which is 2,049 sample periods for LTE. This leaves about 1,700 sample periods of margin over the worst queue. The oldest tracker operand, x(n-L-N), is 2,192 samples back for LTE, also within the 4,096 samples of the buffer.

The classifier deadline of 16,384 cycles must not close a symbol before the window of its last AxC arrives. The last LTE window of a burst starts at most 12,288 - 2,048 = 10,240 cycles after the first, and the last NR window at most 11,264 cycles after, which leaves at least 5,120 cycles of margin.

Bank arbitration
~~~~~~~~~~~~~~~~

An LTE window read in bit-reversed order pairs samples 1,024 apart, which lie in one bank, and the bank changes at least after each second pair. An NR window pairs samples 512 apart, one in each bank. Neither bank is therefore read for more than 4 cycles in a row, also across back-to-back windows of one AxC, and a queued write waits at most 4 cycles. Over all start addresses, each bank is free in at least 16 of any 36 consecutive cycles of FFT reads, against at most 7 other accesses a sample (one write and six tracker reads).

Latency
~~~~~~~

The instrument subtracts the latency from a sample's last lane bit to its buffer write. This latency must be at most 12 core_clk cycles. The worst case is a word whose last bit is captured on a rising edge.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cycles
     - Cumulative
   * - last bit to FIFO write pointer update, 2 UI (one rx_fclk cycle)
     - 2.25
     - 2.25
   * - two-flop pointer synchronizer, unregistered empty check
     - 3
     - 5.25
   * - FIFO read to ``rd_valid``
     - 1
     - 6.25
   * - control decoder register to ``sample_strobe`` (presented)
     - 1
     - 7.25
   * - bank queue to the write
     - 4
     - 11.25

A sample is presented within 8 cycles and written within 12, with 0.75 cycle to spare. A third synchronizer flip-flop would move the presentation to 8.25 cycles and break the bound.

Synchronizer MTBF
~~~~~~~~~~~~~~~~~

The chapter "Latches, flip-flops and timing", section "Metastability and the synchroniser", gives the mean time between failures of a two-flip-flop synchronizer as MTBF = exp(t_r / τ) / (T_0 f_clk f_data), where the resolution time t_r is what the path from the first flip-flop to the second leaves of the clock period. No cell sits between the two stages of any synchronizer: the RTL has none, and the flow holds the net from each first stage from every repair once the scan chains are stitched. The constraints bound that path to 200 ps. At SS the bound covers the first stage's clock-to-output into the second stage and a scan input, the second stage's setup time, the setup uncertainty and the skew between two leaves of the clock tree (181 ps together), and leaves 19 ps for the routed wire, so t_r is at least 704 ps at core_clk and 1,834 ps at rx_fclk. The run record gives the slack of each such path against its clock period at SS as the measured resolution time.

The ASAP7 libraries do not state τ, so τ is an assumption. The table gives the MTBF at the chapter's τ of 100 ps and the τ that an MTBF of 1,000 years needs. T_0 is assumed to be 40 ps, since the chapter gives none.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 10 16 16

   * - Synchronizer
     - f_clk
     - f_data
     - t_r
     - MTBF at τ = 100 ps
     - τ for 1,000 years
   * - write pointer into core_clk
     - 1,105.92 MHz
     - 30.72 MHz
     - 704 ps
     - 0.84 ms
     - 18.4 ps

A third flip-flop would break the latency bound, so the MTBF of the write pointer synchronizer rests on τ of the synchronizer flip-flops at SS, which no run checks. The reset-done flag, the flush state and the reset synchronizers change only at resets and add nothing significant.

RX capture
~~~~~~~~~~

The RX lanes are valid from 190 ps before to 190 ps after each rx_fclk edge. Because data and clock enter on different pins, OCV applies to both whole paths. The capture tap reaches the capture flip-flops in about 70 ps at SS, and the lane buffers are matched to it, so 5% of both paths is about 7 ps.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Setup (ps)
     - Hold (ps)
   * - valid window on one side of the edge
     - 190
     - 190
   * - data-to-clock mismatch
     - -50
     - -50
   * - uncertainty
     - -30
     - -8
   * - OCV on both paths
     - -7
     - -7
   * - setup time of the capture flip-flop (estimate)
     - -25
     -
   * - left, before the hold time of the flip-flop
     - 78
     - 125

About 78 ps of setup slack remains. A balanced rx_fclk tree of 350 ps would have cost 30 ps more in OCV, which is why the capture flip-flops have a tap of their own.

TX window and tx_fclk insertion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each TX lane must be within ±50 ps of tx_fclk at the pins. After uncertainty, data minus tx_fclk must lie between -42 ps and +20 ps, a window of 62 ps. The data and tx_fclk paths share the leaf clock net, and about 140 ps of each path lies after it (estimate). At 5%, late on one path and early on the other, this costs 14 ps. The budget carries 19 ps for each check, which covers 190 ps of unshared path.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - tx_fclk path relative to the data
     - Setup margin (ps)
     - Hold margin (ps)
   * - identical paths (data minus tx_fclk = 0)
     - 1
     - 23
   * - tx_fclk about 11 ps later (data minus tx_fclk = -11)
     - 12
     - 12

The data and tx_fclk paths therefore use cells of the same size on one leaf clock net, laid out alike, and the tx_fclk path is made about 11 ps later than the data to centre the window, by the slower flavour of its inverter and port buffer. A flavour step scales with the corner, so the offset is smaller at FF, where every delay and the OCV share are smaller too. The check is made at SS and at FF, one corner at a time.

On a balanced tree the divider would see up to 350 ps of core_clk insertion, and with about 150 ps of clock-to-output and pin driver at SS (estimate) tx_fclk would arrive about 500 ps after core_clk, against the limit of 420 ps. On the early tap the core_clk arrival at the divider is at most about 265 ps, which gives 265 + 150 = 415 ps and leaves 5 ps. The insertion and the per-lane skew are measured on the routed design at SS and FF.

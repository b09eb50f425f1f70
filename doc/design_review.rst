Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across the boundaries and corners, the clock and power plans, and the design's own hazards. Each fault below was shown with a failing case, and the plan was changed as stated. A second reading of the plan added the cases S1 to S4. The last column names the test or run in this repository that covers each case. Bench runs are named by their ``+case=`` value (testbench ``dss_slice_tb``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 34 22

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - An LTE window followed at once by an NR window: a bypassed last stage would send the NR output while the delay-1,024 memory still drains the LTE symbol, and 1,024 outputs collide.
     - In 1,024-point mode the last stage passes data through its delay memory as a plain delay with its butterfly idle, so both sizes have the same latency.
     - bench ``workload`` (every LTE symbol end is followed by NR windows, per-RB patterns compared with the model); unit test of ``fft_engine`` (random sizes back to back)
   * - R2
     - serious
     - NR's 612 subcarriers centre on DC, so natural-order bin 0 falls inside RB 25 and every NR RB sum is wrong if summing starts at bin 0.
     - Odd-index input samples are negated, so the output runs from -N/2 to N/2-1 and every RB is 12 consecutive bins.
     - bench ``workload`` (energy in NR RB 25 and in the LTE RBs next to DC)
   * - R3
     - serious
     - FIFO pointers reset by different resets give five entries in a four-entry FIFO, and an rx reset released with rx_fclk stopped leaves a three-bit Gray jump.
     - One reset domain with a flush state, reset-done flag through a synchronizer, Gray pointer stable for 3 cycles before the flush ends, core_rst_n into the rx domain through an asynchronous-assert synchronizer.
     - bench ``rx_reset``, ``core_reset`` and ``both_resets``; unit test of ``lane_cdc``
   * - R4
     - serious
     - The moving sum subtracts products that were never added after a reset or a prefix change, leaving an offset larger than a peak.
     - L fixed at the short prefix, subtraction only after L products since a clear, 42-bit wrap-around sums.
     - bench ``core_reset`` (stale buffer contents); unit test of ``cp_tracker`` (random start)
   * - R5
     - serious
     - Cross-antenna sums in arrival order mix two symbols after a link loss between two AxCs' window ends.
     - Window requests tagged with technology and symbol number from one timeline; symbols closed on a tag change or deadline with an antenna mask; a link loss drops the whole symbol for every AxC.
     - bench ``rx_reset`` (reset between two AxCs' window ends), ``unlocked``, ``link_losses`` (four and eight losses in a row) and ``request_loss`` (a loss in the cycle of a tracker's request); unit tests of ``fft_sched``, ``fft_engine`` and ``rb_classifier``
   * - R6
     - serious
     - Macro contents survive reset, so increments add onto stale counts and partial sums after core_rst_n.
     - Both occupancy maps and the metrics memory are swept to zero in 256 cycles after core_rst_n, no counts sent before.
     - bench ``core_reset``; gate-level simulation from random and all-ones starts
   * - R7
     - serious
     - tx_fclk insertion on a balanced tree is about 500 ps against 420.
     - TX group at the top of the usable notch edge; divider and TX launch flip-flops on an early trunk tap.
     - insertion and per-lane skew report on the routed design at SS and FF
   * - R8
     - serious
     - The TX window leaves about 1 ps of setup slack with identical paths after OCV.
     - Identical cells on one leaf net, fewer stages to the pins, tx_fclk made about 11 ps later than the data.
     - sign-off slack on tx_data in func mode at SS and FF; per-lane skew report
   * - R9
     - minor
     - With tracker reads ahead of the write, a write can wait about 13 cycles.
     - Write always first, tracker reads at fixed phases, SECDED encoded before the FIFO, two-flop synchronizer with an unregistered empty check.
     - bench ``workload`` (timestamp of every subframe marker); assertion on the bank queue wait in ``sym_buffer``
   * - R10
     - minor
     - The W2048 octant needs 257 entries in a 256-word table.
     - Store m = 1 to 256, m = 0 is unity in logic.
     - bench ``workload`` (tone on the bins of the 45-degree entry); unit test of ``fft_engine``
   * - R11
     - minor
     - A twiddle load during analysis, or one with a bad CRC, corrupts a table in use.
     - Loads only while analysis is stopped, valid flag set on a CRC pass, analysis cannot start on an invalid table.
     - bench ``tables``
   * - R12
     - minor
     - A read-and-clear between an increment's read and write is overwritten and counted twice.
     - Address compare with forwarding in ``occ_accum``.
     - unit test of ``occ_accum`` (a read-and-clear at every offset from an increment of the same word); assertions in ``occ_accum``; bench ``r12_collision`` reaches it through the ports (S6)
   * - R13
     - minor
     - Four 7 um channels do not fit in the leg with any halo.
     - Channels of 6.5 to 6.9 um with no halo, macros' backs on the leg edges.
     - CI floorplan check; placed layout picture
   * - R14
     - minor
     - The RX setup budget left out OCV (about 37 ps).
     - Short rx_fclk capture tree; budget restated with OCV.
     - sign-off slack on rx_data and rx_ctrl at SS and FF; per-lane skew report

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 34 22

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - Only LTE data in RB 10 of LTE symbol 2, which has no cell reference signal: energy alone counts it as NR too, correlation alone counts it empty.
     - Per-symbol energy flags are kept in the metrics memory's free words until the slot's reference symbols decide which technology each RB carries; a symbol counts for a technology when its energy flag is set and the RB is present in its slot.
     - bench ``weak_interleaved``
   * - S2
     - serious
     - A window steered three samples late is requested after the timeline has moved on, so it is tagged with the next symbol.
     - The tag is the tracker's own symbol number (the symbol that holds the window's middle sample), taken with the symbol's subframe number.
     - bench ``workload`` and ``offsets``; unit test of ``cp_tracker``
   * - S3
     - serious
     - Interleaved LTE and NR windows change the tag at every window, so every symbol closes after one antenna.
     - One open symbol, antenna mask and deadline for each technology; only a window of the same technology closes a symbol.
     - bench ``weak_interleaved``
   * - S4
     - serious
     - A reload cut by a link loss before its CRC leaves a corrupt table marked valid.
     - One valid flag a table, cleared at the load header and set only when a complete load passes its CRC; analysis needs all three.
     - bench ``tables``
   * - S5
     - serious
     - On DSS traffic with LTE and NR at equal power in one symbol, the single-symbol peak of ``|Re S| + |Im S|`` lands within one sample of the boundary in about a quarter of the symbols, and three consecutive agreeing measurements are rare, so the trackers as specified seldom lock (the reference model locked in none of 12 trials).
     - The metric is ``max(|Re S|, |Im S|) + min / 2``. The measured offsets are filtered into an estimate with a clamped error, the tracker locks after four agreeing measurements (five since the tail test, section "Tail test review") and unlocks after six misses, and each window ends 24 samples before the rounded estimate (Interface, "Prefix trackers"). A measurement is valid only at a quarter of the energy of the same samples (F2 below). The test cases no longer select the data of a symbol by its peaks.
     - lock study (``python3 -m model.lock_study``: every held-out draw locks, no window outside its symbol, no unlock, figures in the Specification section "Prefix trackers"); unit test of ``cp_tracker`` (steps, broken prefixes, disable, core reset, timeline restart, each tracker alone with the other technology). The bench cases cover it once they are generated from this model (F1).
   * - S6
     - minor
     - The bench case ``collision`` never makes a read-and-clear meet an increment of the same word: a probe in a scratch copy of the RTL counted no forwarding and no stall in that run (the nearest increment and clear of one word were 14 and 27 cycles apart). The R12 hazard is therefore not exercised at the top level, and the mutant that makes the accumulator's technology compare always true survives.
     - The bench case ``r12_collision`` replaces ``collision``. Its frames are timed to the cycle from a run that logs the accesses of the occupancy maps, so that a read-and-clear falls in the update stage of an increment twice: an LTE clear on the address of an NR increment whose word holds a count from the same slot of the subframe before, and an NR clear on the word of an NR increment. The map models count both meetings at their pins.
     - bench ``r12_collision`` (fails with the technology compare of ``occ_accum`` held true, and when either meeting is missed); unit test of ``occ_accum``
   * - S7
     - minor
     - ``status_ecc_error`` reports double errors only, and no port shows a corrected single error, so a wrong encoder check bit is corrected silently and cannot be seen from outside.
     - ``status_ecc_corrected``, a sticky flag beside ``status_ecc_error`` and bit 15 of frame word 3, is set by a single error on the reads that set ``status_ecc_error``: transform reads and the sample just written. A check bit error counts, and the sample just written is decoded from the write data, so a wrong encoder check bit sets the flag at the first sample that it changes.
     - unit tests of ``sym_buffer`` (random single and double errors in data and check bits, both flags checked every cycle), ``ctrl_decode`` (each flag alone from every AxC, a report in the cycle of the clear, reset) and ``tx_framer`` (bit 15 of word 3); every bench case expects bit 15 at 0, and ``open_slot`` fails on it with encoder check bit 0 held at 1; bench ``ecc_inject`` (single and double errors injected in the symbol buffer models, both flags and word 3 checked against the model)
   * - S8
     - minor
     - The specification decides a slot when a symbol of a later slot opens. The RTL decides it when a symbol of any other slot opens, which also covers a marker that restarts at a lower subframe number.
     - The RTL rule is kept and specified: a slot is decided when its last symbol closes or when a symbol of any other slot of that technology opens, and also when the windows of that technology stop (Interface, "Transform and classification"). Which slot is later cannot be told from the tag, because subframe numbers wrap from 9 to 0 and a marker can restart the timeline at any number. The Interface also gives the outcome after a link loss, for a symbol that closes twice and for a slot already decided, and the reference model follows it.
     - bench ``open_slot``, ``stop_slot`` and ``stop_enable`` (the open slot is decided when the windows stop); unit test of ``dss_slice`` (the stop register follows the trackers and both FFT busy flags of its own technology alone) and of ``rb_classifier`` (a restart at a lower subframe number decides the slot of each technology at its first window, a restart at the same number after the decision starts a new one, a late window closes a symbol twice); no bench case with a restart at a lower subframe number (the bench holds its limit of twelve runs)

Tracker review
--------------

The prefix tracker of case S5 changed the architecture and was reviewed in the same way, from the Interface and Specification sections on the trackers, the lock study, the reference model, the RTL and its unit test.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 34 22

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - serious
     - The committed test cases were generated before the new radio model, tracker rule and RTL, so every bench run fails, and the case generator stops on an argument that the radio model no longer takes. With that removed, no seed meets the first-lock intent of ``workload``: four measurements are needed and symbol 0 has a long prefix, so the earliest LTE lock is at the end of symbol 4 plus 64 samples (12,707 samples after the first marker). The worst stated lock time (41 LTE symbols, 2.9 ms) is also longer than the cases' time limits (1.5 ms and 2.4 ms).
     - In the generator and the cases, which are kept with the testbench: the stale argument removed, the first-lock intent at the four-measurement minimum, room in every case for the specified lock time, all cases generated again from this model and committed with the generator, and the bench, coverage and mutant runs repeated. The energy test of F2 changes which measurements are valid, so the cases must come from the current model.
     - Open here: ``make cases``, ``make bench`` with all ten cases, and the sign-off groups bench, coverage and mutants, once the cases are generated again.
   * - F2
     - serious
     - With one absolute threshold (TRACK_THRESHOLD = 3,000, below the interference floor) a tracker locks on the other technology alone. The LTE tracker on NR-only traffic was locked 18% of the time and the NR tracker on LTE-only traffic 8%, the ordinary state of a DSS carrier without NR users. NR peaks are about half the LTE ones and both scale with the received level, so no single value separates the cases.
     - A measurement is valid only when ``4 x metric >= P`` as well, with P the energy of the same L samples (Interface, "Prefix trackers"). The energy costs four squares on the shared multiplier and a second chunked adder. TRACK_THRESHOLD remains as a floor for a stream without signal, and the Interface states how it is set. The ratio 1/4 was chosen on the tuning draws. With 1/2 only 59% of the LTE and 62% of the NR measurements on equal-power traffic were valid and 4 of 120 LTE draws did not lock, and 1/8 left 99.9% and 100% valid, so it added almost nothing to the floor.
     - lock study sets with the LTE and with the NR blocks emptied (held-out figures in the Specification section "Prefix trackers"); unit test of ``cp_tracker``, in which each AxC carries one technology, the floor lies below the other technology's peaks, and the other tracker must never lock or request. On this white stimulus a copy of the RTL without the energy test stayed unlocked as well and was caught only by the comparison with the bench model, so the lock study is the test of the false-lock rate. Not fully met: the NR tracker on LTE-only held-out draws still locks in 19 of 120 draws, 1.95% of the time, because LTE occupying part of the band keeps a residual correlation at the NR lag that no ratio separates from true NR peaks on equal-power traffic. The test also stops a technology received more than about 5 dB below the other from being tracked, which the Interface states.
   * - F3
     - minor
     - After the unit test's step of -94 samples on an NR stream, six windows end 66 to 70 samples past their symbol before the misses unlock the tracker, and the unit test skipped them.
     - The transient is stated in the Interface: after a step of more than 24 samples towards earlier times, or of more than L - 24 towards later times, up to seven windows reach outside their symbol. A re-seed of a locked estimate after two agreeing far measurements was tried on the tuning draws and rejected, because with static delays it re-seeded 21 LTE and 42 NR trackers on stray peaks and put 10 and 38 windows outside their symbol at 55.6 dB.
     - unit test of ``cp_tracker``: every window is checked, outside windows are allowed only between the step and the next lock, at most seven (six seen after the -94 step, none after the +60 step).
   * - F4
     - minor
     - The 24-sample backoff turns the phase of every bin, which lowers the NR DMRS correlation of a block by 1.13 dB, and by 2.49 dB at the worst early error. An NR block just above CORR_THRESHOLD at zero timing error can drop below it.
     - The loss is stated beside the reference correlation threshold in the Specification section "Classifier". The classifier is unchanged; derotating the reference by the known backoff is not done.
     - lock study (reference correlation against the window end). Open: no classifier or bench case takes a block just above CORR_THRESHOLD through the backed-off window.
   * - F5
     - minor
     - A marker that restarts the timeline while a tracker is locked gave two requests from one tracker 28 samples apart. The scheduler keeps one request a tracker, so one window was lost and another transformed twice, and the reference model asserted instead of defining the case.
     - A restart unlocks and clears a tracker like a fall of the enable, and the tracker starts again at the marker (Interface, reference model and RTL).
     - unit test of ``cp_tracker`` (restart 3 samples after a request, both trackers unlocked at once, no second request, lock again within 10 symbols); self-test of the reference model's interval split. No bench case restarts the timeline in mid-subframe while locked (the bench holds its limit of twelve runs).
   * - F6
     - minor
     - Row S5 still gave the fix as "None yet" and the covering test as the peak selection that the radio model no longer has.
     - Row S5 gives the fix and its covering runs, and this table records the review.
     - none (documents)

Tail test review
----------------

The tail test of the prefix trackers (Interface, "Prefix trackers") changed the architecture and was reviewed in the same way, from the requirements, the Interface and Specification sections on the trackers, the lock study, the proposed rule, and the reference model and RTL as first written for it. The cases worked were equal-power traffic, one technology absent, timing steps of -30, +30 and +80 samples, a disable, a core reset and a timeline restart in mid-acquisition and in the new tail interval from e + 64 to e + 64 + L, the subframe boundary, the scheduler's request order and bounds, and the tracker's cycle budget. The adder schedule, the request order, the restart and disable paths and the subframe tags showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 34 22

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - serious
     - After its last core reset the bench case ``core_reset`` drives a constant stream and expects every NR tracker to lock within 7,168 samples of the marker. A constant stream's metric is flat, so its tail equals its peak, no measurement is prominent and no tracker locks (the model agrees with the RTL). The check no longer tests that the trackers work again after a core reset.
     - The testbench drives a stream with NR cyclic prefixes on the new timeline after that reset.
     - bench ``core_reset``
   * - T2
     - serious
     - The first held-out set, seed 2115, delay +60, 9.6 dB, LTE-only traffic: five valid and prominent measurements at offsets -52 to -63 lock the NR tracker at sample 68,167, and its 43 windows would count 769 NR blocks in 35 symbols.
     - None within this change. The rule was chosen on the tuning draws, and a stricter ratio or a sixth measurement costs lock time and the floor. The miss is stated in the Specification section "Lock time and window accuracy", and the study fails on it.
     - ``python3 -m model.lock_study`` (exits with a failure on this draw); bench ``one_absent`` (no lock or window of the absent technology on two AxCs at the cases' noise); unit test of ``cp_tracker`` (LTE-only stream of the traffic model)
   * - T3
     - minor
     - Lock times grow: the worst NR lock on equal-power traffic is 70 symbols on the second held-out set against 18 before, and cases laid out for the old lock times fail. ``open_slot`` can no longer be generated (its slot decision falls after the end of its stream), and ``dss_traffic`` and ``unlocked`` gain misses.
     - The Specification gives the new figures from the lock study on both held-out sets. ``open_slot`` runs 2,048 samples longer, ``offsets`` a second subframe and ``r12_collision`` was timed again. The generator's other misses are listed by it.
     - ``make cases``; ``make bench``; ``python3 -m model.lock_study``
   * - T4
     - minor
     - Statements that the rule makes false: the next request after a measurement comes 872 samples later, not 944; the pass table still measured at e + 64; ``agreed`` had 2 bits; the lock example locked on the fifth measurement; the Interface did not define the tail sample.
     - The Interface and Specification were brought to the rule.
     - self-test of the reference model (filter steps of the lock example, a prominent and a non-prominent measurement); unit test of ``cp_tracker``
   * - T5
     - minor
     - Not caused by the change: on equal-power traffic a step of -30 samples often never unlocks the tracker. Stray valid peaks reset the miss count while E walks one sample a measurement, and 14 LTE or 13 NR windows lie outside their symbol, against the Interface's bound of seven.
     - The Interface states the transient with the step study's figures. The rule of the locked tracker is unchanged.
     - ``python3 -m model.lock_study step``; unit test of ``cp_tracker`` (steps of -94 and +60 samples on QPSK stimulus, at most seven windows outside)

Mutants that no port shows
--------------------------

The mutant check of the sign-off command left three mutants for which no test at the ports can be written from the Interface and the reference model. They stay in the draw.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no port shows it
   * - ``complex_multiplier``, bit 0 of the constant operand inverted in the sum ``first ^ second`` of ``level_six``, in the real part of the W2048 rotator (stage 9)
     - Bit 0 of the carry operand at that level is always 0, so the change adds or removes one unit of 2^-15 of a product's LSB before the rounding at bit 15. The rounded product moves by one LSB only when bits 14:0 of the sum are 0x7FFF or 0x8000, about one product in 16,000 of the LTE windows, and the following stage halves it with rounding. At the ports a count changes only when the energy of an RB, summed over the AxCs, lies within a few such LSB steps of its threshold. The reference model transforms in floating point and masks every counter within 15% of a threshold, so it cannot predict that count. A port test would need a bit-exact model of the engine and a stimulus found by search to put one RB's energy on its threshold.
   * - ``rb_engine`` of LTE, bit 3 of ``last_slot`` held at 1
     - ``last_slot`` only feeds the decision requested when a symbol of another slot opens. A locked tracker requests a window for every symbol, so a slot's last symbol closes and decides it before any symbol of the next slot opens, and every way of losing the windows of a slot's end (RUN or AXC_ENABLE cleared, a link loss, a timeline restart, the trackers unlocking) unlocks the trackers, so the slot is decided when the windows stop, well before a tracker can lock again. The request then finds no slot record of its number and does nothing, with or without the mutant. Before the decision when windows stop, ``open_slot`` caught it.
   * - ``sync_2ff`` of the flush state, the second stage's complement held at 0 where it feeds the pointer clear
     - Synthesis reads the write enable's ``!flush_rx`` straight from the second stage and keeps the inverter only for the pointer clear, which then needs six rx_fclk edges in reset and no longer the flush seen. With both clocks running, the read side is in flush within four core_clk cycles of the reset's assertion, long before the sixth rx_fclk edge, so a clear without the flush seen still reaches a read side that flushes and delivers nothing. Only a core_clk stopped through an rx reset would tell them apart, and the Interface does not allow core_clk to stop in functional mode.

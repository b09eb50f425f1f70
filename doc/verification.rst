Verification
============

The slice is checked at its ports by the self-checking testbench ``dss_slice_tb`` against the reference model in ``model/``. Each bench run plays one test case from ``tests/cases/<case>/``, which ``model/make_cases.py`` writes together with the frames and status that the model predicts for it. The testbench is written from the Interface and the Specification and does not look inside the design.

Testbench
---------

The testbench drives the five receive lanes from the case's lane file, with ``rx_fclk`` at a fixed phase to ``core_clk`` (the case gives the phase), applies the resets and stopped-clock events of the case at the given lane period and core_clk offset, and runs the timebase. It receives the transmit lanes and checks every frame as it ends.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - frame contents
     - every word against the model's frame, under the model's mask
   * - racing counters
     - a counter whose increment may land in either of several frames is summed over those frames and compared with the model's count
   * - frame CRC, number and idle lanes
     - CRC-32 over words 1 to 1,516, frame numbers from 0 after each core reset, both lanes 0 between frames
   * - timestamp
     - word 2 at most 8 cycles after the last lane bit of the sample 0 that starts the frame's subframe
   * - strobe count and status word
     - word 3 against the strobes sent and against the status outputs around the timestamp or the frame start
   * - status outputs
     - all 0 at the end of ``core_rst_n``, ``status_ready`` rising at edge 259 or 260, ``status_running`` and ``status_table_valid`` as the control packets predict, and the status word under a mask at lane periods that the case names
   * - ``tx_fclk``
     - a toggle on every core_clk edge outside reset, and on every ``scan_clk`` rising edge with ``test_mode`` at 1
   * - unknown values
     - none on any output after the first reset
   * - occupancy map meetings
     - at least the number that the case requires, counted by the map models (below)

A run passes when its last line is ``BENCH PASS``. ``+test_clocks`` appends the test-mode clock check to a case, and ``+case=test_clocks`` runs it after a reset alone.

Case files
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - File
     - Contents
   * - ``info.hex``
     - lane periods, frames, figure frame, idle periods after the stream, ``rx_fclk`` phase in ps, and the map meetings required (same map in bits 31:16, other map in bits 15:0)
   * - ``lanes.hex``
     - one line a sample period: control word, then AxC 3 to 0
   * - ``events.hex``
     - lane period, code, core_clk offset and a 16-bit argument. Codes 1 to 4 are resets and a stopped ``rx_fclk``, 6 sets the status mask and 7 compares the status word under it.
   * - ``expected.hex``, ``mask.hex``
     - the frames, 1,518 words each, and the bits that are compared
   * - ``sums.hex``
     - first and last frame, frame word, half and the expected sum of a racing counter
   * - ``inject.hex``
     - errors for the symbol buffer models: the bits to invert and the sample whose stored word gets them

Stimulus
--------

Every case draws its data once, from the seed that it names. Nothing is drawn again, retried or chosen by its outcome. The generator checks each case against its purpose and prints a ``MISS`` line for each point that the drawn data misses. The case is written as drawn and stays in.

``link_losses`` and ``request_loss`` place their link losses from a first run of the model, at the windows that it requests once the trackers lock. Each of their radio segments is drawn up to a fixed period after its marker, whatever period the next segment starts at, so the placement leaves the data unchanged.

The model cannot time a slot decision or a transform read to the cycle, and it computes the transform in floating point. It therefore masks a counter whose increment lands within 3,000 cycles (plus a burst allowance of 2,000) of a frame's read of it, a counter whose summed energy or correlation lies within 15% of its threshold, and a status field that changes within 3,000 cycles of a frame start. A masked counter whose increment is certain to land in one of several frames is still checked through ``sums.hex``.

Hooks in the SRAM models
~~~~~~~~~~~~~~~~~~~~~~~~

The behavioural SRAM models keep the macros' pins and carry two test hooks. They act only on what the macro sees at its pins.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Model
     - Hook
   * - ``fakeram7_2048x39``
     - With ``+case=<case>`` and an ``inject.hex`` in the case, a write whose data bits equal a listed sample stores the word with the listed bits inverted, once. Every later read of that word, until it is overwritten, sees the error.
   * - ``fakeram_256x128``
     - In the two instances under ``occ_accum`` the model counts a write that falls between an increment's read of a word and its write back three cycles later (a read-and-clear meeting the increment), on the same map and on the other map at the same address. With ``+map_log`` it prints every access of the two maps.

The injected samples are chosen after a first run of the model, from the windows that the model transforms (or, for an error that must go unread, from samples in no window), as the first sample there whose value no other delivered sample shares. Double errors invert two check bits, so that the data stays right and the model's transform stays valid.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 16 8 9 67

   * - Case
     - Seed
     - Traffic
     - What it checks
   * - ``workload``
     - 101
     - 2.15 ms
     - two subframes without markers after the first, every frame, ``FIGURE axc_symbols_per_ms`` from the frame of one whole subframe; NR RB 25 across DC, the LTE RBs next to DC, tones on the 45-degree entries of the W2048 table
   * - ``rx_reset``
     - 202
     - 1.60 ms
     - ``rx_rst_n`` in mid-packet, between two AxCs' window ends, and released while ``rx_fclk`` is stopped, then a packet in the first period after it
   * - ``core_reset``
     - 303
     - 2.04 ms
     - ``core_rst_n`` with an LTE symbol open in the classifier, stale buffer contents, the frame after the reset. Then, in samples that the testbench adds after the case's stream, a core reset of 16 cycles, the three tables loaded again, RUN set 13,781 samples before the next marker, and that marker one NR slot (15,360 samples) after the reset. These samples carry NR alone: QPSK of plus or minus 2,048 on I and Q from a 32-bit LFSR, different on each AxC, in NR symbols of 1,112 and 1,096 samples on the marker's timeline, each prefix a copy of the last 88 or 72 samples of its symbol. No tracker may lock before the marker, every NR tracker must lock within 7,168 samples after it, and no LTE tracker may lock in that time.
   * - ``both_resets``
     - 404
     - 1.18 ms
     - 36 resets, 12 of each kind (core, receive, both), one at every core_clk offset of the sample period, each followed by a register write
   * - ``tables``
     - 505
     - 1.21 ms
     - a load during analysis, a load with a bad CRC, a start refused on an invalid table, a reload cut by a link loss
   * - ``unlocked``
     - 707
     - 1.15 ms
     - an AxC of noise that never locks, and an AxC disabled in mid-subframe. AxC 3 is disabled 540 samples after the nominal end of LTE symbol 11, when its LTE tracker has requested the windows of symbols 9 to 11 and before the first LTE windows of AxCs 0 and 1, those of symbol 12. LTE slot 1 of subframe 0 is therefore decided without its symbols 7 and 8, with reference symbol 11 from AxC 3 alone, and its counts in symbol 9 are checked in frame 1.
   * - ``weak_interleaved``
     - 808
     - 1.15 ms
     - two weak and two strong AxCs against the per-antenna thresholds, an LTE RB in a symbol without reference signal
   * - ``offsets``
     - 909
     - 2.15 ms
     - AxC delays of -40, -3, 3 and 40 samples, a window steered into the next subframe (LTE symbol 13 of AxC 3, at the end of the first or the second subframe)
   * - ``open_slot``
     - 1111
     - 1.60 ms
     - slot 1 of a subframe left open when RUN falls after the trackers lock, and decided when the windows stop, before RUN is set again at a later subframe; two frames, the first timed from the model's decision, then the trackers lock again on the new timeline; the test-mode clock check after it
   * - ``dss_traffic``
     - 1414
     - 2.41 ms
     - equal-power LTE and NR traffic with the AxCs 56 and 19 samples early and 17 and 58 late; the lock flag of each of the eight trackers 0 in the period of its locking measurement and 1 four periods later, as the model locks; every frame word by word; after the last frame AxC 2 carries noise alone and its NR tracker unlocks after six misses
   * - ``ecc_inject``
     - 1313
     - 2.27 ms
     - a single error in a data bit and a double error in a prefix sample that no window reads, a clear command, then a single error in a check bit and a double error; ``status_ecc_corrected``, ``status_ecc_error`` and frame word 3 bits 15 and 0 against the model; then a core reset, which clears both flags, and more than a subframe without a marker, in which no frame may start
   * - ``r12_collision``
     - 1515
     - 2.65 ms
     - a read-and-clear of the LTE map meeting an NR increment of the same address, on an NR word that already holds a count, and a read-and-clear of the NR map meeting an increment of its own word; both meetings seen by the map probe
   * - ``one_absent``
     - 41263
     - 2.15 ms
     - AxC 1 carries LTE alone and AxC 2 NR alone, AxCs 0 and 3 carry both. The NR tracker of AxC 1 and the LTE tracker of AxC 2 never lock (their status outputs are 0 at 16 periods, 4,096 apart, and in every frame's status word) and request no window, so AxC 1 counts only LTE symbols and AxC 2 only NR symbols (14 and 28 in the frame of the whole second subframe), and the energy and correlation thresholds scale with three AxCs. The other six trackers lock, with their lock flags as in ``dss_traffic``, and every frame word by word.
   * - ``link_losses``
     - 1616
     - 1.71 ms
     - four link losses (``rx_rst_n`` for 8 ``rx_fclk`` cycles, four sample periods apart, ``status_link_up`` checked at 1 before each later one) just after an LTE symbol end, with three windows requested before the first loss, one of them being read and none at the classifier; a send command 40,000 cycles after the last loss. Then a new timeline and eight losses in the same way at an NR symbol end once the NR trackers lock again, and a second command. Word 4 of both command frames counts none of the windows requested before the losses, and their maps hold the slots collected before each burst, which are decided when the windows stop.
   * - ``request_loss``
     - 1717
     - 1.89 ms
     - NR alone, AxC delays of 4, -20, 20 and -9 samples. Five link losses, each falling 13, 14, 15, 13 and 14 core_clk cycles into the sample period after the sample at which AxC 0's NR tracker requests a window, and each followed by a new timeline on which the NR trackers lock again. The request of that sample meets the loss at 13 or 14 cycles, depending on the phase of ``rx_fclk`` to core_clk. Word 4 of the frame after each loss counts none of the windows requested before it.
   * - ``stop_slot``
     - 1818
     - 2.00 ms
     - CONTROL = 0x00F0 with its CRC halfword at sample 26,200 of the second subframe, when LTE symbols 7 to 10 and NR symbols 14 to 22 of slot 1 have been requested, and a send command 3 x 16,384 cycles later. Both slots are decided when the windows stop, so every symbol that word 4 counts up to the command frame has its counts in the maps of that frame or an earlier one.
   * - ``stop_enable``
     - 1919
     - 2.00 ms
     - as ``stop_slot``, with CONTROL = 0x0001, so that RUN stays set and every AXC_ENABLE bit is cleared

Every case also checks the common rules of the table above. All traffic is equal-power LTE and NR, as the radio model draws it, except on the two AxCs of ``one_absent`` that carry one technology alone, in ``request_loss``, which carries NR alone, and in the NR samples after the stream of ``core_reset``. The seed of ``one_absent`` was drawn once at random. A case draws all its data again from its seed when its length changes, so ``offsets`` and ``open_slot`` hold new draws of their seeds since they were lengthened for the prominence rule of the prefix trackers.

The NR samples after the stream of ``core_reset`` have no noise, so an NR tracker can lock at the earliest point that the rule allows. Its first measurement is that of NR symbol 1, since symbol 0 has a long prefix, and the fifth, which locks, is that of symbol 5, applied 6,727 samples after the marker. The window of 7,168 samples therefore holds exactly the five measurements of symbols 1 to 5 and not a sixth, so a single lost measurement fails the check. An LTE tracker applies at most two measurements in that window (LTE symbols 1 and 2), so it cannot lock there. The marker falls one NR slot after the core reset, so the prefixes also suit a timeline that restarts at the reset, and a tracker that runs on such a timeline before the marker locks.

Timing of ``r12_collision``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The meeting needs the read-and-clear of one word two cycles after that word's increment is read, which the Interface does not fix and the model cannot time. The case was therefore timed once from a run with ``+map_log``. In that run an increment reads its word and writes it back three cycles later, and increments to one map follow each other every 6 cycles (9 between RB groups). A read-and-clear is one write. The commands of the two frames were moved from their nominal places by whole lane periods, and the words were taken for which the clear then fell two cycles after the increment's read, in the accumulator's update stage. The moves and words are the constants ``R12_CROSS`` and ``R12_SAME`` in ``make_cases.py``. A move by whole periods can land one cycle off, because the lanes drift against core_clk by about one cycle in 1,100 samples, so the choice was confirmed by a second run. A change of the pipeline timing shows as a missing meeting, which fails the case.

The prominence rule of the prefix trackers moved the slot decisions, and with the earlier constants the cross-map meeting no longer happened (the probe counted 0). The case was timed again in the same way from a run with ``+map_log``. In that run two NR words of the decision of slot 1 in subframe 6 could be met by a move in whole periods, words 99 and 117, and word 117 was taken because its move from the earlier placement is the shorter (49 periods). ``R12_CROSS`` is now word 117 with a move of 18 periods from its nominal place, for which the clear falls two cycles after the increment's read. A second run with ``+map_log`` counted both meetings. ``R12_SAME`` needed no change.

The cross-map meeting is the one that needs a count already in the word. The frame reads the LTE map before the NR map, so an NR increment met by the LTE clear of its address still has its earlier count from slot 1 of the previous subframe. A clear taken for the wrong map would restart that word from zero, and the frame's NR word then shows the lost count.

Results
-------

The table gives ``make bench`` on the RTL with the prominence rule of the prefix trackers and the cases of this document, one run after another on one core (414 s in all, with ``unlocked`` as laid out in section Cases). Every run ends in ``BENCH PASS``. The check counts and probe meetings are those that each log prints, and the times are the Verilator wall times in each log, which vary by about 15% from one run to the next on the same files. The sign-off command was not run on these cases (section Mutants).

.. list-table::
   :header-rows: 1
   :widths: 24 10 14 30 22

   * - Case
     - Result
     - Checks passed
     - Probe meetings (same map, other map)
     - Time in ``make bench``
   * - ``workload``
     - pass
     - 33
     - 0, 0
     - 40.6 s
   * - ``rx_reset``
     - pass
     - 42
     - 0, 0
     - 30.1 s
   * - ``core_reset``
     - pass
     - 42
     - 0, 0
     - 36.2 s
   * - ``both_resets``
     - pass
     - 215
     - 0, 0
     - 19.0 s
   * - ``tables``
     - pass
     - 34
     - 0, 0
     - 17.9 s
   * - ``unlocked``
     - pass
     - 25
     - 0, 0
     - 22.7 s
   * - ``weak_interleaved``
     - pass
     - 25
     - 0, 0
     - 18.1 s
   * - ``offsets``
     - pass
     - 32
     - 0, 0
     - 34.7 s
   * - ``open_slot``
     - pass
     - 25
     - 0, 0
     - 26.5 s
   * - ``dss_traffic``
     - pass
     - 92
     - 0, 0
     - 44.7 s
   * - ``ecc_inject``
     - pass
     - 51
     - 0, 0
     - 35.5 s
   * - ``r12_collision``
     - pass
     - 617
     - 1, 1
     - 49.3 s
   * - ``one_absent``
     - pass
     - 132
     - 0, 0
     - 38.0 s

``workload`` prints ``FIGURE axc_symbols_per_ms 42``, which meets the specification's minimum of 42. In ``core_reset`` every NR tracker locks 6,728 lines after the marker that follows the last core reset, one line after the earliest point of the rule (section Cases), and no LTE tracker locks:

.. code-block:: text

   core reset at line 40127, RUN at line 41705, first marker at line 55487
   note: every NR tracker locked 6728 lines after the marker at line 55487
   42 passed, 0 failed
   BENCH PASS

Before its samples after the stream became NR symbols the case failed this check, with 40 of 41 checks passed, because the samples there were a constant, on which no measurement is prominent and no tracker can lock. The reference model gives the same on a constant stream. The check that no LTE tracker locks after the marker is new, so the case now has 42 checks. ``r12_collision`` passes fewer checks than before (617 against 990) because fewer of its counters race a frame and are summed over frames. The longer runs come from the lengthened cases: the committed ``offsets`` files of the earlier rule took 16.9 s on the same binary, and ``open_slot`` grew by 2,048 of 46,262 lane periods.

On the frozen RTL (028a055), with the cases as they stood at d9a97e9, all twelve earlier runs passed in the sign-off command's bench group (234 s in all), with coverage at 98.56% of the lines and 96.99% of the branches.

Unit test of the prefix tracker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cp_tracker_tb`` drives two AxCs of QPSK symbols, one with LTE alone and one with NR alone, through their buffers into all four trackers, and compares every metric, estimate, lock state and window with a model of the Interface rule that the testbench holds, prominence test and the lock on the fifth agreeing measurement included. Along the stream it steps the timing, breaks the prefixes, disables the trackers, resets the core and restarts the timeline, and it checks the lock time after each event, the placement of the windows and the windows outside their symbol after the step. The limits were kept: the trackers now lock one symbol and L samples later than before (LTE of AxC 0 at stream sample 44,096 against 41,760 after the enable at 32,420), well inside the limit of 56,532.

A third buffer carries LTE alone on about 45% of its blocks, which is what leaves enough residual correlation at the NR lag to pass the energy test. Its stimulus, ``tests/unit/cp_tracker_lte_only.hex``, is written by ``python3 model/make_cases.py cp_tracker_lte_only`` (``make cases`` includes it) from draw 1 of the reference model's radio at a delay of 5 samples. Draw 1 is the first of draws 0 to 11 on which the reference model under the rule of 028a055 locked the NR tracker, and it was kept for that reason. On the same draws under the prominence rule the model locked none. The NR tracker of this AxC must never lock or request a window, and its LTE tracker must lock in each of its three enable intervals.

On a copy of the RTL of 028a055, the committed unit test with only this AxC added fails on it alone, and the unit test as it now stands fails on it too, besides the comparisons with the testbench's model, which follows the new rule:

.. code-block:: text

   lte-only axc: nr tracker 1 locks (first at stream samples 63713, 0 and 0) and 37 windows; lte tracker 3 locks (first at 43953, 195361 and 241449) and 88 windows
   FAIL cycle 8784766 sample 244000: lte-only axc: the nr tracker locked 1 times on lte alone
   UNIT FAIL

On the RTL with the prominence rule ``make unit`` passes all ten unit tests (131 s in all, 18.9 s for the run of ``cp_tracker_tb``):

.. code-block:: text

   lte-only axc: nr tracker 0 locks (first at stream samples 0, 0 and 0) and 0 windows; lte tracker 3 locks (first at 46289, 197697 and 243785) and 85 windows
   UNIT PASS

Unit test of power-up with a stopped rx_fclk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dss_slice_power_up_tb`` drives the slice at its ports from random flip-flop and memory contents (Verilator ``--x-initial unique``, run with ``+verilator+rand+reset+2``), one draw for each of the seeds 1 to 32. With ``rx_fclk`` stopped, ``core_rst_n`` and ``rx_rst_n`` are held for their minimum lengths and released, and ``rx_fclk`` starts 0.1 ns to 2 us later, drawn from the seed. Zero control words lead until ``status_ready`` is 1, so the receiver's first match is a single sync word, which is followed at once by a send command. A W256 table load is sent once ``status_link_up`` is seen. A FIFO entry delivered without having been written holds random contents, which set a sticky flag, and a first word dropped loses the command.

A run fails when any of the three sticky flags, ``status_running`` or a lock flag rises after the resets, when ``status_link_up`` rises before ``rx_fclk`` starts, is not 1 within 64 core_clk cycles of the sync word's last lane bit or falls again, when no frame begins within 64 cycles of the command's last lane bit or its status word is not 0x4000, and when ``status_table_valid`` is not 001 within 64 cycles of the load's last lane bit or changes before it.

Unit tests of the link-loss discard and the stop decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five unit tests check that a link loss discards every window requested before it, for any number of losses, and that a slot is decided when the windows of its technology stop. The first four drive their units at the ports, and ``dss_slice_stop_tb`` forces the inputs of the slice's stop register.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit test
     - Checks
   * - ``ctrl_decode_tb``
     - ``link_drop`` equals ``link_lost`` of the cycle before in every cycle and is 0 in reset, so after a loss it is 1 in the first cycle with ``timeline_valid`` at 0.
   * - ``fft_sched_tb``
     - A loss drops the queued and the held window and a request taken in its cycle, and the window being read is sent with ``live`` at 0 from the loss on. Runs of one to eight losses within one LTE read, with requests between them and in each ``link_drop`` cycle, send only that window, and a request in the cycle after the last loss is served. A loss in each cycle from the first read of a window to just after its first output sends that window with ``live`` at 0. ``out_tag`` is compared on every sample. ``busy`` is 1 from a taken request until its window is sent and in the cycle before every read, and 0 when the scheduler is idle.
   * - ``fft_engine_tb``
     - A loss clears ``live`` in every window that has entered the engine, four of them at once in one case, from the loss on, and in none that enters later. Losses fall as a window enters and in each of the four cycles before the first output of the window ahead, in its cycle and in the next.
   * - ``rb_classifier_tb``
     - Windows with ``live`` at 0 are not classified and a loss discards the open symbols. A slot held with no open symbol is not decided while ``windows_stopped`` of its technology is 0 and is decided within 600 cycles of its rise, for each technology alone. With a symbol open and an earlier one of its slot closed, the slot is decided only after the deadline closes the open symbol. After a loss has discarded the open symbol, the symbols that had closed are decided when windows stop. The occupancy counts of every decision are compared with the testbench's model.
   * - ``dss_slice_stop_tb``
     - ``windows_stopped`` of a technology is 1 after a core_clk edge exactly when, before that edge, none of its four trackers was locked or requesting a window and neither ``sched_busy`` nor ``fft_busy`` was 1, and it keeps its value until the edge. ``tracker_locked``, ``win_req``, ``sched_busy`` and ``fft_busy`` are forced inside the slice after a core reset, one vector a cycle: each input alone, every combination of one technology's flags and both busy flags with the other technology's flags at random, every combination of the other technology's flags with its own inputs at 0, and 20,000 random vectors. Both bits are compared with a model in every cycle, and both are 1 in the idle slice after the reset, before anything is forced. The test fails on edited copies of ``dss_slice`` without ``!fft_busy``, without ``!sched_busy``, with the locked flags of the other technology, with the request flags of the other technology, and with the register made a continuous assignment.

The check of runs of losses fails from the fourth loss on when the window being read is marked by a two-bit count of losses instead of ``link_drop``, and each other check fails when the discard, the marking or the stop decision that it covers is removed from its unit.

Mutants
~~~~~~~

The last mutant check of the sign-off command is that of run17 (``make signoff`` on the RTL frozen at 4d05f83, the run record "Sign-off of run17"), with the seventeen bench cases; it caught the same mutants as run15 and run16.

.. list-table::
   :header-rows: 1
   :widths: 20 20 34 12 14

   * - Draw
     - Caught
     - Replaced
     - Survivors
     - Bar
   * - all modules
     - 27 of 30 (90.0%)
     - set aside by rule and redrawn where they change only a RAM's idle pins, unused reads, word order or scan mode
     - 3
     - 85%
   * - control logic
     - 20 of 20 (100%)
     - none
     - 0
     - 70%

The survivors are the ``complex_multiplier`` mutant in which bit 0 of the constant operand of ``first ^ second`` in ``level_six`` of the W2048 rotator is inverted, bit 3 of ``last_slot`` held at 1 in the LTE ``rb_engine``, and the inverter after the flush synchronizer's second stage held at 1 where it feeds the pointer clear. No input that the Interface allows shows any of them at the ports (the document Design review, section "Mutants that no port shows"). The ``last_slot`` mutant was caught by ``open_slot`` until slots were also decided when windows stop, which leaves the request of a new slot with nothing to decide. The same three survived the function groups of the sign-off command at 451d95d.

Earlier runs left the mutants below alive, and a case or the design was changed for each. In run11 each was caught by the case given; the ``last_slot`` mutant survives again since run15, as above.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Mutant
     - Caught in run11 by
   * - ``occ_accum``, technology compare of the update stage held true
     - ``r12_collision``
   * - ``secded_encode``, a check bit held at 1
     - ``open_slot``
   * - ``rb_engine``, bit 3 of ``last_slot`` held at 1
     - ``open_slot``
   * - ``cp_tracker``, the miss count of the NR tracker of AxC 2 not incremented
     - ``dss_traffic``, after AxC 2 loses its signal
   * - ``ctrl_decode``, ``timeline_valid`` not cleared by the core reset
     - ``ecc_inject``, by the frame that would start after its core reset

The ``timeline_valid`` mutant is caught at the end of ``ecc_inject`` only through the framer, which sends no frame without a valid timeline. Since d9a97e9, the core reset at the end of ``core_reset`` catches it at the trackers as well. With ``timeline_valid`` left at 1 through the reset, the trackers run as soon as RUN is set, on the timeline that the reset restarted. At d9a97e9 the samples there were a constant, on which the trackers of the frozen RTL locked before the marker. In a scratch copy of d9a97e9 with ``rst`` removed from the clear of ``timeline_valid`` in ``ctrl_decode``, ``core_reset`` failed with all four NR trackers locked at line 46,768 of the stream, before the marker at line 53,994:

.. code-block:: text

   BENCH FAIL trackers were locked in 260123 cycles after the core reset at line 40127 and before the first marker at line 53994
   40 passed, 1 failed
   BENCH FAIL

On the frozen RTL the case passed 41 checks. Under the prominence rule no measurement on a constant is prominent, so those samples could no longer catch the mutant, and they are now NR symbols whose prefixes suit the restarted timeline as well as the marker's. In a scratch copy of the RTL with the prominence rule and the same change to ``ctrl_decode``, ``core_reset`` with these samples failed with all four NR trackers locked at line 47,936, 7,809 lines after the core reset and before the marker at line 55,487:

.. code-block:: text

   BENCH FAIL at cycle 1725794, line 47936, before the first marker after the core reset: status_lte_locked 0000 status_nr_locked 1111
   BENCH FAIL trackers were locked in 271824 cycles after the core reset at line 40127 and before the first marker at line 55487
   41 passed, 1 failed
   BENCH FAIL

The mutant check of run13 (``make signoff`` on a clean checkout of 7df06e0, runs/signoff_run13.rst) caught 29 of 30 mutants over all modules and 20 of 20 in control logic, with the same survivor and the same mutant set aside as run11, and the ``timeline_valid`` mutant (number 95, ``rst`` stuck at 0 in ``rst || link_lost``) was caught by ``core_reset``.

A later mutant check of the sign-off command's function groups, on the cases generated for the prominence rule, left one control mutant alive (number 90): bit 1 of ``symbol + 4'd1`` held at 1 in the LTE ``rb_engine``, where its SCAN state steps past a symbol that the slot record does not hold. From a missing symbol 0 the step then goes to symbol 3, and from a missing symbol 3 to symbol 6, so the decision drops the counts of symbols 1 and 2, or 4 and 5, of its slot. Only a slot that holds a reference symbol, which gives the presence byte, and lacks an earlier symbol shows it. In run13 ``unlocked`` caught it. Under the prominence rule the LTE trackers of AxCs 0 and 1 lock on the measurement of symbol 11, so their first slot holds symbols 12 and 13 without a reference symbol, and AxC 3 was disabled before its first LTE window, so no case decided such a slot. ``unlocked`` now disables AxC 3 after its LTE windows of symbols 9 to 11 (section Cases). The reference model with the same step in its decision differs from the expected frames in 43 unmasked words of frame 1, the LTE words of symbol 9.

In a scratch copy of the RTL with that step changed to ``(symbol + 4'd1) | 4'd2`` in the LTE engine alone, ``unlocked`` with its earlier files passed all 25 checks, and with the new files it fails:

.. code-block:: text

   BENCH FAIL frame 1 word 473 expected 00010000 got 00000000 (mask ffffffff)
   BENCH FAIL frame 1 word 474 expected 00010001 got 00000000 (mask ffffffff)
   BENCH FAIL frame 1: 43 words differ from expected.hex
   24 passed, 1 failed
   BENCH FAIL

On the RTL the case passes its 25 checks, also with the sign-off command's options ``+verilator+seed+1 +verilator+rand+reset+1``. The mutant check itself was not run again after the change.

Four-state reset check
----------------------

``make xcheck`` (``scripts/xcheck.sh``) simulates the synthesized netlist in Icarus with the kit's cell models, every flip-flop starting unknown, on an idle link (sync words on the control lane, data lanes at 0). It runs once for each power-up order below, and each run judges ``tx_data``, ``tx_fclk`` and every status output at each core_clk falling edge from the release of ``core_rst_n`` to 500 core_clk cycles after the last release or the start of ``rx_fclk``. An order fails when a judged output is unknown in any of those cycles, and the check fails when any order fails.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Order
     - ``rx_fclk``
     - ``core_rst_n``
     - ``rx_rst_n``
   * - ``together``
     - running
     - 40 core_clk cycles
     - released with ``core_rst_n``
   * - ``core_first``
     - running
     - 16 core_clk cycles
     - 40 core_clk cycles
   * - ``rx_first``
     - running
     - 40 core_clk cycles
     - 8 rx_fclk cycles
   * - ``core_alone``
     - running
     - 16 core_clk cycles
     - not asserted
   * - ``stopped``
     - stopped through both resets, started 5 ns after the later release
     - 16 core_clk cycles
     - 8 x 2,034.5 ps

Misses and open points
----------------------

The earlier cases were written for the three-measurement lock rule and for stimulus drawn again until the prefix peaks fell on the symbol boundary. They now run as drawn, once, from the seeds they name (``core_reset`` and ``offsets`` had been taken from their second seeds, 1303 and 1909, and now use 303 and 909). Every one of them but ``core_reset`` passes on the RTL (section Results), but the generator reports the misses of their purpose below.

Under the prominence rule more trackers lock late, or not at all within a case, because a lock needs five agreeing, prominent measurements and on equal-power traffic single-symbol peaks more than 16 samples apart keep restarting the count. The generator still holds the cases to the worst lock times of the earlier rule (``LOCK_SAMPLES`` and ``LOCK_SYMBOLS``, 89,177 samples for LTE and 19,688 for NR, 41 and 18 symbols). ``python3 -m model.lock_study held-out both`` on the model with the prominence rule gives worst lock times of 91,513 samples (42 symbols) for LTE and 40,332 samples (37 symbols) for NR at the cases' noise.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Case
     - Miss
   * - ``workload``
     - NR RB 5 is counted in NR symbols 4 and 5 of the checked frame, where the case meant it to be absent
   * - ``rx_reset``
     - LTE of AxC 3 never locks, NR of AxCs 2 and 3 do not lock again within the worst NR lock time after the second marker, and symbols are counted in the frames around the link losses (3, 0, 3, 1 and 9, 5, 1, 0 for the four AxCs, against 0 and 4 wanted)
   * - ``core_reset``
     - LTE of AxCs 2 and 3 never locks, NR of AxC 0 and LTE of AxC 1 do not lock again after the reset within the case, the frame after the reset counts 1, 3, 0 and 1 symbols against 4, and too few LTE counts follow the reset
   * - ``both_resets``
     - LTE and NR of AxC 1 and NR of AxC 2 never lock, NR of AxC 3 locks after the point the case needs, and the checked frame counts 19, 0, 8 and 11 symbols against 26
   * - ``tables``
     - LTE of AxCs 0, 1 and 3 and NR of AxC 1 do not lock again after the second marker within the case, and the last frame counts 8, 0, 9 and 8 symbols against 4
   * - ``unlocked``
     - AxCs 0 and 1 count 25 symbols in the checked frame against the 26 wanted
   * - ``weak_interleaved``
     - LTE of AxC 1 and NR of AxC 0 never lock, NR of AxC 2 locks after the worst NR lock time, NR RB 5 is counted in NR symbols 18 and 19, where the case meant it to be absent, and the checked frame counts 7, 23, 9 and 29 symbols against 26
   * - ``offsets``
     - NR of AxC 1 locks 19,895 samples after the marker, after the worst NR lock time, and the checked frame counts 31, 11, 23 and 31 symbols against 26
   * - ``open_slot``
     - LTE of AxC 2 does not lock again after the restart within the case. The open slot is decided when the windows stop, before the restart, so the purpose is met.
   * - ``dss_traffic``
     - NR of AxCs 0, 1 and 3 lock after 23, 23 and 19 symbols, against the worst of 18

The case ``collision`` was retired. It was meant to force the R12 hazard and never reached it (review case S6), and the design check allows twelve bench runs, so ``r12_collision`` took its place, and the test-mode clock check now follows ``open_slot`` instead of running alone. ``open_slot`` was laid out again for the slower lock of the averaging trackers: its earlier layout stopped RUN while LTE slot 0 of its first subframe was open, before the LTE trackers had locked, so the open slot held no count. It now stops RUN in slot 1, with two frames, and its purpose is met.

Further open points:

- In ``r12_collision`` the meeting on one map falls on a word that the frame before had cleared, so a clear that failed to empty the word under the increment would give the same count. Both meetings with an earlier count in the word need a third subframe (about 3.2 ms of traffic) or two meetings in one frame, which the timing of this seed does not allow.
- The timing of ``r12_collision`` rests on the RTL and the lock rule as they stood at the measurement. A change of the accumulator, classifier, framer or tracker timing has to be followed by a new ``+map_log`` run.
- In the last sign-off run (d9a97e9) the twelve runs took 234 s in all, well above the 40 s that the sign-off command recommends for gate-level simulation and mutants. The longest, ``r12_collision``, took 32.5 s of the 150 s that a run is allowed. The cases are not shortened, because a shorter case gives fewer frames from the model, and each frame is checked word by word. The figure of ``workload`` comes from the last of its three frames, the endings of ``dss_traffic`` and ``ecc_inject`` are what catch the miss-count and ``timeline_valid`` mutants, and the timing of ``r12_collision`` is set to the cycle.
- The slot of ``unlocked`` that catches the scan step rests on the lock times of the drawn data: AxC 3's LTE tracker locks on the measurement of symbol 8 and those of AxCs 0 and 1 on that of symbol 11. The generator prints a ``MISS`` when that slot is decided with symbol 7 or 8, without symbol 11, or with too few settled counts in symbol 9.
- ``make bench`` runs ``open_slot`` without ``+test_clocks``; the sign-off bench runs it with.
- ``one_absent`` is a thirteenth run. The design file holds twelve runs, the most that the design check allows, so sign-off runs it as an extra bench, which counts for coverage and mutants except at a release. A release run judges coverage and mutants on the twelve runs alone.
- The NR samples after the stream of ``core_reset`` suit a timeline that restarts within 64 samples of the core reset. A fault that kept the whole earlier timeline through the reset, its count included, would meet their prefixes only by chance. A timeline kept valid in that way is still seen by the frame check at the end of ``ecc_inject``. These samples have no noise and no LTE, so they show that the trackers work again after a core reset, not their lock time on DSS traffic.
- A bench case with a marker that restarts the timeline at a lower subframe number (review case S8), and one with a marker in mid-subframe while the trackers are locked, were not added, since the bench has no run left.
- The map probe finds the occupancy maps by the instance path ``occ_accum`` and counts only under Verilator; the four-state check under Icarus does not use it.

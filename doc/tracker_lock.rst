Tracker lock study
==================

Each prefix tracker steers the transform window of its technology from the correlation of every short cyclic prefix with its symbol tail. On DSS traffic, LTE and NR share every symbol at about equal power, and at the tracker's lag the other technology is uncorrelated interference of the same strength as the prefix it looks for. A single symbol's peak then lands several samples off in most symbols and far off in some. The tracker therefore filters the measured offsets into an estimate with a clamped error, locks once five measurements in a row agree with it, and ends each window 24 samples before the rounded estimate. A measurement counts only when its peak is at least a quarter of the energy of the same samples, and, while the tracker acquires, at least twice the metric L samples after the peak, so that a tracker does not lock on the other technology alone. The rule is given in the Interface section "Prefix trackers" and the implementation and the held-out figures in the Specification section "Prefix trackers".

All figures here come from ``python3 -m model.lock_study`` at commit eb6aa51 unless a section names another commit. The script draws equal-power traffic with the same radio model as the test cases, runs the reference model's tracker on it and prints every figure below. Its seeds are fixed in the script: 1000 to 1119 for tuning, 2000 to 2119 for the first held-out set and 3000 to 3119 for the second. Each set is run at an SNR of 55.6 dB (the noise of the test cases) and 9.6 dB, with both technologies and with the blocks of one technology emptied. The arguments ``cause``, ``floor`` and ``step`` run the studies of the sections of those names. The whole study takes about ten minutes as nine processes.

Single-symbol peaks
-------------------

The table gives the distance of single measurements from the true offset on the first held-out set, for the metric that the tracker uses and for ``|Re S| + |Im S|``, the metric of the earlier three-measurement rule. These figures come from the study at commit e03e2bf. The second held-out set at eb6aa51 gives the same shares within a point.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Held-out draws
     - within 1 sample
     - within 8 samples
     - further than 16
     - peaks
   * - LTE, max + min/2, 55.6 dB
     - 36%
     - 75%
     - 11%
     - 7,809
   * - LTE, ``|Re S| + |Im S|``, 55.6 dB
     - 28%
     - 67%
     - 16%
     - 7,809
   * - NR, max + min/2, 55.6 dB
     - 36%
     - 75%
     - 12%
     - 17,080
   * - NR, ``|Re S| + |Im S|``, 55.6 dB
     - 29%
     - 68%
     - 17%
     - 17,080
   * - LTE, max + min/2, 9.6 dB
     - 32%
     - 72%
     - 13%
     - 7,809
   * - NR, max + min/2, 9.6 dB
     - 33%
     - 72%
     - 15%
     - 17,080

With about one peak in three within a sample, three agreeing measurements in a row are rare, which is why the three-measurement rule seldom locked. The noise hardly matters, because the interference is the other technology. The correlated part of S is real when the radio has no frequency offset, so ``|Im S|`` near the peak is mostly interference. Taking half of the smaller part instead of all of it puts 7 to 8 points more of the peaks within a sample. The approximation costs two more passes of the tracker's existing adder and no multiplier.

Choice of the filter
--------------------

The estimate carries 6 fractional bits, which keep the rounding of the shifts well below a sample. Its error is clamped to 16 samples, so that a locked estimate moves by at most one sample on a stray peak, at the locked gain of 1/16. While the tracker acquires, the gains 1/2, 1/4, 1/8 and 1/16 keep the estimate close to the mean of the agreeing measurements so far, and a measurement more than 16 samples from the estimate starts the acquisition again from itself. This keeps one early stray peak from holding the estimate away from the true offset. Six consecutive measurements that are invalid or more than 24 samples off unlock the tracker. A timing step of more than 30 samples is therefore followed by a new acquisition, and a step of up to 24 samples is followed at no more than one sample a measurement.

The gain shift (2 to 4), the clamp (4 to 16 samples), the agreement limit (8 to 24), the agreement count (3 to 6), the far limit (16 to 32) and the miss count (4 to 8) were swept on the tuning draws only, before the tail test. The agreement count was raised from four to five with the tail test, as the section "Tail test" describes. Settings that locked every draw without a later unlock were kept and ranked by the worst late window error plus a quarter of the worst lock time in measurements, and a setting near the top of the ranking for both technologies was taken. The sweep ran on stored measurements outside the repository, and only its choice is kept. The committed script confirms the choice on the same tuning draws. The first tuning run also showed NR 1.2 dB below LTE, and the NR share of the traffic model was raised to bring the two to equal power before the parameters were fixed.

The backoff is 1.5 times the worst late error on the tuning draws, rounded up to a multiple of 8 samples. The worst late error was 13 samples, so the backoff is 24 samples. It leaves 48 samples of the short NR prefix and 120 of the short LTE prefix for early errors.

A timing step of more than 24 samples gives far measurements, and the windows requested meanwhile can lie outside their symbol (section "Timing steps"). A re-seed of a locked estimate after two far measurements that agree with each other would shorten this, and it was tried on the tuning draws. With static delays it re-seeded 21 LTE and 42 NR trackers on pairs of stray peaks and put 10 and 38 windows outside their symbol at 55.6 dB, so it was left out.

Energy test
-----------

With a single absolute threshold, a tracker whose technology is absent locks on the other one, because at its lag the other technology leaves random peaks as large as true ones, and both scale with the received level. The measurement is therefore also tested against P, the energy of the newest L samples, which the shared multiplier forms from four more squares a sample. At a true peak the metric is close to L times the mean sample energy of the tracker's own technology, so ``metric / P`` is about 1/2 on equal-power traffic and about 1 when the technology is alone. With the technology absent it is the residual correlation of the other one. The ratios 1/2, 1/4 and 1/8 were tried on the tuning draws. At 1/2 only 59% of the LTE and 62% of the NR measurements on equal-power traffic were valid and 4 of 120 LTE draws did not lock. At 1/8, 99.9% and 100% were valid, which adds almost nothing to the floor. At 1/4, 98.3% and 98.2% are valid and the lock times are unchanged.

The energy test held the LTE tracker off NR-only traffic in all but one held-out draw, but not the NR tracker off LTE-only traffic, which locked in 19 of the first 120 held-out draws. The next section gives the cause.

False locks on one technology
-----------------------------

The tuning draws at 55.6 dB give these figures for single measurements. The tail ratio is the metric L samples after the peak divided by the peak's metric.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Tuning draws, 55.6 dB
     - metric / P, median
     - valid
     - valid peaks within 8 samples of the true offset
     - tail ratio of valid peaks, median
   * - NR tracker, NR alone
     - 1.00
     - 99.7%
     - 94.2%
     - 0.16
   * - NR tracker, equal-power traffic
     - 0.55
     - 98.2%
     - 75.5%
     - 0.24
   * - NR tracker, LTE alone
     - 0.32
     - 70.4%
     - 15.7%
     - 0.41
   * - LTE tracker, LTE alone
     - 1.00
     - 100%
     - 94.6%
     - 0.10
   * - LTE tracker, equal-power traffic
     - 0.53
     - 98.3%
     - 77.2%
     - 0.18
   * - LTE tracker, NR alone
     - 0.21
     - 28.4%
     - 19.6%
     - 0.34

At the NR lag, LTE alone leaves a correlation with no fixed place. Its peaks are spread over the search range (peaks spread evenly would fall within 8 samples of the true offset in about 13% of the measurements), and the share of valid measurements is the same at NR symbol ends that are also LTE symbol ends (70.1% of the odd NR symbols) as at those in the middle of an LTE symbol (70.7% of the even ones). The correlation is random. S sums 72 products of a signal that fills about 44% of the LTE band in runs of 2 to 8 blocks, so it averages over few independent samples, and its metric reaches a quarter of P in 70% of the searches. NR alone at the LTE lag averages over 144 products of a fuller band and reaches it in 28%. False locks then come from chance agreement of consecutive measurements, which four agreeing ones allowed in about one draw in six.

A steady correlation from the cell reference signals was the other candidate. Reference elements on every sixth subcarrier have one parity, and the part of a symbol on bins of one parity repeats after 1,024 samples. In the traffic model they exist only in allocated blocks, at the amplitude of the data, and every block has six even and six odd bins of equal power, so the part of an LTE symbol that repeats after 1,024 samples is zero: at most 4.5e-17 of the symbol energy over the six subframes of tuning draw 1000. The traffic model has no synchronization signals or broadcast channel, and empty blocks only narrow the band, which is the cause above.

A prefix ends, and the random correlation does not. L samples after a true peak the prefix has left the sum, and the metric falls to the interference level, 0.24 of the peak on equal-power NR traffic. The residual of the other technology changes over about L samples, so L samples after its largest value it is typically 0.41 of it. This is the feature that the tail test uses.

On LTE-only traffic at 55.6 dB, the windows of the false NR locks of the old rule would have counted NR occupancy. With the test cases' thresholds and the slot rule of the classifier on one AxC, the windows of the first held-out set count 3,917 NR blocks in 262 symbols, and those of the second held-out set 2,326 blocks in 128 symbols. With the tail test they count none.

Tail test
---------

While it acquires, the tracker takes a valid measurement only when the metric L samples after the peak is at most half the peak's metric, and it locks at the fifth agreeing measurement. The measurement is applied at e + 64 + L, once the tail sample is in. The test costs one more pass of the tracker's adder and two registers, and no multiplier or buffer read. A locked tracker keeps the energy test alone, so that a tail sample that catches the start of the next prefix or a stray peak does not unlock it.

The ratio, the agreement count and the agreement limit were chosen on the tuning draws only, on stored measurements outside the repository, and only the choice is kept. Tail ratios of 1/1.5, 1/1.75, 1/2, 1/2.5 and 1/3, a difference of peak and tail against a quarter to an eighth of P, agreement counts of four and five and agreement limits of 8, 12 and 16 samples were tried, with the test in acquisition alone and at all times. At all times it unlocked trackers on equal-power traffic. With four agreeing measurements and the limit of 16 samples, every setting still let one or more NR draws lock on LTE alone at one of the two SNRs. Two settings locked no absent technology at either SNR, locked every other draw without an unlock and kept the window error range: the ratio 1/2 with five measurements and the limit of 16 samples, and a difference of peak and tail of at least a sixth of P with four measurements and a limit of 12 samples. The ratio was taken, because it needs one compare of the peak with the tail sample, while the difference needs the energy at the peak kept until the tail sample and a factor of six. The committed script confirms the choice on the tuning draws. The second held-out set was drawn after the choice from seeds that no earlier run had used, and it changed nothing.

Tuning and held-out draws
-------------------------

The first held-out set had been run before, under the old rule, so only the second is unseen. The table gives the tracker of the absent technology, as draws with a lock and windows requested, for the old rule (at commit f218cb2) and the tail test.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Draws with a lock, windows
     - LTE tracker, NR alone, 55.6 dB
     - NR tracker, LTE alone, 55.6 dB
     - LTE tracker, NR alone, 9.6 dB
     - NR tracker, LTE alone, 9.6 dB
   * - tuning, old rule
     - 0, 0
     - 20, 259
     - 0, 0
     - 13, 244
   * - tuning, tail test
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - first held-out set, old rule
     - 1, 7
     - 19, 361
     - 0, 0
     - 17, 399
   * - first held-out set, tail test
     - 0, 0
     - 0, 0
     - 0, 0
     - 1, 43
   * - second held-out set, old rule
     - 0, 0
     - 15, 196
     - 0, 0
     - 17, 244
   * - second held-out set, tail test
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

One false lock remains: the NR tracker on LTE-only traffic of seed 2115 (delay +60 samples) at 9.6 dB. Five consecutive peaks at offsets -52, -45, -57, -63 and -56, with tail ratios from 0.11 to 0.42, lock it at sample 68,167, and it stays locked for 30% of the tracked time and requests 43 windows, which would count 769 NR blocks in 35 symbols. It is the same chance agreement of random peaks, now at a lower rate. A stricter ratio or a sixth measurement would lower the rate further, at the cost of lock time and of the floor (section "Floor"), and no such change was tuned here. The study exits with a failure for this draw.

On equal-power traffic every draw of every set locks, with no window outside its symbol and no unlock. Lock time grows with the tail test, since about one NR measurement in eight fails it and five agreeing measurements are needed.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Equal-power traffic, lock time median and worst (symbols)
     - LTE, 55.6 dB
     - NR, 55.6 dB
     - LTE, 9.6 dB
     - NR, 9.6 dB
   * - tuning, old rule
     - 6, 21
     - 6, 20
     - 7, 24
     - 6, 32
   * - tuning, tail test
     - 8, 30
     - 10, 64
     - 9, 42
     - 12, 63
   * - first held-out set, old rule
     - 6, 41
     - 6, 19
     - 6, 41
     - 6, 29
   * - first held-out set, tail test
     - 8, 42
     - 11, 37
     - 9, 42
     - 12, 49
   * - second held-out set, old rule
     - 6, 24
     - 6, 18
     - 6, 27
     - 6, 30
   * - second held-out set, tail test
     - 8, 27
     - 10, 70
     - 9, 39
     - 13, 63

The worst NR lock time on the second held-out set, 70 symbols (76,312 samples, 2.5 ms, seed 3004, delay -60), is 3.7 times that of the old rule. With one technology alone the worst lock time is 19 symbols for NR and 17 for LTE over all sets and both SNRs.

The rounded estimate minus the delay stays in the range of the old rule: -10 to 13 samples for LTE and -11 to 7 for NR on the second held-out set at 55.6 dB (old rule -11 to 14 and -9 to 8), and -9 to 11 and -9 to 9 at 9.6 dB (old rule -12 to 11 and -10 to 11). The worst late error on the tuning draws is 11 samples, below the 13 from which the backoff was derived, so the backoff of 24 stays. No window lies outside its symbol in any set.

Floor
-----

The tail test also rejects true peaks of a weak technology, whose tail holds the stronger technology's residual. The study scales one technology's amplitudes in the radio model and runs the tuning draws at 55.6 dB.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Draws locked of 120
     - 3 dB below
     - 4 dB below
     - 5 dB below
     - 6 dB below
   * - LTE weaker, old rule
     - 120
     - 118
     - 107
     - 75
   * - LTE weaker, tail test
     - 112
     - 95
     - 56
     - 26
   * - NR weaker, old rule
     - 120
     - 120
     - 118
     - 113
   * - NR weaker, tail test
     - 118
     - 104
     - 69
     - 46

The change moves the floor. A technology 3 dB below the other is no longer tracked in every draw within the six subframes, and its median lock time rises from 11 to 18 LTE symbols and from 12 to 28 NR symbols. At 5 dB below, about half of the draws lock, against nearly all before. The old statement that a technology more than about 5 dB below the other is not tracked was itself approximate: the energy test alone still locked 107 and 118 of 120 draws at 5 dB.

Timing steps
------------

A locked tracker behaves as before the change, since the tail test applies only while it acquires. The step study runs equal-power traffic of tuning seeds 1000 to 1019 at delay 0 and steps the stream's timing at sample 160,600, in subframe 5. It gives the same figures under the old rule and the tail test.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Step
     - -30 samples
     - +30 samples
     - +60 samples
   * - LTE trackers unlocked
     - 7 of 20
     - 5 of 20
     - 20 of 20
   * - NR trackers unlocked
     - 8 of 20
     - 9 of 20
     - 20 of 20
   * - LTE windows outside their symbol, worst stream
     - 14
     - 0
     - 0
   * - NR windows outside their symbol, worst stream
     - 13
     - 0
     - 12

After a step of 25 to 30 samples a far measurement moves the estimate by one sample, and a stray peak within 24 samples of it resets the miss count before six misses unlock the tracker. The tracker then follows the step at one sample a measurement, and the windows requested meanwhile can reach outside their symbol, up to 14 of them. The Interface states the transient with these figures.

Limits
------

The study covers one AxC at unit gain with a static delay, a random channel phase and no frequency offset or multipath, with LTE and NR from one radio at the same delay. Weak signals near TRACK_THRESHOLD and timing drift are not part of it, and the step study has 20 streams. The unit test of ``cp_tracker`` covers steps, broken prefixes, a disable, a core reset, a timeline restart, each tracker alone with the other technology on simple QPSK stimulus, and an LTE-only stream of the traffic model on which the old rule locked the NR tracker. No window outside its symbol was seen at a static delay in about 8,000 LTE and 16,500 NR windows a set and SNR. Treating the windows as independent, this bounds the rate only to below about 4 in 10,000 for LTE and 2 in 10,000 for NR at 95% confidence. One false lock in 720 draws of an absent technology's tracker over the three sets and two SNRs does not bound its rate either. The lock time tail means that a test case which expects lock within the first subframe can fail for some seeds. Such a case has to allow for the worst lock time, since the stimulus is no longer selected.

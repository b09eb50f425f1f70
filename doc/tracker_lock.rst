Tracker lock study
==================

Each prefix tracker steers the transform window of its technology from the correlation of every short cyclic prefix with its symbol tail. On DSS traffic, LTE and NR share every symbol at about equal power, and at the tracker's lag the other technology is uncorrelated interference of the same strength as the prefix it looks for. A single symbol's peak then lands several samples off in most symbols and far off in some. The tracker therefore filters the measured offsets into an estimate with a clamped error, locks once four measurements in a row agree with it, and ends each window 24 samples before the rounded estimate. A measurement counts only when its peak is at least a quarter of the energy of the same samples, so that a tracker does not lock on the other technology alone. The rule is given in the Interface section "Prefix trackers" and the implementation and the held-out figures in the Specification section "Prefix trackers".

All figures here come from ``python3 -m model.lock_study`` at commit e03e2bf, which ran in about seven minutes as three processes, one for each kind of traffic. The script draws equal-power traffic with the same radio model as the test cases, runs the reference model's tracker on it and prints every figure below. Its seeds are fixed in the script, 1000 to 1119 for tuning and 2000 to 2119 held out, and each set is run at an SNR of 55.6 dB (the noise of the test cases) and 9.6 dB, with both technologies and with the blocks of one technology emptied.

Single-symbol peaks
-------------------

The table gives the distance of single measurements from the true offset on the held-out draws, for the metric that the tracker uses and for ``|Re S| + |Im S|``, the metric of the earlier three-measurement rule.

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

The estimate carries 6 fractional bits, which keep the rounding of the shifts well below a sample. Its error is clamped to 16 samples, so that a locked estimate moves by at most one sample on a stray peak, at the locked gain of 1/16. While the tracker acquires, the gains 1/2, 1/4 and 1/8 keep the estimate close to the mean of the agreeing measurements so far, and a measurement more than 16 samples from the estimate starts the acquisition again from itself. This keeps one early stray peak from holding the estimate away from the true offset. Six consecutive measurements that are invalid or more than 24 samples off unlock the tracker. A timing step of more than 30 samples is therefore followed by a new acquisition, and a step of up to 24 samples is followed at no more than one sample a measurement.

The gain shift (2 to 4), the clamp (4 to 16 samples), the agreement limit (8 to 24), the agreement count (3 to 6), the far limit (16 to 32) and the miss count (4 to 8) were swept on the tuning draws only. Settings that locked every draw without a later unlock were kept and ranked by the worst late window error plus a quarter of the worst lock time in measurements, and a setting near the top of the ranking for both technologies was taken. The sweep ran on stored measurements outside the repository, and only its choice is kept. The committed script confirms the choice on the same tuning draws. The first tuning run also showed NR 1.2 dB below LTE, and the NR share of the traffic model was raised to bring the two to equal power before the parameters were fixed.

The backoff is 1.5 times the worst late error on the tuning draws, rounded up to a multiple of 8 samples. The worst late error was 13 samples, so the backoff is 24 samples. It leaves 48 samples of the short NR prefix and 120 of the short LTE prefix for early errors.

A timing step of more than 24 samples gives far measurements until six of them unlock the tracker, and the windows requested meanwhile can lie outside their symbol. A re-seed of a locked estimate after two far measurements that agree with each other would shorten this, and it was tried on the tuning draws. With static delays it re-seeded 21 LTE and 42 NR trackers on pairs of stray peaks and put 10 and 38 windows outside their symbol at 55.6 dB, so it was left out and the transient is stated in the Interface instead.

Energy test
-----------

With a single absolute threshold, a tracker whose technology is absent locks on the other one, because at its lag the other technology leaves random peaks as large as true ones, and both scale with the received level. The measurement is therefore also tested against P, the energy of the newest L samples, which the shared multiplier forms from four more squares a sample. At a true peak the metric is close to L times the mean sample energy of the tracker's own technology, so ``metric / P`` is about 1/2 on equal-power traffic and about 1 when the technology is alone. With the technology absent it is the residual correlation of the other one. The ratios 1/2, 1/4 and 1/8 were tried on the tuning draws. At 1/2 only 59% of the LTE and 62% of the NR measurements on equal-power traffic were valid and 4 of 120 LTE draws did not lock. At 1/8, 99.9% and 100% were valid, which adds almost nothing to the floor. At 1/4, 98.3% and 98.2% are valid and the lock times are unchanged.

The held-out draws with one technology emptied give these figures at 55.6 dB:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Held-out draws, 55.6 dB
     - LTE tracker, NR only
     - NR tracker, LTE only
   * - measurements valid
     - 28.9%
     - 70.3%
   * - draws with a lock
     - 1 of 120
     - 19 of 120
   * - share of the tracked time locked
     - 0.08%
     - 1.95%
   * - windows requested
     - 7
     - 361

The LTE tracker on NR-only traffic is held off almost completely. The NR tracker on LTE-only traffic is not, because LTE occupying part of the band is strongly correlated over the 72 samples of the NR sum, so its residual ratio at the NR lag overlaps that of true NR peaks on equal-power traffic. No ratio separates the two cases, and the agreement of four measurements is what keeps the locked time low. The study exits with a failure for these locks.

Tuning and held-out draws
-------------------------

The held-out draws were run only after each choice and changed none. The table compares them with the tuning draws at 55.6 dB.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - 55.6 dB
     - LTE tuning
     - LTE held out
     - NR tuning
     - NR held out
   * - lock time, median and worst (symbols)
     - 6, 21
     - 6, 41
     - 6, 20
     - 6, 19
   * - rounded estimate minus delay (samples)
     - -7 to 10
     - -11 to 8
     - -9 to 8
     - -12 to 8
   * - windows outside their symbol
     - 0 of 8,361
     - 0 of 8,373
     - 0 of 17,674
     - 0 of 17,588

The error range and the window placement carry over. The worst LTE lock time does not: one held-out draw (seed 2046, delay -15 samples) took 41 LTE symbols (89,177 samples, 2.9 ms), twice the worst tuning draw. A run of stray peaks restarts the agreement count each time, so the lock time has a long tail that 120 draws do not bound.

Limits
------

The study covers one AxC at unit gain with a static delay, a random channel phase and no frequency offset or multipath, with LTE and NR from one radio at the same delay. Weak signals near TRACK_THRESHOLD, timing drift and timing steps are not part of it. The unit test of ``cp_tracker`` covers steps, broken prefixes, a disable, a core reset, a timeline restart and each tracker alone with the other technology, on simple QPSK stimulus. No window outside its symbol was seen in about 8,400 LTE and 17,600 NR windows a set and SNR. Treating the windows as independent, this bounds the rate only to below about 4 in 10,000 for LTE and 2 in 10,000 for NR at 95% confidence. The lock time tail means that a test case which expects lock within the first subframe can fail for some seeds. Such a case has to allow for the worst lock time, since the stimulus is no longer selected.

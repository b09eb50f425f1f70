Release 1.2
===========

Release 1.2 carries the prefix trackers' tail test, which keeps the tracker of an absent technology from locking (doc/tracker_lock.rst), on the RTL frozen at be7acbd.

Release commit
   The commit that added this record. The release run below was made on a clone of 1cb0299. It differs from the run's commit, a361af9, in README.md, doc/ and runs/, which neither the flow nor the sign-off command reads except runs/signoff.csv (the figures of the recorded run, which the release run compares), and in signoff/dss_slice.toml. There the crossing entry from the last register of the rx_fclk scan chain to ``scan_out`` names ``u_lane_rx.u_capture.rise_bit[3]``, the register that ends the chain in run14's layout, in place of run13's FIFO entry (8b20c83). Run14's own sign-off run failed on that stale entry alone (runs/signoff_run14.rst).

Run
   run14: ``make signoff SIGNOFF_ARGS=--record`` on one clean checkout of a361af9, with an empty build folder and no pull during the run: every stage from synthesis to the GDS, the views, the sign-off command and the project's own checks, in 3 h 28 min. The sign-off command gave SIGNOFF FAIL on ``crossings`` alone, 27 checks passed, and every one of the project's own checks passed. A second clean build of a361af9 gave the same database at every stage through detailed routing (runs/flow_repeat.rst).

Release run
   ``signoff run signoff/dss_slice.toml --release -j 14 --out build/signoff/release`` on run14's build, from a clone of 1cb0299 (a361af9 with the corrected crossing entry, runs/signoff.csv as run14 wrote it, and the run's records). It took 6,034 s (1 h 41 min).

Views
   Built by ``make views`` in run14 into build/dss_slice/views/ and not committed: GDS (with fill), LEF abstract, Liberty at SS and FF (late and early model a corner, each in a session of its own), SDC for func and shift, the final Verilog netlist and SPEF. LEF, LIBERTY and SDC CHECK PASS (runs/views.rst, "Views of run14").

Verdict of the release run
--------------------------

.. code-block:: text

   signoff 1.6d: dss_slice (block, asap7); logs in /var/cache/tarweed/rel12/signoff/release
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 50 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    6 of 6 items passed, 55 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 109 s
   PASS  coverage     3 of 3 items passed, 136 s
   PASS  crossings    7 of 7 items passed, 161 s
   PASS  lvs          7 of 7 items passed, 1906 s
   PASS  grid         7 of 7 items passed, 3042 s
   PASS  power        4 of 4 items passed, 3663 s
   PASS  drc          3 of 3 items passed, 4056 s
   PASS  rtl          6 of 6 items passed, 4070 s
   PASS  gatesim      24 of 24 items passed, 4126 s
   PASS  mutants      2 of 2 items passed, 4135 s
   PASS  placement    4 of 4 items passed, 4361 s
   PASS  ir           2 of 2 items passed, 4549 s
   PASS  parasitics   3 of 3 items passed, 4901 s
   PASS  electrical   13 of 13 items passed, 4901 s
   PASS  slack        39 of 39 items passed, 4904 s
   PASS  corners      11 of 11 items passed, 4904 s
   PASS  constrained  19 of 19 items passed, 5512 s
   PASS  exceptions   3 of 3 items passed, 5512 s
   PASS  sdc          24 of 24 items passed, 5512 s
   PASS  clocks       10 of 10 items passed, 5512 s
   PASS  macros       27 of 27 items passed, 5722 s
   PASS  routing      6 of 6 items passed, 6019 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_axc_symbols_per_ms=42 synth_cells=83795 die_area_um2=1.1508e+05 core_area_um2=1.1464e+05 cell_area_um2=15348 wire_length_um=5.802e+05 power_mw=158.03 period_ns=0.9042 setup_slack_ns=0.003241 hold_slack_ns=0.005753 timed_endpoints=65963 exceptions=13 excepted_endpoints=384 max_delays_ns=0.9 multicycles=-1
   SIGNOFF PASS dss_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the sign-off command passes under the release bars: SIGNOFF PASS. The record check finds the run's figures within 2% of runs/signoff.csv, which run14's recorded run wrote. Coverage and mutants are judged on the design file's twelve bench runs alone at a release: 98.6% of lines, 97.0% of branches, 29 of 30 mutants and 20 of 20 in control logic.

Listed misses
-------------

``signoff/pending`` holds one project-own row, which the sign-off command does not judge: the lock study's one false lock, the NR tracker on LTE-only traffic in 1 of 120 draws of the first held-out set at 9.6 dB (seed 2115, 43 windows), with none on the tuning and second held-out sets. ``python3 -m model.lock_study`` exits with a failure for it. The Specification section "Lock time and window accuracy" states it with its cause. Every other target of the specification is met in run14 (README.md). The per-lane skew report is runs/lane_skew.rst, and the integration notes are doc/integration.rst.

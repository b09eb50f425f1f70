Release 1.5
===========

Release 1.5 carries the RTL frozen at 4d05f83, as releases 1.3 and 1.4 do, on run17's layout: run16's layout with the clock ECO stage after the hold ECO's routing, which resized two core_clk tree buffers and routed their four nets again. Every check of the project on the design and the layout passes on it, the clock report included.

Release commit
   The commit that added this record. The release run was made on a clone of f05a7c0, which holds run17's record in runs/signoff.csv. It differs from the layout's commit, 975ad7a, in documents, run records, runs/signoff.csv and signoff/pending, none of which the flow reads (``git diff 975ad7a f05a7c0 -- rtl flow constraints design.json scripts Makefile`` is empty).

Run
   run17 (runs/signoff_run17.rst): run16's build through ``5_5_eco``, then ``make gds -o build/dss_slice/5_5_eco.odb NUM_CORES=8`` at 975ad7a, then ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12``: SIGNOFF PASS, 28 passed, and every own check passes (core_clk insertion 340.6 ps at SS, skew 76.3 ps at SS and 78.4 ps at FF).

Release run
   ``signoff run signoff/dss_slice.toml --release -j 14 --out build/signoff/release`` on run17's build, from a clone of f05a7c0. It took 8,044 s (2 h 14 min). For its first 42 minutes the project's CI script ran beside it, on a clean clone of 212f1ba with an empty HOME.

Verdict of the release run
--------------------------

.. code-block:: text

   signoff 1.6d: dss_slice (block, asap7); logs in /var/cache/tarweed/run17/signoff/release
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 81 s
   PASS  structure    6 of 6 items passed, 102 s
   PASS  bench        17 of 17 items passed, 112 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 220 s
   PASS  coverage     3 of 3 items passed, 264 s
   PASS  placement    4 of 4 items passed, 2151 s
   PASS  grid         7 of 7 items passed, 4565 s
   PASS  gatesim      24 of 24 items passed, 5224 s
   PASS  drc          3 of 3 items passed, 5278 s
   PASS  rtl          6 of 6 items passed, 5308 s
   PASS  mutants      2 of 2 items passed, 5504 s
   PASS  lvs          7 of 7 items passed, 5845 s
   PASS  crossings    7 of 7 items passed, 6090 s
   PASS  electrical   13 of 13 items passed, 6267 s
   PASS  parasitics   3 of 3 items passed, 6269 s
   PASS  slack        39 of 39 items passed, 6273 s
   PASS  corners      11 of 11 items passed, 6273 s
   PASS  power        4 of 4 items passed, 6385 s
   PASS  exceptions   3 of 3 items passed, 7280 s
   PASS  clocks       10 of 10 items passed, 7280 s
   PASS  constrained  19 of 19 items passed, 7280 s
   PASS  sdc          24 of 24 items passed, 7280 s
   PASS  macros       27 of 27 items passed, 7351 s
   PASS  ir           2 of 2 items passed, 7564 s
   PASS  routing      6 of 6 items passed, 8044 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_axc_symbols_per_ms=42 synth_cells=83401 die_area_um2=1.1508e+05 core_area_um2=1.1464e+05 cell_area_um2=15303 wire_length_um=5.7136e+05 power_mw=158.08 period_ns=0.9042 setup_slack_ns=0.004853 hold_slack_ns=0.006109 timed_endpoints=65909 exceptions=14 excepted_endpoints=404 max_delays_ns=1.1 multicycles=-1
   SIGNOFF PASS dss_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the sign-off command passes under the release bars: SIGNOFF PASS. The record check (17 of 17 items passed) compares the run's figures with runs/signoff.csv, which run17's recorded run wrote. Coverage and mutants are judged on the design file's bench runs alone at a release: 98.2% of lines, 96.7% of branches, 27 of 30 mutants and 20 of 20 in control logic (survivors 7, 13 and 17, as in run16 and run17).

Listed misses
-------------

``signoff/pending`` holds one project-own row, which the sign-off command does not judge: the lock study's one false lock (``python3 -m model.lock_study`` exits with a failure). Every other check of the project passes on run17: the clock report at SS and FF, the synchronizer check on both netlists, the four-state reset check, the scan shift, the floorplan check and the three view checks (runs/signoff_run17.rst).

Release 1.4
===========

Release 1.4 carries the RTL frozen at 4d05f83, as release 1.3 does, on run16's layout: the flow holds the net from each synchronizer's first stage from every repair, so that no cell stands between the stages of any synchronizer in the final netlist, and the tree stage removes back-to-back core_clk tree buffers.

Release commit
   The commit that added this record. The release run was made on a clone of 1293a16. It differs from the layout's commit, ba57c3e, in a unit test, documents, the sign-off configuration's patience, runs/signoff.csv and signoff/pending, none of which the flow reads (``git diff ba57c3e 1293a16 -- rtl flow constraints design.json scripts Makefile`` is empty).

Run
   run16 (runs/signoff_run16.rst): ``make gds`` on a clean checkout of ba57c3e at 8 threads, then ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` at 1bb86a7: SIGNOFF PASS, 28 passed. The project's synchronizer check passes on the synthesized and the final netlist. The clock report fails by small margins and stands in ``signoff/pending``: core_clk insertion 350.5 ps at SS against 350 ps, and core_clk skew 81.8 ps at FF against 80 ps.

Release run
   ``signoff run signoff/dss_slice.toml --release -j 14 --out build/signoff/release`` on run16's build, from a clone of 1293a16. It took 7,045 s (1 h 57 min). It did not run alone: for its first hour, scratch simulations (one thread each) and the first passes of the clock ECO stage on a copy of run16's database (2 to 8 threads) ran beside it, and from about 12:40 to 13:06 the clock ECO stage's routing, final stage and GDS at 8 threads.

Verdict of the release run
--------------------------

.. code-block:: text

   signoff 1.6d: dss_slice (block, asap7); logs in /var/cache/tarweed/run16/signoff/release
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 56 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    6 of 6 items passed, 64 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 143 s
   PASS  coverage     3 of 3 items passed, 176 s
   PASS  placement    4 of 4 items passed, 3396 s
   PASS  lvs          7 of 7 items passed, 4023 s
   PASS  grid         7 of 7 items passed, 4233 s
   PASS  rtl          6 of 6 items passed, 4839 s
   PASS  drc          3 of 3 items passed, 4847 s
   PASS  mutants      2 of 2 items passed, 4956 s
   PASS  electrical   13 of 13 items passed, 5019 s
   PASS  parasitics   3 of 3 items passed, 5021 s
   PASS  slack        39 of 39 items passed, 5024 s
   PASS  corners      11 of 11 items passed, 5024 s
   PASS  gatesim      24 of 24 items passed, 5063 s
   PASS  power        4 of 4 items passed, 5320 s
   PASS  crossings    7 of 7 items passed, 5344 s
   PASS  exceptions   3 of 3 items passed, 6081 s
   PASS  clocks       10 of 10 items passed, 6082 s
   PASS  constrained  19 of 19 items passed, 6082 s
   PASS  sdc          24 of 24 items passed, 6082 s
   PASS  ir           2 of 2 items passed, 6299 s
   PASS  macros       27 of 27 items passed, 6701 s
   PASS  routing      6 of 6 items passed, 7045 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_axc_symbols_per_ms=42 synth_cells=83401 die_area_um2=1.1508e+05 core_area_um2=1.1464e+05 cell_area_um2=15303 wire_length_um=5.7136e+05 power_mw=158.09 period_ns=0.9042 setup_slack_ns=0.00679 hold_slack_ns=0.006109 timed_endpoints=65909 exceptions=14 excepted_endpoints=404 max_delays_ns=1.1 multicycles=-1
   SIGNOFF PASS dss_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the sign-off command passes under the release bars: SIGNOFF PASS. The record check (17 of 17 items) compares the run's figures with runs/signoff.csv, which run16's recorded run wrote. Coverage and mutants are judged on the design file's bench runs alone at a release: 98.2% of lines, 96.7% of branches, 27 of 30 mutants and 20 of 20 in control logic (survivors 7, 13 and 17, as in run16's recorded run).

Listed misses
-------------

``signoff/pending`` holds three project-own rows, which the sign-off command does not judge: the lock study's one false lock, core_clk's insertion at SS (350.5 ps against 350 ps) and core_clk's skew at FF (81.8 ps against 80 ps). The README gives each with its figure and cause. The design is therefore signed off by the sign-off command, and not every target of the specification that the project's own checks measure is met on this layout.

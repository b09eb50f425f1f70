Release 1.3
===========

Release 1.3 carries the RTL frozen at 4d05f83: the link-loss discard for any number of losses, the slot decision when windows stop, a crossing write pointer that is consistent from any power-up state, and synchronizers with nothing between their stages in the RTL and a bound on the path between them.

Release commit
   The commit that added this record. The release run was made on a clone of 1fdf157. It differs from the layout's commit, f1d9514, in tests, the reference model, documents, the sign-off configuration (the four new bench cases as extra bench runs, and the order of the crossing entries), the project's own checks, runs/signoff.csv and signoff/pending, none of which the flow reads (``git diff f1d9514 1fdf157 -- rtl flow constraints design.json`` is empty).

Run
   run15 (runs/signoff_run15.rst): ``make gds`` on a clean checkout of f1d9514, then ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=7`` at 53f522e. Its sign-off verdict was SIGNOFF FAIL on ``rtl`` alone, which passed when run alone on the same build and passes in the release run below. Two of the project's own checks failed on the final database and stand in ``signoff/pending``: the synchronizer check (hold buffers of the flow's repair at 4 of 8 first stages, two of them between the stages of the reset synchronizers) and the clock report (core_clk insertion 355.0 ps at SS against 350 ps).

Release run
   ``signoff run signoff/dss_slice.toml --release -j 14 --out build/signoff/release`` on run15's build, from a clone of 1fdf157, with nothing else running. It took 6,083 s (1 h 41 min).

Verdict of the release run
--------------------------

.. code-block:: text

   signoff 1.6d: dss_slice (block, asap7); logs in /var/cache/tarweed/run15/signoff/release
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    6 of 6 items passed, 58 s
   PASS  bench        17 of 17 items passed, 65 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  coverage     3 of 3 items passed, 168 s
   PASS  placement    4 of 4 items passed, 200 s
   PASS  crossings    7 of 7 items passed, 251 s
   PASS  electrical   13 of 13 items passed, 4079 s
   PASS  parasitics   3 of 3 items passed, 4080 s
   PASS  corners      11 of 11 items passed, 4084 s
   PASS  slack        39 of 39 items passed, 4084 s
   PASS  lvs          7 of 7 items passed, 4222 s
   PASS  rtl          6 of 6 items passed, 4300 s
   PASS  drc          3 of 3 items passed, 4308 s
   PASS  mutants      2 of 2 items passed, 4324 s
   PASS  grid         7 of 7 items passed, 4327 s
   PASS  gatesim      24 of 24 items passed, 4409 s
   PASS  exceptions   3 of 3 items passed, 4844 s
   PASS  clocks       10 of 10 items passed, 4844 s
   PASS  constrained  19 of 19 items passed, 4844 s
   PASS  sdc          24 of 24 items passed, 4844 s
   PASS  power        4 of 4 items passed, 5148 s
   PASS  ir           2 of 2 items passed, 5702 s
   PASS  macros       27 of 27 items passed, 5862 s
   PASS  routing      6 of 6 items passed, 6083 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_axc_symbols_per_ms=42 synth_cells=83401 die_area_um2=1.1508e+05 core_area_um2=1.1464e+05 cell_area_um2=15386 wire_length_um=5.7224e+05 power_mw=158.25 period_ns=0.9042 setup_slack_ns=0.004296 hold_slack_ns=0.006044 timed_endpoints=65909 exceptions=14 excepted_endpoints=404 max_delays_ns=1.1 multicycles=-1
   SIGNOFF PASS dss_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the sign-off command passes under the release bars: SIGNOFF PASS. The record check finds the run's figures within 2% of runs/signoff.csv, which run15's recorded run wrote. Coverage and mutants are judged on the design file's twelve bench runs alone at a release: 98.2% of lines, 96.7% of branches, 27 of 30 mutants and 20 of 20 in control logic.

Listed misses
-------------

``signoff/pending`` holds three project-own rows, which the sign-off command does not judge: the lock study's one false lock, the synchronizer check on run15's final netlist, and core_clk's insertion at SS. The README gives each with its figure and cause. The design is therefore signed off by the sign-off command, and not every target of the specification that the project's own checks measure is met.

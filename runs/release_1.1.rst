Release 1.1
===========

Release commit
   d09b7a5, the commit that added this record. The release run below was made on a clone of be3b695. It differs from the run's commit, 7df06e0, in README.md, doc/ and runs/, which neither the flow nor the sign-off command reads except runs/signoff.csv (the figures of the recorded run, which the release run compares), and in signoff/pending, whose one row, core_clk_skew, is a project-own key that the sign-off command does not judge and was removed because run13's clock report passes.

Run
   run13: ``make signoff SIGNOFF_ARGS=--record`` on one clean checkout of 7df06e0, with an empty build folder and no pull during the run: every stage from synthesis to the GDS, the views, the sign-off command and the project's own checks, SIGNOFF PASS (runs/signoff_run13.rst).

Release run
   ``signoff run signoff/dss_slice.toml --release -j 14 --out build/signoff/release`` on run13's build, from a clone of be3b695 (7df06e0 with runs/signoff.csv as run13 wrote it, the run's records and the empty pending list). It took 6,252 s (1 h 44 min).

Views
   Built by ``make views`` in run13 into build/dss_slice/views/ and not committed: GDS (with fill), LEF abstract, Liberty at SS and FF (late and early model a corner, each in a session of its own), SDC for func and shift, the final Verilog netlist and SPEF. LEF, LIBERTY and SDC CHECK PASS (runs/views.rst, "Views of run13").

Verdict of the release run
--------------------------

.. code-block:: text

   signoff 1.6d: dss_slice (block, asap7), --release
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 53 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  structure    6 of 6 items passed, 61 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 129 s
   PASS  coverage     3 of 3 items passed, 149 s
   PASS  crossings    7 of 7 items passed, 405 s
   PASS  placement    4 of 4 items passed, 963 s
   PASS  grid         7 of 7 items passed, 2968 s
   PASS  drc          3 of 3 items passed, 3806 s
   PASS  rtl          6 of 6 items passed, 3817 s
   PASS  mutants      2 of 2 items passed, 3925 s
   PASS  gatesim      24 of 24 items passed, 3948 s
   PASS  parasitics   3 of 3 items passed, 4442 s
   PASS  electrical   13 of 13 items passed, 4442 s
   PASS  slack        39 of 39 items passed, 4445 s
   PASS  corners      11 of 11 items passed, 4445 s
   PASS  lvs          7 of 7 items passed, 4528 s
   PASS  exceptions   3 of 3 items passed, 5185 s
   PASS  constrained  19 of 19 items passed, 5185 s
   PASS  clocks       10 of 10 items passed, 5185 s
   PASS  sdc          24 of 24 items passed, 5185 s
   PASS  power        4 of 4 items passed, 5318 s
   PASS  macros       27 of 27 items passed, 5459 s
   PASS  ir           2 of 2 items passed, 5900 s
   PASS  routing      6 of 6 items passed, 6238 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_axc_symbols_per_ms=42 synth_cells=82723 die_area_um2=1.1508e+05 core_area_um2=1.1464e+05 cell_area_um2=15258 wire_length_um=5.6566e+05 power_mw=158.19 period_ns=0.9042 setup_slack_ns=0.009593 hold_slack_ns=0.007216 timed_endpoints=65915 exceptions=13 excepted_endpoints=384 max_delays_ns=0.9 multicycles=-1
   SIGNOFF PASS dss_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the sign-off command passes under the release bars: SIGNOFF PASS. The record check finds the run's figures within 2% of runs/signoff.csv, which run13's recorded run wrote. With no pending row, nothing is open.

Listed misses
-------------

None. ``signoff/pending`` is empty, and every target of the specification is met in run13 (README.md). The per-lane skew report is runs/lane_skew.rst, and the integration notes are doc/integration.rst.

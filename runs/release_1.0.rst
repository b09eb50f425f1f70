Release 1.0
===========

Release commit
   0206ed2 (also tagged ``v1.0`` where the tag was made; the hash is the reference, since a clone of main carries no tag). The release run below was made on a clone at 3aad23b; the release commit differs from it only in README.md, doc/ and runs/, which neither the flow nor the sign-off command reads.

Run
   run11: stages to detailed routing built with ``make NUM_CORES=8 route`` on a clean clone of 0322df4, then ``make signoff SIGNOFF_ARGS=--record`` at 540470a (every later stage, the views, the sign-off command and the project's own checks; runs/signoff_run11.rst). None of the commits between 0322df4 and 3aad23b changes an input of a flow stage that run11 kept.

Release run
   ``signoff run signoff/dss_slice.toml --release -j 14`` on run11's build at 3aad23b, after the stale pending row for slack was removed.

Views
   Built by ``make views`` in run11 into build/dss_slice/views/ and not committed: GDS (with fill), LEF abstract, Liberty at SS and FF (late and early model a corner, each written in a session of its own), SDC for func and shift, the final Verilog netlist and SPEF. Their checks: LEF PASS, SDC PASS (func, shift), Liberty FAIL on the 8 transmit-window figures (runs/views.rst).

Verdict of the release run
--------------------------

.. code-block:: text

   signoff 1.6d: dss_slice (block, asap7), --release
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  bench        17 of 17 items passed, 48 s
   PASS  structure    6 of 6 items passed, 49 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  coverage     3 of 3 items passed, 128 s
   PASS  placement    4 of 4 items passed, 199 s
   PASS  crossings    7 of 7 items passed, 200 s
   PASS  lvs          7 of 7 items passed, 457 s
   PASS  grid         7 of 7 items passed, 915 s
   PASS  drc          3 of 3 items passed, 3238 s
   PASS  gatesim      24 of 24 items passed, 3259 s
   PASS  mutants      2 of 2 items passed, 3261 s
   PASS  rtl          6 of 6 items passed, 3262 s
   PASS  power        4 of 4 items passed, 3386 s
   PASS  parasitics   3 of 3 items passed, 3539 s
   PASS  electrical   13 of 13 items passed, 3539 s
   PASS  slack        39 of 39 items passed, 3541 s
   PASS  corners      11 of 11 items passed, 3541 s
   PASS  ir           2 of 2 items passed, 4097 s
   PASS  constrained  19 of 19 items passed, 4312 s
   PASS  clocks       10 of 10 items passed, 4312 s
   PASS  exceptions   3 of 3 items passed, 4312 s
   PASS  sdc          24 of 24 items passed, 4312 s
   PASS  macros       27 of 27 items passed, 4369 s
   PASS  routing      6 of 6 items passed, 4806 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_axc_symbols_per_ms=42 synth_cells=82723 die_area_um2=1.1508e+05 core_area_um2=1.1464e+05 cell_area_um2=15245 wire_length_um=5.6485e+05 power_mw=158.26 period_ns=0.9042 setup_slack_ns=0.008571 hold_slack_ns=0.006306 timed_endpoints=65915 exceptions=13 excepted_endpoints=384 max_delays_ns=0.9 multicycles=-1
   SIGNOFF PASS dss_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the sign-off command passes under the release bars: SIGNOFF PASS. The record check finds the run's figures within 2% of runs/signoff.csv, which run11's recorded run wrote.

Listed misses
-------------

These are judged by the project's own checks, not by the sign-off command, and stand in ``signoff/pending``:

- core_clk skew: 104.8 ps at SS and 92.9 ps at FF against 80 ps, after four different trees (runs/clock_tree_and_route.rst, runs/clock_tree_second_pass.rst, runs/clock_tree_fourth_pass.rst). Insertion meets its 350 ps limit.
- The Liberty models' transmit window: 5.60 ps (SS) and 2.99 ps (FF) wider than the flat netlist's, since a boundary model cannot carry the reconvergence pessimism removal of the clock path that the lanes and tx_fclk share. The window is met on the flat netlist (runs/lane_skew.rst).

The per-lane skew report is runs/lane_skew.rst, and the integration notes are doc/integration.rst.

Sign-off of run16
=================

Run16 lays out the RTL frozen at 4d05f83 again, with two changes to the flow against run15. The net from each synchronizer's first stage is set ``dont_touch`` once the scan chains are stitched, so that no repair of placement, the tree, shift hold or global route can put a cell on it, and the hold ECO leaves an endpoint on such a net. The tree stage removes a core_clk tree buffer whose input net is driven only by another tree buffer within 15 um (the tree builder's root buffer beside the first buffer of its tree, or a wire repair's buffer beside the one it splits). A clone of ba57c3e with an empty build folder ran ``make gds`` at 8 threads. The clone was then brought to 1bb86a7, which changes only a unit test, documents and the sign-off configuration's patience (``git diff ba57c3e 1bb86a7 -- rtl flow constraints design.json Makefile`` is empty), and ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12``, in which make found the layout up to date.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS
     - hold WNS
     - tx setup / hold
     - finished
   * - synthesis
     - 83,420
     -
     -
     -
     - 04:00
   * - placement (ideal clocks, lanes held out); 8 synchronizer nets held
     - 92,849
     - -34.3 ps
     - 13.6 ps
     -
     - 04:15
   * - tree (3 back-to-back buffers removed) and repair
     - 97,312
     - -0.6 ps
     - 1.3 ps
     - 9.0 / 8.0 ps
     - 04:24
   * - shift hold, global route and repair (overflow 0)
     - 104,736
     - -5.4 ps
     - 7.2 ps
     - 9.0 / 7.2 ps
     - 04:42
   * - detailed route, 0 violations in 44 min
     -
     - -1.1 ps
     - 4.1 ps
     -
     - 05:32
   * - flavour swaps (10), skew ECO (106 swaps, 95.6 to 78.6 ps at SS)
     -
     - 6.8 ps
     - 4.1 ps
     -
     - 05:48
   * - hold ECO: func 12 delay cells, shift none, no endpoint left
     -
     - 6.8 ps
     - 6.1 ps
     -
     - 05:53
   * - ECO routing, 0 violations (DRT-1231 in the first attempt, clean in the second)
     -
     -
     -
     -
     - 06:32
   * - flavour swaps again (none needed), final database, GDS
     - 104,750
     - 6.8 ps
     - 6.1 ps
     - 8.5 / 7.9 ps
     - 06:41

The flow took 2 h 42 min from synthesis to the GDS (03:58 to 06:41), of which detailed routing took 44 min and the ECO routing 39 min in two attempts. Placement equals run15's, since the held nets are set after it. The tree came out 10 ps better in setup and 10 ps better in hold than run15's, and global route ended with 1,121 fewer cells than run15's. The skew ECO met its SS target with 106 swaps (19 in run15), since the tree came out at 95.6 ps of skew at SS with the earliest registers 253.3 ps from the pin.

Verdict
-------

``make signoff`` ended with exit status 2 after 1 h 59 min for the sign-off command and the project's own checks beside it (06:41 to 08:40). The sign-off command's verdict was SIGNOFF PASS; the exit status comes from the project's clock report:

.. code-block:: text

   signoff 1.6d: dss_slice (block, asap7); logs in /var/cache/tarweed/run16/signoff/dss_slice
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    6 of 6 items passed, 65 s
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  bench        17 of 17 items passed, 149 s
   PASS  coverage     3 of 3 items passed, 230 s
   PASS  lvs          7 of 7 items passed, 1016 s
   PASS  placement    4 of 4 items passed, 2110 s
   PASS  crossings    7 of 7 items passed, 5071 s
   PASS  drc          3 of 3 items passed, 5073 s
   PASS  rtl          6 of 6 items passed, 5117 s
   PASS  power        4 of 4 items passed, 5176 s
   PASS  mutants      2 of 2 items passed, 5284 s
   PASS  grid         7 of 7 items passed, 5314 s
   PASS  gatesim      24 of 24 items passed, 5323 s
   PASS  parasitics   3 of 3 items passed, 5863 s
   PASS  electrical   13 of 13 items passed, 5863 s
   PASS  slack        39 of 39 items passed, 5866 s
   PASS  corners      11 of 11 items passed, 5866 s
   PASS  constrained  19 of 19 items passed, 6649 s
   PASS  exceptions   3 of 3 items passed, 6649 s
   PASS  clocks       10 of 10 items passed, 6649 s
   PASS  sdc          24 of 24 items passed, 6650 s
   PASS  ir           2 of 2 items passed, 6849 s
   PASS  macros       27 of 27 items passed, 6850 s
   PASS  routing      6 of 6 items passed, 7141 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_axc_symbols_per_ms=42 synth_cells=83401 die_area_um2=1.1508e+05 core_area_um2=1.1464e+05 cell_area_um2=15303 wire_length_um=5.7136e+05 power_mw=158.09 period_ns=0.9042 setup_slack_ns=0.00679 hold_slack_ns=0.006109 timed_endpoints=65909 exceptions=14 excepted_endpoints=404 max_delays_ns=1.1 multicycles=-1
   SIGNOFF PASS dss_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``rtl`` check, which failed in run15's whole run, passed here in a twelve-job run beside the project's own checks, with the command's patience raised from 4 to 8. Whether the patience or the different load made the difference was not tested. Mutants: 27 of 30 caught and 20 of 20 in control logic, with the same three survivors as run15. Coverage 98.2% of lines and 96.7% of branches.

The project's own checks, from build/reports/own_checks.log of the same run:

.. code-block:: text

   LEF CHECK PASS
   LIBERTY CHECK PASS: every figure within 2.0 ps or 2.0%
   SDC CHECK PASS: PASS func, PASS shift
   XCHECK PASS order together, core_first, rx_first, core_alone, stopped
   0 failed                      (scripts/check_floorplan.tcl on 6_final)
   SCAN PASS
   SYNCHRONIZER CHECK PASS build/dss_slice/1_synth.v: 8 first stages
   SYNCHRONIZER CHECK PASS build/dss_slice/6_final.odb: 8 first stages
   FIGURE core_clk_insertion                     350.5 ps  limit  350.0  FAIL
   FIGURE core_clk_skew                           78.6 ps  limit   80.0  pass
            late arrivals 271.9 to 350.5 ps; with early arrivals the spread is 120.4 ps
   CLOCK REPORT FAIL SS 6_final: 1 figures over their limits
   FIGURE core_clk_insertion                     268.8 ps  limit  350.0  pass
   FIGURE core_clk_skew                           81.8 ps  limit   80.0  FAIL
   CLOCK REPORT FAIL FF 6_final: 1 figures over their limits

Every first stage of the eight synchronizers now drives its second stage's D pin with nothing else on the net but a scan input. The clock report fails at both corners. At SS, 13 registers of the transmit framer, all on one leaf of the lower leg (``clkbuf_leaf_41_core_clk_lower_leg_clk_regs``), are clocked at 350.0 to 350.5 ps against the 350 ps limit. The skew ECO, timing the parasitics extracted before the hold ECO and its routing, had put the latest register at 348.8 ps; the final extraction adds up to 1.7 ps. Their clock path passes the lower leg's driver (42.1 ps), the tree's root buffer, which after the removal of the buffer 11.8 um beside it drives 8 loads (56.2 ps), and a buffer with 18 loads (58.9 ps). At FF, core_clk's skew is 81.8 ps against 80 ps: the skew ECO's last verify pass, which times SS only, refused 14 of the 92 swaps of the fast pass, and the FF spread was not measured again after it (73.8 and 78.1 ps at the ends of its two fast passes). Both stand in ``signoff/pending``. The back-to-back buffers removed in the tree stage took the latest register's estimate at the tree stage from 399.6 ps (run15) to 383.1 ps, and the routed latest register from 355.0 to 350.5 ps.

Sizing trials on the final database
-----------------------------------

In separate sessions, one corner each, the final database was read with its SPEF and tree buffers were given another size in place, with no new routing, so the pins' parasitics are those of the old cell. The figures are the clock report's (latest register at SS, spread at FF, the early tap left out):

.. list-table::
   :header-rows: 1

   * - cells resized
     - latest at SS
     - skew at FF
   * - none (run16)
     - 350.5 ps
     - 81.8 ps
   * - root buffer of the lower leg (``clkbuf_regs_0_``) to BUFx24
     - 354.6 ps
     - 85.7 ps
   * - that and the level below it to BUFx24
     - 357.6 ps
     -
   * - leaf 41 to BUFx24
     - 356.2 ps
     -
   * - root buffer to BUFx12f
     - 349.9 ps
     -
   * - leaf 41 to BUFx12f
     - 349.2 ps
     - 80.9 ps
   * - root buffer and leaf 41 to BUFx12f
     - 348.6 ps
     - 79.1 ps

A larger buffer slows the stage above it more than it speeds its own, since the wires of these stages dominate. No ECO was made from these trials.

Resolution time
---------------

The clock report at SS prints the slack of each first-to-second stage path against the clock period, the resolution time of the section "Synchronizer MTBF" of the Specification:

.. list-table::
   :header-rows: 1

   * - synchronizer
     - resolution time
     - period
     - slack to the 200 ps bound
   * - write pointer bits 0 / 1 / 2
     - 746.8 / 748.2 / 740.1 ps
     - core_clk 904.2 ps
     - 42.6 / 44.0 / 35.9 ps
   * - state bits 0 / 1
     - 729.8 / 740.0 ps
     - core_clk
     - 25.6 / 35.8 ps
   * - core reset synchronizer
     - 769.7 ps
     - core_clk
     - 65.5 ps
   * - flush
     - 1,872.8 ps
     - rx_fclk 2,034.5 ps
     - 38.3 ps
   * - rx reset synchronizer
     - 1,889.4 ps
     - rx_fclk
     - 54.9 ps

The write pointer's least resolution time, 740.1 ps, gives an MTBF of 1.2 ms at the cited chapter's τ of 100 ps, and 1,000 years needs τ of at most 19.3 ps (formula and rates of the Specification section "Synchronizer MTBF", whose 704 ps is the bound's guarantee).

The routed picture:

.. figure:: images/routed_run16.png

   Routing layers of run16's final GDS (``make routed-image``).

Worst paths
-----------

From build/signoff/dss_slice/timing/MODE/CORNER/setup.rpt and hold.rpt (slack in ns):

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - slack
     - startpoint
     - endpoint
   * - func SS setup
     - +0.0068
     - ``u_tx_framer.time_strobe_pin``
     - ``u_tx_framer.stamp_strobes[15]``
   * - func TT setup
     - +0.0124
     -
     -
   * - func FF setup
     - +0.0140
     -
     -
   * - func SS hold, shift SS hold
     - +0.0076
     - ``u_lane_cdc.u_state_sync.stage_last_n[0]``
     - ``u_lane_cdc.rd_ctrl[30]``
   * - func TT hold, shift TT hold
     - +0.0097
     -
     -
   * - func FF hold, shift FF hold
     - +0.0061
     - ``g_axc[2].u_sym_buffer.fft_code[18]``
     - ``g_axc[2].u_sym_buffer.fft_rd_data[19]``
   * - shift SS setup
     - +1.2617
     -
     -

Against run15
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - run15 (f1d9514)
     - run16 (ba57c3e)
   * - synthesis cells (sign-off command)
     - 83,401
     - 83,401
   * - final cells
     - 105,877
     - 104,750
   * - cell area (sign-off command)
     - 15,386 um2
     - 15,303 um2
   * - utilization over the L, final
     - 58.4%
     - 58.3%
   * - wire length
     - 572,240 um
     - 571,363 um
   * - setup, func SS / TT / FF
     - +4.3 / +12.4 / +14.0 ps
     - +6.8 / +12.4 / +14.0 ps
   * - hold, func SS / TT / FF
     - +7.6 / +16.0 / +6.0 ps
     - +7.6 / +9.7 / +6.1 ps
   * - hold, shift SS / TT / FF
     - +27.9 / +16.0 / +6.0 ps
     - +7.6 / +9.7 / +6.1 ps
   * - core_clk insertion and skew, SS
     - 355.0 ps (over 350), 73.1 ps
     - 350.5 ps (over 350), 78.6 ps
   * - core_clk insertion and skew, FF
     - 261.5 ps, 73.9 ps
     - 268.8 ps, 81.8 ps (over 80)
   * - rx_fclk insertion and skew, SS
     - 262.7 ps, 52.2 ps
     - 262.0 ps, 55.4 ps
   * - receive lanes, worst data less clock, SS / FF
     - -14.1 / -11.8 ps
     - -14.7 / -12.2 ps
   * - transmit lanes, tx_fclk less lane, SS / FF
     - 12.4 / 3.9 ps
     - 11.3 / 3.4 ps
   * - synchronizers with a cell between their stages
     - 4 of 8
     - 0 of 8
   * - least resolution time, write pointer
     - 734.4 ps
     - 740.1 ps
   * - static IR drop, VDD / VSS
     - 2.38% / 2.61%
     - 2.38% / 2.61%
   * - power on the workload (estimate, TT)
     - 158.3 mW
     - 158.1 mW
   * - clock-pin slew at TT
     - 40.1 ps
     - 38.0 ps
   * - throughput, symbols a millisecond, lowest AxC
     - 42
     - 42
   * - coverage, lines / branches (design runs)
     - 98.2% / 96.7%
     - 98.2% / 96.7%
   * - mutants caught, all / control
     - 27 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
   * - flow, sign-off
     - 2 h 11 min, 2 h 21 min (7 jobs)
     - 2 h 42 min, 1 h 59 min (12 jobs)

Not checked
-----------

The integration tables of doc/integration.rst were written again from this run's database (``make pin-table``) and did not change. The views and the per-lane skew report (runs/views.rst, runs/lane_skew.rst) are this run's. The skew ECO's FF spread after its last verify pass and the insertion after the final extraction are not checked inside the flow, which is why both misses above were first seen in the clock report.

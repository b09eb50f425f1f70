Sign-off of run15
=================

Run15 implements the RTL frozen at 4d05f83 (release 1.3: the link-loss discard for any number of losses, the slot decision when windows stop, one Gray write pointer with an eight-edge rx reset, and synchronizers with nothing between their stages in the RTL) in the outline, floorplan, power grid and clock structure of run14. The constraints add the 200 ps bound between the stages of each synchronizer, and the scan stitching ends the rx_fclk chain on ``u_lane_rx.aligned``. A clone of f1d9514 with an empty build folder ran ``make gds`` at 8 threads. The clone was then brought to 53f522e, which changes only tests, the model, documents, the sign-off configuration and the project's own checks (``git diff f1d9514 53f522e -- rtl flow constraints design.json`` is empty), and ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=7``, in which make found the layout up to date. Two earlier starts from empty builds were stopped: the one at 4d05f83 failed in placement, since the scan stitching looked for the chain's end register without the cell-type suffix that synthesis appends to its name (fixed in b5b02f4), and the one at b5b02f4 was stopped in synthesis when the exception's reason was moved right above it in the SDC (f1d9514).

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
     - 21:04
   * - placement (ideal clocks, lanes held out)
     - 92,849
     - -34.3 ps
     - 13.6 ps
     -
     - 21:18
   * - tree and repair
     - 97,484
     - -10.7 ps
     - -9.2 ps
     - 9.0 / 8.0 ps
     - 21:25
   * - shift hold, global route and repair (overflow 0)
     - 105,857
     - -1.9 ps
     - 7.2 ps
     - 9.0 / 7.2 ps
     - 21:39
   * - detailed route, 0 violations in 2,505 s
     -
     - -8.8 ps
     - 4.1 ps
     -
     - 22:22
   * - flavour swaps (10), skew ECO (19 swaps, 95.0 to 73.1 ps at SS)
     -
     - 4.3 ps
     - 4.1 ps
     -
     - 22:31
   * - hold ECO: func 18 delay cells, shift none
     -
     - 4.3 ps
     - 6.0 ps
     -
     - 22:35
   * - ECO routing, 0 violations (DRT-1231 in two attempts, clean in the third)
     -
     -
     -
     -
     - 23:08
   * - flavour swaps again (none needed), final database, GDS
     - 105,877
     - 4.3 ps
     - 6.0 ps
     - 8.6 / 7.5 ps
     - 23:15

The flow took 2 h 11 min from synthesis to the GDS, of which the ECO routing took 34 min in three attempts. Placement started 16 ps better than run14's and the tree 9 ps worse. The flavour swaps took detailed routing's -8.8 ps to +4.3 ps, and the skew ECO needed 19 swaps (7 in run14), since the tree came out at 95.0 ps of skew at SS. The shift-mode hold ECO needed no delay cell (105 in run14).

Verdict
-------

``make signoff`` ended with exit status 2 after 2 h 21 min for the sign-off command and the project's own checks beside it. The sign-off command's verdict was SIGNOFF FAIL on ``rtl`` alone:

.. code-block:: text

   signoff 1.6d: dss_slice (block, asap7); logs in /var/cache/tarweed/run15/signoff/dss_slice
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    6 of 6 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 70 s
   PASS  coverage     3 of 3 items passed, 206 s
   PASS  bench        17 of 17 items passed, 249 s
   PASS  placement    4 of 4 items passed, 433 s
   PASS  crossings    7 of 7 items passed, 1832 s
   PASS  grid         7 of 7 items passed, 2016 s
   PASS  lvs          7 of 7 items passed, 5134 s
   PASS  gatesim      24 of 24 items passed, 6527 s
   PASS  parasitics   3 of 3 items passed, 6561 s
   PASS  electrical   13 of 13 items passed, 6562 s
   PASS  slack        39 of 39 items passed, 6564 s
   PASS  corners      11 of 11 items passed, 6564 s
   FAIL  rtl          4 of 6 items passed, 6736 s
           fail registers: 2413 of 15779 registers' next states differ from the RTL: g_axc[0].u_sym_buffer.queue_addr[36], ... and 2408 more
           fail macros: 9 of 1482 macro inputs differ from the RTL: u_rb_classifier.u_metrics.u_macro/addr_in[0], ... and 4 more
           note: 422 registers of the RTL have no partner: u_rb_classifier.owner_merge[0], ... and 417 more
           note: 146 registers of the final netlist have no partner: _140547_, _140548_, _140549_, g_axc[0].g_tech[0].u_cp_tracker.count[0], ... and 141 more
   PASS  exceptions   3 of 3 items passed, 7246 s
   PASS  constrained  19 of 19 items passed, 7246 s
   PASS  clocks       10 of 10 items passed, 7246 s
   PASS  sdc          24 of 24 items passed, 7246 s
   PASS  power        4 of 4 items passed, 7472 s
   PASS  drc          3 of 3 items passed, 7578 s
   PASS  mutants      2 of 2 items passed, 7794 s
   PASS  ir           2 of 2 items passed, 8046 s
   PASS  macros       27 of 27 items passed, 8046 s
   PASS  routing      6 of 6 items passed, 8479 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_axc_symbols_per_ms=42 synth_cells=83401 die_area_um2=1.1508e+05 core_area_um2=1.1464e+05 cell_area_um2=15386 wire_length_um=5.7224e+05 power_mw=158.25 period_ns=0.9042 setup_slack_ns=0.004296 hold_slack_ns=0.006044 timed_endpoints=65909 exceptions=14 excepted_endpoints=404 max_delays_ns=1.1 multicycles=-1
   SIGNOFF FAIL dss_slice (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``rtl`` check compares the final netlist with the RTL. In this run it left 2,212 registers unmatched and 188 undecided, and reported 201 registers and 9 macro inputs that differ, among them registers of modules that the freeze did not change (``sym_buffer``'s read queue, the trackers' ``symbol`` and ``read_index``). ``equiv`` (final against synthesized netlist) and ``gatesim`` (the twelve design runs on both netlists) passed in the same run. ``signoff run signoff/dss_slice.toml --only rtl -j 8 --out build/signoff/rtl_only`` on the same build and the same commit, with nothing else of the command running, passed 6 of 6 items in 521 s. The check ran at the end of a seven-job run beside the views, the four-state check and the clock reports, and its failure was not reproduced. The release run judges it again.

The project's own checks, from build/reports/own_checks.log of the same run:

.. code-block:: text

   LEF CHECK PASS
   LIBERTY CHECK PASS: every figure within 2.0 ps or 2.0%
   SDC CHECK PASS: PASS func, PASS shift
   XCHECK PASS order together, core_first, rx_first, core_alone, stopped
   0 failed                      (scripts/check_floorplan.tcl on 6_final)
   SCAN PASS                     (chain 0 ends on u_lane_rx.aligned)
   SYNCHRONIZER CHECK PASS build/dss_slice/1_synth.v: 8 first stages
   FAIL  u_core_reset_sync.stage_first$_DFF_PN0_ drives hold36490/A (BUFx2_ASAP7_75t_R)
   FAIL  u_lane_cdc.u_flush_sync.stage_first$_DFF_P_ drives u_lane_cdc.u_flush_sync.stage_last_n$_DFF_P_/D, hold37084/A (BUFx2_ASAP7_75t_R)
   FAIL  u_lane_cdc.u_pointer_sync.stage_first[2]$_DFF_P_ drives u_lane_cdc.u_pointer_sync.stage_last_n[2]$_DFF_P_/D, hold36709/A (BUFx2_ASAP7_75t_R)
   FAIL  u_rx_reset_sync.stage_first$_DFF_PN0_ drives hold34572/A (BUFx2_ASAP7_75t_R)
   SYNCHRONIZER CHECK FAIL build/dss_slice/6_final.odb: 4 of 8 first stages
   FIGURE core_clk_insertion                     355.0 ps  limit  350.0  FAIL
   Error: clock_report.tcl, 223 synchronizer stage u_core_reset_sync.stage_first$_DFF_PN0_ feeds 0 second stages, expected 1
   CLOCK REPORT PASS FF 6_final

Two own checks fail. The hold repair of the tree and global-route stages put a BUFx2 between the two stages of both reset synchronizers and on a second branch of the flush and write-pointer bit 2 first stages, whose nets also carry the next scan cell's input. The RTL and the synthesized netlist have nothing between the stages. The flow does not hold these nets from repair, so placement and repair remained free to use them. A fix was prepared beside this run (the nets set ``dont_touch`` after the chains are stitched, and the hold ECO leaving endpoints on them), but it changes placement and was not laid out, so it is not in the tree. The SS clock report stopped at the synchronizer section, since the core reset synchronizer's first stage now feeds its second stage through the buffer. Its figures before that point were written, and core_clk's insertion at SS is 355.0 ps against 350 ps: the tree stage left the latest register at 354.6 ps and the skew ECO, which takes early sinks later, kept it there. Both stand in ``signoff/pending``.

Resolution time
---------------

With the clock report stopped, the stage-to-stage slack was taken in a session of the clock report's setup at SS on 6_final with its SPEF, pairing each first stage with the second stage of its synchronizer by name, through the buffer where there is one (a copy of scripts/clock_report.tcl with that pairing, not committed). The slack against the clock period is the resolution time:

.. list-table::
   :header-rows: 1

   * - synchronizer
     - resolution time
     - period
     - slack to the 200 ps bound
   * - write pointer bits 0 / 1 / 2
     - 747.0 / 749.8 / 734.4 ps
     - core_clk 904.2 ps
     - 42.8 / 45.6 / 30.2 ps
   * - state bits 0 / 1
     - 723.0 / 742.7 ps
     - core_clk
     - 18.8 / 38.5 ps
   * - core reset synchronizer (through hold36490)
     - 741.9 ps
     - core_clk
     - 37.7 ps
   * - flush
     - 1,879.6 ps
     - rx_fclk 2,034.5 ps
     - 45.1 ps
   * - rx reset synchronizer (through hold34572)
     - 1,860.0 ps
     - rx_fclk
     - 25.5 ps

The write pointer's least resolution time, 734.4 ps, gives an MTBF of 1.1 ms at the cited chapter's τ of 100 ps, and 1,000 years needs τ of at most 19.2 ps (formula and rates of the Specification section "Synchronizer MTBF", whose 704 ps is the bound's guarantee).

The routed picture:

.. figure:: images/routed_run15.png

   Routing layers of run15's final GDS (``make routed-image``).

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
     - +0.0043
     - ``u_fft_engine.g_stage[3].u_stage.out_data[17]``
     - ``u_fft_engine.g_stage[3].g_constant.u_rotator.u_multiplier.g_part[0].partial[8]``
   * - func TT setup
     - +0.0124
     -
     -
   * - func FF setup
     - +0.0140
     -
     -
   * - func SS hold
     - +0.0076
     - ``u_tx_framer.launch_data[0]``
     - ``tx_data[0]``
   * - func FF hold, shift FF hold
     - +0.0060
     - ``g_axc[0].g_tech[0].u_cp_tracker.sum_energy[25]``
     - ``g_axc[0].g_tech[1].u_cp_tracker.lead_sample[17]``
   * - shift SS setup
     - +1.2554
     -
     -

Against run14
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - run14 (a361af9)
     - run15 (f1d9514)
   * - synthesis cells (sign-off command)
     - 83,795
     - 83,401
   * - final cells
     - 105,166
     - 105,877
   * - cell area (sign-off command)
     - 15,348 um2
     - 15,386 um2
   * - utilization over the L, final
     - 58.3%
     - 58.4%
   * - wire length
     - 580,200 um
     - 572,240 um
   * - setup, func SS / TT / FF
     - +3.2 / +12.7 / +14.2 ps
     - +4.3 / +12.4 / +14.0 ps
   * - hold, func SS / TT / FF
     - +8.1 / +20.1 / +7.4 ps
     - +7.6 / +16.0 / +6.0 ps
   * - hold, shift SS / TT / FF
     - +26.6 / +15.6 / +5.8 ps
     - +27.9 / +16.0 / +6.0 ps
   * - core_clk insertion and skew, SS
     - 337.9 ps, 72.2 ps
     - 355.0 ps (over 350), 73.1 ps
   * - core_clk insertion and skew, FF
     - 250.4 ps, 73.3 ps
     - 261.5 ps, 73.9 ps
   * - rx_fclk insertion and skew, SS
     - 264.1 ps, 58.6 ps
     - 262.7 ps, 52.2 ps
   * - receive lanes, worst data less clock, SS / FF
     - -12.9 / -11.2 ps
     - -14.1 / -11.8 ps
   * - transmit lanes, tx_fclk less lane, SS / FF
     - 11.8 / 3.7 ps
     - 12.4 / 3.9 ps
   * - static IR drop, VDD / VSS
     - 2.38% / 2.61%
     - 2.38% / 2.61%
   * - power on the workload (estimate, TT)
     - 158.0 mW
     - 158.3 mW
   * - throughput, symbols a millisecond, lowest AxC
     - 42
     - 42
   * - coverage, lines / branches (design runs)
     - 98.57% / 97.01%
     - 98.2% / 96.7%
   * - mutants caught, all / control
     - 29 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
   * - flow, sign-off, whole run
     - 1 h 44 min, 1 h 44 min, 3 h 28 min
     - 2 h 11 min, 2 h 21 min (7 jobs)

Not checked
-----------

The per-lane skew report (runs/lane_skew.rst) was not written for this run, since its generator needs a clock report verdict at both corners and the SS report stopped; the lane figures above are from the same reports. The integration tables of doc/integration.rst were written from this run's database (``make pin-table``): the scan chains are 899 cells in chain 0 and 2,095 or 2,096 in the core chains. The views are as ``make views`` wrote them in this run; runs/views.rst was not renewed. The ``rtl`` failure was not reproduced and its cause is not known.

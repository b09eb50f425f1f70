Sign-off of run14
=================

Run14 implements the frozen RTL of be7acbd, whose prefix trackers take the tail test (doc/tracker_lock.rst), in the outline, floorplan, power grid, clock structure and constraints of run13. A clone of a361af9 with an empty build folder ran ``make signoff SIGNOFF_ARGS=--record`` at the defaults (8 threads for the flow, 10 jobs for the sign-off command, 4 threads for the views and the project's own checks beside it). Nothing was copied into the build and the clone was not pulled during the run. A second clean build of the same commit ran beside it through detailed routing and gave the same database at every stage (runs/flow_repeat.rst). A first start of the run, at 8098450, was stopped after 15 minutes in the tree stage, when the better test of the bench case ``unlocked`` landed, and started again from an empty build at a361af9.

Against run13, the commit changes the trackers' RTL, the reference model and every test case generated from it, the bench's core-reset tail, the new bench case ``one_absent`` (an extra bench of the sign-off command), and the tree stage, which runs ``optimize_mirroring`` in a session of its own so that the build repeats.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS
     - hold WNS
     - tx lanes, setup / hold at SS
     - finished
   * - synthesis
     - 83,814
     -
     -
     -
     - 05:26
   * - placement (ideal clocks, lanes held out)
     - 93,580
     - -50.0 ps
     - 14.1 ps
     -
     - 05:37
   * - tree and repair
     - 97,899
     - -1.6 ps
     - -2.1 ps
     - 9.0 / 8.0 ps
     - 05:43
   * - shift hold, global route and repair (overflow 0)
     - 105,054
     - -1.3 ps
     - 7.2 ps
     - 9.0 / 7.2 ps
     - 05:53
   * - detailed route, 0 violations in 2,082 s (the second build beside it)
     -
     -
     -
     -
     - 06:33
   * - flavour swaps (none needed), skew ECO (7 swaps)
     -
     - 3.2 ps
     - 4.6 ps
     -
     - 06:39
   * - hold ECO: func 2 delay cells, shift 105
     -
     - 3.2 ps
     - 7.4 ps
     -
     - 06:43
   * - ECO routing, 0 violations
     -
     -
     -
     -
     - 07:06
   * - flavour swaps again (none needed)
     -
     - 3.2 ps
     - 7.4 ps
     -
     - 07:08
   * - final database, GDS
     - 105,166
     - 3.2 ps
     - 7.4 ps
     - 9.0 / 8.1 ps
     - 07:09

The flow took 1 h 44 min from synthesis to the GDS. The worst setup path is new: ``g_axc[3].g_tech[1].u_cp_tracker.real_major`` to ``sum_imag[27]``, through the tracker's chunked adder, whose operand selection now also takes the tail compare's operands. It meets timing by 3.2 ps at SS, against 11.6 ps for the core_clk registers in run13. The flavour-swap stage swaps only below a margin of 0 ps, so it left the path as it was. The skew ECO kept 7 swaps (72.2 ps at SS, 73.3 ps at FF). The shift-mode hold ECO needed 105 delay cells (19 in run13), since the scan chains were stitched again over the new flip-flops and shift hold stood at -24.9 ps before it. ECO routing met DRT-1231 on ``u_rb_classifier.u_rb_metrics.real_from_q[16]`` scan input in its first attempt and routed clean in the second (1,123 s), as in run13.

Verdict
-------

``make signoff`` ended with exit status 2 after 3 h 28 min: every check passed except ``crossings``, and every one of the project's own checks passed. The sign-off command's verdict was SIGNOFF FAIL:

.. code-block:: text

   signoff 1.6d: dss_slice (block, asap7); logs in /var/cache/tarweed/rel12/signoff/dss_slice
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    6 of 6 items passed, 52 s
   PASS  equiv        6 of 6 items passed, 88 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   N/A   antenna      the kit has no antenna rules
   PASS  bench        17 of 17 items passed, 138 s
           note: the runs took 279 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 146 s
           note: 13 points in constant functions, or in code that constants switch off, are not counted
           note: lines: 98.6% by the design's own bench alone, which is what binds at a release
           note: branches: 97.0% by the design's own bench alone, which is what binds at a release
   PASS  lvs          7 of 7 items passed, 644 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_2048x39, fakeram7_256x32, fakeram_256x128, fakeram_256x64, fakeregfile_64x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  placement    4 of 4 items passed, 3368 s
   PASS  power        4 of 4 items passed, 3953 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_2048x39, fakeram_256x128, fakeram7_256x32, fakeregfile_64x64, fakeram7_128x64 and 1 more is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   FAIL  crossings    5 of 7 items passed, 4428 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_lane_rx.u_capture.rise_bit[3] (rx_fclk) to scan_out[0] (core_clk). Mend the design, or list them (drafts in /var/cache/tarweed/rel12/signoff/dss_slice/crossings/unlisted.toml)
               scheme = "?"; from = ["u_lane_rx.u_capture.rise_bit[3]"]; to = ["scan_out"]
           fail other/u_lane_cdc.entry_data: u_lane_cdc.entry_data, scan_out: matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv (an input that the SDC times as synchronous counts once from names it)
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/u_lane_cdc.entry_data
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  electrical   13 of 13 items passed, 4584 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 4585 s
   PASS  slack        39 of 39 items passed, 4587 s
           note: paths that touch fakeram7_128x64, fakeram7_2048x39, fakeram7_256x32 and 3 more are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 4587 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  grid         7 of 7 items passed, 4696 s
   PASS  gatesim      24 of 24 items passed, 4901 s
   PASS  rtl          6 of 6 items passed, 4979 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  drc          3 of 3 items passed, 5012 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_2048x39, fakeram7_256x32, fakeram_256x128, fakeram_256x64, fakeregfile_64x64
           note: the deck ran on 238 of the die's 1189 windows; --seed draws others
           note: 169716 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 5171 s
           note: all: set aside by rule, without proof, and redrawn: 27. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: survivor 7 (all): rtl/complex_multiplier.sv:38: bit 0 of a constant inverted in 'first ^ second', in the logic of u_fft_engine.g_stage[9].g_table.u_rotator.u_multiplier.g_part[0].level_six (Yosys's $xor, pin B, bit 0 of 33)
           note: control: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  exceptions   3 of 3 items passed, 5472 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/func.sdc:56, constraints/func.sdc:57
   PASS  clocks       10 of 10 items passed, 5472 s
           note: 13 listed registers are not held to the mean arrival
   PASS  sdc          24 of 24 items passed, 5472 s
   PASS  constrained  19 of 19 items passed, 5472 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, rx_rst_n
   PASS  ir           2 of 2 items passed, 5646 s
           note: static, with ideal supplies: VDD at the 216 points of power.sources; VSS at the 216 points of power.sources
   PASS  macros       27 of 27 items passed, 5764 s
   PASS  routing      6 of 6 items passed, 6008 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_axc_symbols_per_ms=42 synth_cells=83795 die_area_um2=1.1508e+05 core_area_um2=1.1464e+05 cell_area_um2=15348 wire_length_um=5.802e+05 power_mw=158.03 period_ns=0.9042 setup_slack_ns=0.003241 hold_slack_ns=0.005753 timed_endpoints=65963 exceptions=13 excepted_endpoints=384 max_delays_ns=0.9 multicycles=-1
   SIGNOFF FAIL dss_slice (not signed off): 27 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record

The crossing list named the last register of the rx_fclk scan chain, a FIFO entry in run13, as a crossing into ``scan_out`` with its reason. The chain is stitched in placement order, and with 16 more flip-flops the last register of chain 0 is now ``u_lane_rx.u_capture.rise_bit[3]``, a lane capture flip-flop. The listed entry matched nothing and the new path was unlisted. Nothing in func mode samples ``scan_out``, so the entry was changed to name the new register with the same reason (commit 8b20c83), and ``signoff run --only crossings`` on run14's build then passed (7 of 7 items, 100 s). The release run on this build judges every check again with that entry. Chain 0's last register still follows placement, so a later layout can end it on another register.

The project's own checks, from build/reports/own_checks.log of the same run:

.. code-block:: text

   LEF CHECK PASS
   LIBERTY CHECK PASS: every figure within 2.0 ps or 2.0%
   SDC CHECK PASS: PASS func, PASS shift
   XCHECK PASS
   0 failed                      (scripts/check_floorplan.tcl on 6_final)
   SCAN PASS
   CLOCK REPORT PASS SS 6_final
   CLOCK REPORT PASS FF 6_final

The per-lane skew report (runs/lane_skew.rst), the views' record (runs/views.rst, "Views of run14") and the pin, supply, feed and scan tables of doc/integration.rst were written from this run. Only the scan chain lengths changed in the tables (2,099 or 2,100 cells a core chain). The routed picture:

.. figure:: images/routed_run14.png

   Routing layers of run14's final GDS (``make routed-image``).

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
     - +0.0032
     - ``g_axc[3].g_tech[1].u_cp_tracker.real_major``
     - ``g_axc[3].g_tech[1].u_cp_tracker.sum_imag[27]``
   * - func TT setup
     - +0.0127
     -
     -
   * - func FF setup
     - +0.0142
     -
     -
   * - func SS hold
     - +0.0081
     - ``u_tx_framer.launch_data[0]``
     - ``tx_data[0]``
   * - func FF hold
     - +0.0074
     - ``g_axc[1].g_tech[0].u_cp_tracker.phase[8]``
     - ``u_fft_sched.tag[3]``
   * - shift FF hold
     - +0.0058
     - ``u_lane_cdc.entry_data[420]``
     - ``u_lane_cdc.rd_data[108]``
   * - shift SS setup
     - +1.2265
     -
     -

Against run13
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - run13 (7df06e0)
     - run14 (a361af9)
   * - synthesis cells (sign-off command)
     - 82,723
     - 83,795
   * - final cells
     - 104,734
     - 105,166
   * - cell area (sign-off command)
     - 15,258 um2
     - 15,348 um2
   * - utilization over the L, final
     - 58.2%
     - 58.3%
   * - wire length
     - 565,660 um
     - 580,200 um
   * - setup, func SS / TT / FF
     - +9.6 / +13.1 / +14.5 ps
     - +3.2 / +12.7 / +14.2 ps
   * - hold, func SS / TT / FF
     - +7.2 / +21.4 / +7.5 ps
     - +8.1 / +20.1 / +7.4 ps
   * - hold, shift SS / TT / FF
     - +34.5 / +19.3 / +7.5 ps
     - +26.6 / +15.6 / +5.8 ps
   * - core_clk insertion and skew, SS
     - 339.2 ps, 72.5 ps
     - 337.9 ps, 72.2 ps
   * - core_clk insertion and skew, FF
     - 253.3 ps, 73.2 ps
     - 250.4 ps, 73.3 ps
   * - receive lanes, worst data less clock, SS / FF
     - -12.7 / -11.1 ps
     - -12.9 / -11.2 ps
   * - transmit lanes, tx_fclk less lane, SS / FF
     - 12.7 / 4.1 ps
     - 11.8 / 3.7 ps
   * - static IR drop, VDD / VSS
     - 2.38% / 2.61%
     - 2.38% / 2.61%
   * - power on the workload (estimate, TT)
     - 158.2 mW
     - 158.0 mW
   * - throughput, symbols a millisecond, lowest AxC
     - 42
     - 42
   * - coverage, lines / branches
     - 98.56% / 96.99%
     - 98.57% / 97.01%
   * - mutants caught, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - flow, sign-off, whole run
     - 1 h 58 min, 1 h 52 min, 3 h 50 min
     - 1 h 44 min, 1 h 44 min, 3 h 28 min

The worst setup slack moved from the transmit lanes to a tracker's adder and fell by 6.4 ps. The other figures moved by a few tenths of a percent.

Not checked
-----------

The run's own sign-off verdict is FAIL on the stale crossing entry; the crossing fix was checked on this build by ``--only crossings`` and by the release run, not by a second whole ``make signoff``. The static IR figures agree with run13's to the last digit shown, since the worst points lie at the same FFT delay macros, whose power is Liberty's only.

Sign-off of run13
=================

Run13 is the first run of the frozen RTL that goes from a clean checkout of one commit to the sign-off verdict in one ``make signoff``. A clone of 7df06e0 with an empty build folder ran ``make signoff SIGNOFF_ARGS=--record`` at the defaults (8 threads for the flow, 10 jobs for the sign-off command, 4 threads for the views and the project's own checks beside it). Nothing was copied into the build and the clone was not pulled during the run. The flow took 1 h 58 min from synthesis to the GDS.

Against run11, the commit adds the skew ECO stage, a hold ECO that also repairs output ports, ECO stages that stop with the name of any instance they cannot find, a flow that times the transmit lanes one corner a session (runs/tx_lane_timing.rst), a clock spine whose buffers are placed clear of macros and taps, and the bench's new core-reset test (doc/verification.rst). The RTL, the constraints and the outline are those of run11.

The first attempt
-----------------

A clean checkout of e26bf74 stopped in the tree stage after 17 minutes (``Error: cts.tcl, 37 DPL-0033``). With the transmit lanes held out of placement's timing, placement moved the upper leg's registers, and the spine's region buffer ``core_clk_upper_leg``, placed halfway between the spine and their centre, landed across the edge of ``g_axc[0].u_sym_buffer.g_bank[0].u_bank.u_macro`` and on an end cap. The buffer is FIRM, so the legalizer left it there and ``check_placement`` failed. The spot search had tested only the cell's corner point. It now tests the whole cell on its rows, two sites clear of macros, blockages, taps and end caps (7df06e0), and run13 started again from an empty build.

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
     - 82,742
     -
     -
     -
     - 21:47 (netlist identical to run11's)
   * - placement (ideal clocks, lanes held out)
     - 92,477
     - -44.5 ps
     - 13.4 ps
     -
     - 21:59
   * - tree and repair
     - 97,265
     - -1.8 ps
     - -11.9 ps
     - 9.0 / 8.0 ps
     - 22:05
   * - shift hold, global route and repair (overflow 0)
     - 104,700
     - -1.8 ps
     - 7.1 ps
     - 8.9 / 7.1 ps
     - 22:16
   * - detailed route, 0 violations in 2,316 s
     -
     -
     -
     -
     - 22:54
   * - flavour swaps (none needed), skew ECO (8 swaps)
     -
     - 11.6 ps
     - 5.2 ps
     -
     - 23:01
   * - hold ECO: func 10 delay cells, shift 19
     -
     - 11.6 ps
     - 6.5 / 7.1 ps
     -
     - 23:05
   * - ECO routing of 64 nets, 0 violations
     -
     -
     -
     -
     - 23:37
   * - flavour swaps again (none needed)
     -
     - 11.6 ps
     - 7.0 ps
     -
     - 23:39
   * - final database, GDS
     - 104,734
     - 9.6 ps
     - 7.0 ps
     - 9.6 / 7.2 ps
     - 23:44

The stage reports now give the block's worst slack, the transmit lanes included (runs/tx_lane_timing.rst). The flow's setup and hold slack after the ECO stages are the core_clk registers' (11.6 ps and 7.0 ps), and the final report's 9.6 ps is the transmit lanes at SS.

The skew ECO's slow pass found no swap that kept setup at SS (86.1 ps at SS before it). The fast passes swapped 8 clock buffers on early branches to a slower flavour, and the SS verify pass kept all 8: 72.5 ps at SS and 73.2 ps at FF. The hold ECO's delay cells went ahead of flip-flop D inputs (the transmit framer's timebase registers in func mode, the receive crossing's read registers in shift mode), two SRAM write-data pins and one scan input. No output port was under the margin in this run.

Verdict
-------

``make signoff`` ended with exit status 0 after 13,810 s (3 h 50 min): 1 h 58 min of flow, then 1 h 52 min of the sign-off command at 10 jobs with the views and the project's own checks beside it. The sign-off command passed every check that applies, and wrote its figures to runs/signoff.csv:

.. code-block:: text

   signoff 1.6d: dss_slice (block, asap7); logs in /var/cache/tarweed/rel11/signoff/dss_slice
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    6 of 6 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 124 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   N/A   antenna      the kit has no antenna rules
   PASS  bench        17 of 17 items passed, 159 s
           note: the runs took 282 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 171 s
           note: 13 points in constant functions, or in code that constants switch off, are not counted
   PASS  crossings    7 of 7 items passed, 2330 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/u_lane_cdc.entry_data
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  placement    4 of 4 items passed, 3706 s
   PASS  grid         7 of 7 items passed, 4353 s
   PASS  rtl          6 of 6 items passed, 4771 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  mutants      2 of 2 items passed, 4830 s
           note: all: set aside by rule, without proof, and redrawn: 27. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 7 (all): rtl/complex_multiplier.sv:38: bit 0 of a constant inverted in 'first ^ second', in the logic of u_fft_engine.g_stage[9].g_table.u_rotator.u_multiplier.g_part[0].level_six (Yosys's $xor, pin B, bit 0 of 33)
   PASS  parasitics   3 of 3 items passed, 5053 s
   PASS  electrical   13 of 13 items passed, 5053 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        39 of 39 items passed, 5056 s
           note: paths that touch fakeram7_128x64, fakeram7_2048x39, fakeram7_256x32 and 3 more are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 5056 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  gatesim      24 of 24 items passed, 5117 s
   PASS  power        4 of 4 items passed, 5182 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_2048x39, fakeram_256x128, fakeram7_256x32, fakeregfile_64x64, fakeram7_128x64 and 1 more is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  lvs          7 of 7 items passed, 5521 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_2048x39, fakeram7_256x32, fakeram_256x128, fakeram_256x64, fakeregfile_64x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  drc          3 of 3 items passed, 5704 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_2048x39, fakeram7_256x32, fakeram_256x128, fakeram_256x64, fakeregfile_64x64
           note: the deck ran on 238 of the die's 1189 windows; --seed draws others
           note: 168350 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  exceptions   3 of 3 items passed, 5792 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/func.sdc:56, constraints/func.sdc:57
   PASS  constrained  19 of 19 items passed, 5792 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, rx_rst_n
   PASS  sdc          24 of 24 items passed, 5792 s
   PASS  clocks       10 of 10 items passed, 5792 s
           note: 13 listed registers are not held to the mean arrival
   PASS  ir           2 of 2 items passed, 6175 s
           note: static, with ideal supplies: VDD at the 216 points of power.sources; VSS at the 216 points of power.sources
   PASS  macros       27 of 27 items passed, 6321 s
   PASS  routing      6 of 6 items passed, 6721 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_axc_symbols_per_ms=42 synth_cells=82723 die_area_um2=1.1508e+05 core_area_um2=1.1464e+05 cell_area_um2=15258 wire_length_um=5.6566e+05 power_mw=158.19 period_ns=0.9042 setup_slack_ns=0.009593 hold_slack_ns=0.007216 timed_endpoints=65915 exceptions=13 excepted_endpoints=384 max_delays_ns=0.9 multicycles=-1
   SIGNOFF PASS dss_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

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

The per-lane skew report (runs/lane_skew.rst) and the views' record (runs/views.rst, "Views of run13") were written from this run's reports, and ``flow/lib/views_tables.tcl`` wrote the pin, supply, feed and scan tables of doc/integration.rst from its final database; they came out equal to run11's. The routed picture:

.. figure:: images/routed_run13.png

   Routing layers of run13's final GDS (``make routed-image``).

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
     - +0.0096
     - ``u_tx_framer.launch_data[1]``
     - ``tx_data[1]``
   * - func TT setup
     - +0.0131
     - ``u_tx_framer.launch_data[1]``
     - ``tx_data[1]``
   * - func FF setup
     - +0.0145
     - ``u_tx_framer.launch_data[1]``
     - ``tx_data[1]``
   * - func SS hold
     - +0.0072
     - ``u_tx_framer.launch_data[0]``
     - ``tx_data[0]``
   * - func TT hold
     - +0.0214
     - ``u_tx_framer.launch_data[0]``
     - ``tx_data[0]``
   * - func FF hold
     - +0.0075
     - ``u_fft_engine.g_stage[5].u_stage.u_delay.g_flops.line[651]``
     - ``u_fft_engine.g_stage[5].u_stage.u_delay.g_flops.line[942]``
   * - shift SS setup
     - +1.2248
     - ``scan_in[0]``
     - ``u_lane_rx.u_capture.fall_bit[4]``
   * - shift SS hold
     - +0.0345
     - ``u_lane_cdc.entry_data[469]``
     - ``u_lane_cdc.rd_data[1]``
   * - shift TT hold
     - +0.0193
     - ``u_lane_cdc.entry_data[469]``
     - ``u_lane_cdc.rd_data[1]``
   * - shift FF hold
     - +0.0075
     - ``u_fft_engine.g_stage[5].u_stage.u_delay.g_flops.line[651]``
     - ``u_fft_engine.g_stage[5].u_stage.u_delay.g_flops.line[942]``

Shift-mode setup is met by more than 1.2 ns at every corner. The transmit lanes are the worst func paths at SS and TT, as in run11, and the core_clk register paths had 11.6 ps of setup in the flow's timer.

IR drop and power
-----------------

.. code-block:: text

   ir/VDD.log: Percentage drop  : 2.38 %      Worstcase IR drop: 1.67e-02 V
   ir/VSS.log: Percentage drop  : 2.61 %      Worstcase IR drop: 1.83e-02 V      Total power: 1.58e-01 W

Power is 158.2 mW at the workload (an estimate, since the SRAMs have typical views only).

Clocks and lanes
----------------

From ``make clock-report`` (runs/lane_skew.rst has every lane):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - core_clk insertion, latest register
     - 339.2 ps
     - 253.3 ps
     - 350 ps
   * - core_clk skew
     - 72.5 ps
     - 73.2 ps
     - 80 ps
   * - rx_fclk insertion and skew, whole domain
     - 276.7 ps, 74.1 ps
     - 209.9 ps, 64.9 ps
     - 350 ps, 80 ps
   * - rx_fclk at the capture flip-flops
     - 61.8 ps, 1.4 ps
     - 36.0 ps, 1.4 ps
     - 350 ps, 80 ps
   * - receive lanes, worst data less clock
     - -12.7 ps
     - -11.1 ps
     - ±50 ps
   * - tx_fclk insertion
     - 257.1 ps
     - 142.1 ps
     - 420 ps
   * - transmit lanes less tx_fclk, worst
     - -12.7 ps
     - -4.1 ps
     - ±50 ps

Against run11
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - run11
     - run13
   * - how built
     - stages to detailed routing at 0322df4, the rest at 540470a
     - one clean checkout of 7df06e0
   * - sign-off command
     - every check but a stale pending row (SIGNOFF FAIL on slack)
     - SIGNOFF PASS, 28 passed
   * - setup, func SS (tx lanes)
     - +8.6 ps
     - +9.6 ps
   * - hold, worst of all modes and corners
     - +6.3 ps (shift FF)
     - +7.2 ps (func SS, tx lanes)
   * - core_clk skew, SS / FF
     - 104.8 / 92.9 ps (miss)
     - 72.5 / 73.2 ps
   * - core_clk insertion, SS
     - 346.5 ps
     - 339.2 ps
   * - transmit lanes less tx_fclk, SS
     - 11.9 ps
     - 12.7 ps
   * - IR drop, VDD / VSS
     - 2.39% / 2.62%
     - 2.38% / 2.61%
   * - power
     - 158.3 mW
     - 158.2 mW
   * - final cells
     - 104,611
     - 104,734
   * - wire length (sign-off)
     - 564,850 um
     - 565,660 um
   * - Liberty transmit window against flat, SS
     - 5.60 ps wider (miss)
     - 1.24 ps narrower
   * - mutants caught, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - flow, clean checkout to GDS
     - not made in one run
     - 1 h 58 min

Hold on an output port
----------------------

The hold ECO took its endpoints from the worst hold paths of each group and passed over every endpoint that was a port, so an output port under the margin was neither repaired nor counted among the endpoints left for want of setup slack. ``scan_out[7]`` is the end of scan chain 7, whose last flip-flop is the tx_fclk divider (``u_tx_framer.launch_clock``). That flip-flop is clocked from the transmit tap, about 97 ps (FF) ahead of the register that the func constraints take as the reference of the scan outputs' delays (``at_mean_arrival core_clk``), and the port's minimum output delay is 0. Its hold slack in func mode is therefore the clock-to-output delay and the three buffers to the pin less about 97 ps and the 8 ps of uncertainty, a few tens of ps that the placement of the pin's buffers decides (28.7 ps at FF on run12 before the hold ECO).

The stage now repairs a port endpoint. It puts the delay cell ahead of the port's own buffer where that buffer drives only the port, so that the buffer still drives the pin's load, and on the port's net otherwise, and both are legalized and routed with the other new cells. On run12's ``5_2_skew`` with the margin raised to 35 ps and the endpoints limited to ports, one delay cell went ahead of ``output24417`` and the second round found no port under the margin.


Repeatability of the stages
---------------------------

Run11's stages were built again from its own inputs at 0322df4, on 6 threads against run11's 8, each stage from run11's database of the stage before, and the databases compared byte for byte:

.. list-table::
   :header-rows: 1

   * - stage
     - against run11
   * - synthesis (in this run, at 7df06e0)
     - identical netlist
   * - floorplan
     - identical
   * - placement
     - identical
   * - clock tree (``4_1_tree``)
     - identical
   * - tree stage after repair (``4_cts``)
     - 15 bytes differ; the stage report's figures are equal
   * - tree stage again, 6 threads
     - 18 bytes differ from the first 6-thread database, 3 from run11's
   * - shift hold repair, global route
     - differ (37 kB, then the global route's database by 783 bytes in size); the reports' cells, slack and overflow are equal
   * - detailed route of run11's own ``5_1_grt``, 6 threads
     - identical, with every iteration's violations, wire length and vias

Detailed routing, placement and the tree builder repeat exactly and do not depend on the thread count. The repair after the tree does not repeat, even at one thread count: two runs on the same database and the same thread count leave databases that differ in a few bytes, which the later repairs and the global router carry further. A build of the same commit on another day therefore routes a slightly different block, and the clean build that timed 5.3 ps worse is one such block. The ECO stages were therefore made to close whatever routed block they are given rather than run11's alone.

ECO routing time
----------------

The stage routes the ECO's nets on the routed database, and ``detailed_route`` still builds the pin access of the whole block (3.5 minutes) and visits every region of the die in each iteration, whether or not a region holds a changed net, so each attempt costs about as much as two iterations of a first route. In this run the first attempt stopped at the start of its first iteration, after 11 min 20 s, on a pin without access point (DRT-1231) on ``u_fft_engine.g_stage[1].u_stage.operand[30]$_DFF_P_/SE``, a pin of a cell that abuts a new delay cell, whose net the ECO had not touched. The script removed that net's wires too and ran again; the second attempt routed in 1,206 s with 79 violations after the first iteration and 0 after the second. The stage took 31.5 minutes in all and never fell back to routing the whole block (``eco route: incremental routing did not finish`` does not appear in the log). The 2,495 s of the earlier clean build are of the same kind: its log was not kept, so whether it made one or two attempts is not known.

Endpoints and their repairs
---------------------------

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup repair
     - hold repair
     - seen
   * - flip-flop D
     - flavour swaps on the path
     - delay cell ahead of the pin
     - run13, func and shift
   * - flip-flop SI
     - flavour swaps on the path
     - delay cell ahead of the pin
     - run13, func (``g_axc[2].u_sym_buffer.fft_code[31]``)
   * - SRAM input pin
     - flavour swaps on the path
     - delay cell ahead of the pin
     - run13, func (``wd_in[36]`` of two symbol buffer banks)
   * - output port
     - flavour swaps on the path's cells
     - delay cell ahead of the port's own buffer, or on the port's net
     - run12's ``5_2_skew`` with the margin raised to 35 ps

A hold endpoint whose setup slack is below the reserve of 15 ps and a delay cell's 25 ps is left and now named in the log. The hold ECO repairs to 6 ps, and the flavour swaps after the ECO's routing run again on the routed wires. In run13 the ECO's routing moved the worst hold slack from 6.5 ps to 7.0 ps and left setup at 11.6 ps.

Not checked
-----------

The bench runs still take 282 s in the sign-off command against the 40 s it recommends. The repair after the clock tree does not repeat exactly, so a later build of 7df06e0 will route a slightly different block; run13 is the one that was signed off. The ECO stages' repair of an output port was seen only on run12's database with a raised margin, since no port came under the margin in run13.

Sign-off of run17
=================

Run17 is run16's layout with the clock ECO stage (``5_6_clock``) added after the hold ECO's routing. Run16's build folder was copied with its dates, and a clone of 975ad7a ran ``make gds -o build/dss_slice/5_5_eco.odb NUM_CORES=8``, which made only the new stage, the final stage and the GDS. Against ba57c3e, run16's commit, 975ad7a changes the flow only by that stage: ``flow/lib/eco_clock.tcl`` is new, ``flow/lib/final.tcl`` opens ``5_6_clock``, and in ``flow/lib/eco_skew.tcl`` a slow pass starts from an existing swap list and the setup floor follows ``ECO_AFTER_HOLD``; the skew stage ``5_2_skew`` deletes its list first and sets no ``ECO_AFTER_HOLD``, so it and every stage before ``5_6_clock`` are unchanged. Builds repeat exactly at a fixed thread count (runs/flow_repeat.rst), so a clean ``make gds`` at 8 threads should make run16's databases up to ``5_5_eco``; no clean build of 975ad7a was run to show it. The build's files were then given new dates in their own order, so that make found the layout up to date, and the same clone ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12``.

Clock ECO stage
---------------

The stage starts from ``5_5_eco`` and its extracted parasitics, whose wires are the final ones. Its passes, from build/dss_slice/logs/5_6_clock.log:

.. code-block:: text

   eco clock slow start: 14686 sinks, latest 350.5 ps against the target 348.5 ps, spread 78.6 ps, setup 6.8 ps, hold 7.6 ps
   eco clock slow round 1: core_clk_trunk BUFx24_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_SL, latest 342.8 ps, spread 78.6 ps, setup 6.8 ps, hold 7.6 ps
   eco clock fast start: 1 changes applied, spread 81.8 ps against the target 74.0 ps, latest 263.6 ps, hold 6.1 ps
   eco clock fast round 1: core_clk_lower_leg BUFx24_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_SL, spread 75.8 ps, latest 257.6 ps, hold 6.1 ps
   eco clock fast round 2: clkbuf_regs_0_ BUFx16f_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_SL, spread 74.0 ps, latest 255.8 ps, hold 6.1 ps
   eco skew slow start: 14686 sinks, arrivals 264.2 to 336.1 ps, skew 71.9 ps, setup -0.3 ps
   eco skew verify end: 0 of 0 fast swaps kept, arrivals 264.2 to 336.1 ps, skew 71.9 ps, setup -0.3 ps, 3 swaps
   eco clock check slow func: core_clk_trunk BUFx12f_ASAP7_75t_SL kept, setup 6.8 ps, hold 7.6 ps, spread 78.6 ps
   eco clock check slow func: core_clk_lower_leg BUFx12f_ASAP7_75t_SL refused, setup 0.4 ps, hold 7.6 ps, spread 71.9 ps
   eco clock check slow func: clkbuf_regs_0_ BUFx12f_ASAP7_75t_SL kept, setup 6.1 ps, hold 7.6 ps, spread 77.9 ps
   eco clock check fast func: clkbuf_regs_0_ BUFx12f_ASAP7_75t_SL kept, setup 96.4 ps, hold 6.1 ps, spread 80.0 ps
   eco clock check fast shift end: 2 of 2 changes kept
   eco clock check slow shift end: 2 of 2 changes kept
   eco clock report slow: 2 changes, latest 342.2 ps, earliest 264.2 ps, spread 77.9 ps, setup 6.1 ps, hold 7.6 ps
   eco clock report fast: 2 changes, latest 261.8 ps, earliest 181.8 ps, spread 80.0 ps, setup 96.4 ps, hold 6.1 ps
   eco clock apply: 2 changes, 2 of them resizes, 4 nets to route again, 106 route guides on them
   eco detailed route: 1228 s   (0 violations, first attempt)

The trunk buffer is driven by the test-mode clock mux (AO21x2); at BUFx12f its smaller input pin loads the mux less, and every register's clock comes 7.7 ps earlier at SS, the spread unchanged. The FF spread's latest registers are on the lower leg. Taking the lower leg's driver to BUFx12f narrowed the FF spread to 75.8 ps, but at SS it clocks the transmit framer's ``stamp_strobes`` registers earlier, and their path from the ``time_strobe`` port, whose input delay counts from the register nearest the mean clock arrival, fell to 0.4 ps of setup: the SS check refused it. The lower leg's root buffer at BUFx12f passed every check, and the ECO's timer gave 80.0 ps of spread at FF. The skew ECO's passes in this stage found no swap: they ran from the three changes before the checks, at -0.3 ps of setup.

Stage times: the passes from 12:22 to 12:42, the ECO routing 20 min (1,228 s), the final stage and the GDS by 13:06, at 8 threads while release 1.4's run shared the machine.

Verdict
-------

``make signoff`` ended without error after 1 h 56 min for the sign-off command and the project's own checks beside it (13:31 to 15:27), with nothing else running but the drawing of the routed image at its start. The sign-off command's verdict was SIGNOFF PASS:

.. code-block:: text

   signoff 1.6d: dss_slice (block, asap7); logs in /var/cache/tarweed/run17/signoff/dss_slice
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  structure    6 of 6 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 158 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        17 of 17 items passed, 168 s
   PASS  coverage     3 of 3 items passed, 196 s
   PASS  crossings    7 of 7 items passed, 1249 s
   PASS  gatesim      24 of 24 items passed, 4462 s
   PASS  grid         7 of 7 items passed, 4464 s
   PASS  lvs          7 of 7 items passed, 4748 s
   PASS  placement    4 of 4 items passed, 4886 s
   PASS  rtl          6 of 6 items passed, 4928 s
   PASS  drc          3 of 3 items passed, 4930 s
   PASS  power        4 of 4 items passed, 5064 s
   PASS  mutants      2 of 2 items passed, 5129 s
   PASS  parasitics   3 of 3 items passed, 5533 s
   PASS  electrical   13 of 13 items passed, 5533 s
   PASS  slack        39 of 39 items passed, 5537 s
   PASS  corners      11 of 11 items passed, 5538 s
   PASS  clocks       10 of 10 items passed, 6372 s
   PASS  constrained  19 of 19 items passed, 6372 s
   PASS  sdc          24 of 24 items passed, 6372 s
   PASS  exceptions   3 of 3 items passed, 6372 s
   PASS  macros       27 of 27 items passed, 6608 s
   PASS  ir           2 of 2 items passed, 6900 s
   PASS  routing      6 of 6 items passed, 6958 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_axc_symbols_per_ms=42 synth_cells=83401 die_area_um2=1.1508e+05 core_area_um2=1.1464e+05 cell_area_um2=15303 wire_length_um=5.7136e+05 power_mw=158.08 period_ns=0.9042 setup_slack_ns=0.004853 hold_slack_ns=0.006109 timed_endpoints=65909 exceptions=14 excepted_endpoints=404 max_delays_ns=1.1 multicycles=-1
   SIGNOFF PASS dss_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Mutants: 27 of 30 caught and 20 of 20 in control logic, with the same three survivors as run16. Coverage 98.2% of lines and 96.7% of branches.

The project's own checks, from build/reports/own_checks.log of the same run:

.. code-block:: text

   LEF CHECK PASS
   LIBERTY CHECK PASS: every figure within 2.0 ps or 2.0%
   SDC CHECK PASS: PASS func, PASS shift
   XCHECK PASS
   0 failed                      (scripts/check_floorplan.tcl on 6_final)
   SCAN PASS
   SYNCHRONIZER CHECK PASS build/dss_slice/1_synth.v: 8 first stages
   SYNCHRONIZER CHECK PASS build/dss_slice/6_final.odb: 8 first stages
   FIGURE core_clk_insertion                     340.6 ps  limit  350.0  pass
   FIGURE core_clk_skew                           76.3 ps  limit   80.0  pass
            late arrivals 264.3 to 340.6 ps; with early arrivals the spread is 116.4 ps
   FIGURE tx_fclk_insertion                      262.4 ps  limit  420.0  pass
   resolution_time u_lane_cdc.u_pointer_sync.stage_first[2]$_DFF_P_   740.1 ps of the core_clk period 904.2 ps, 35.9 ps slack to the stage bound
   resolution_time u_lane_cdc.u_state_sync.stage_first[0]$_DFF_P_     729.8 ps of the core_clk period 904.2 ps, 25.6 ps slack to the stage bound
   CLOCK REPORT PASS SS 6_final
   FIGURE core_clk_insertion                     260.2 ps  limit  350.0  pass
   FIGURE core_clk_skew                           78.4 ps  limit   80.0  pass
            late arrivals 181.8 to 260.2 ps; with early arrivals the spread is 104.8 ps
   FIGURE tx_fclk_insertion                      147.1 ps  limit  420.0  pass
   CLOCK REPORT PASS FF 6_final

(excerpt; every lane figure passes, runs/lane_skew.rst)

Every check of the project passes on run17, the clock report included, so ``signoff/pending`` no longer lists the clock figures. The final extraction gave 340.6 ps of insertion and 76.3 ps of skew at SS where the ECO's timer, on 5_5_eco's parasitics before the resized cells' nets were routed again, had 342.2 and 77.9 ps, and 78.4 ps of skew at FF where it had 80.0 ps. The margin at FF is therefore 1.6 ps, and it rests on that routing: the ECO aimed the FF spread at 74 ps and the SS check stopped it at 80.0 ps.

Against run16
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - run16
     - run17
   * - core_clk insertion at SS / FF
     - 350.5 / 268.8 ps
     - 340.6 / 260.2 ps
   * - core_clk skew at SS / FF
     - 78.6 / 81.8 ps
     - 76.3 / 78.4 ps
   * - setup at SS (func), worst path
     - +6.8 ps, ``time_strobe_pin`` to ``stamp_strobes[15]``
     - +4.9 ps, the same path
   * - setup at TT / FF (func)
     - +72.3 / +96.4 ps
     - +72.3 / +96.4 ps
   * - hold at SS / TT / FF (func and shift)
     - +7.6 / +9.7 / +6.1 ps
     - +7.6 / +9.7 / +6.1 ps
   * - clock-pin slew at TT
     - 38.0 ps
     - 38.0 ps
   * - tx_fclk insertion at SS / FF
     - 262.5 / 147.2 ps
     - 262.4 / 147.1 ps
   * - power on the workload, TT
     - 158.1 mW
     - 158.1 mW
   * - static IR drop VDD / VSS
     - 2.38 / 2.61%
     - 2.38 / 2.61%
   * - cells, cell area (sign-off)
     - 104,750, 15,303 um2
     - 104,750, 15,303 um2

The setup at SS lost 1.9 ps on the path from the ``time_strobe`` port's register to the transmit framer: the lower leg's root buffer at BUFx12f clocks the framer's registers earlier, and the port's input delay counts from the mean arrival. The ``stamp_strobes`` registers on the lower leg are why that leg is the latest one: a tree that clocks them earlier needs a faster path from ``time_strobe_pin``.

Listed weaknesses of the stage
------------------------------

- The skew ECO's passes in the stage run before its checks, from every change of the two searches; here they began at -0.3 ps of setup, so their setup floor was -0.3 ps. They made no swap, and the checks that follow refuse any change under the stage's own floors, but the passes should run after the checks.
- The searches and checks time 5_5_eco's parasitics; the resized cells' nets are routed afterwards and timed only by the final stage and sign-off. In run17 that routing moved the figures by 1.6 ps in the design's favour.
- The stage reached its FF target only in part: the SS check refused the lower leg's driver (setup 0.4 ps), and the skew ECO's early-branch swaps are refused at SS for setup, as in run16.

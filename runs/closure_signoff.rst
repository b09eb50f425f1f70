Sign-off of the closure run
===========================

The closure run's final database (run10, commit 6d799ca) was judged by ``signoff run signoff/dss_slice.toml --record`` with every layout, timing and logic group, at 12 parallel jobs (run layout10). The function groups (bench, coverage, mutants, gate-level simulation) were not part of it. They had run in full9, the sign-off run on final-9 (commit 9852a2c), which was stopped after two hours in gate-level simulation to free the machine for layout10, and which had passed lock, design, size, structure, equivalence, bench, coverage, crossings, placement and grid by then. Bench, coverage and mutants also run in CI on every landing.

Results of layout10
-------------------

Setup is met in every mode and corner (+2.1 ps at SS in func), and hold everywhere but at FF. The drc item that fails is the pending row of signoff-5, which no marker now needs; the row is removed, as is the electrical row.

.. code-block:: text

   signoff 1.6d: dss_slice (block, asap7); logs in build/signoff/layout10
   PASS  size         2 of 2 items passed, 80 s
   PASS  structure    6 of 6 items passed, 87 s
   PASS  equiv        6 of 6 items passed, 186 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  crossings    7 of 7 items passed, 424 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/u_lane_cdc.entry_data
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  placement    4 of 4 items passed, 1229 s
   FAIL  drc          3 of 4 items passed, 2521 s
           fail pending/*: nothing fails under the pending row dss_slice:drc: remove the row
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_2048x39, fakeram7_256x32, fakeram_256x128, fakeram_256x64, fakeregfile_64x64
           note: the deck ran on 238 of the die's 1189 windows; --seed draws others
           note: 167874 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  grid         7 of 7 items passed, 2669 s
   PASS  rtl          6 of 6 items passed, 2740 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  lvs          7 of 7 items passed, 2854 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_2048x39, fakeram7_256x32, fakeram_256x128, fakeram_256x64, fakeregfile_64x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   FAIL  electrical   13 of 14 items passed, 4006 s
           fail pending/*: nothing fails under the pending row dss_slice:electrical: remove the row
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 4010 s
   OPEN  slack        37 of 39 items passed, 4017 s
           fail hold/func/FF: -0.005391 ns (at least 0), u_fft_engine.g_stage[10].u_stage.u_delay.g_packed.staging[124]$_DFF_P_/QN to u_fft_engine.g_stage[10].u_stage.u_delay.g_packed.staging[66]$_DFF_P_/SI; 9 of 32923 endpoints miss, by 0.02538 ns in all [open: run signoff-5: hold -2.9 ps at FF in func mode (1 endpoint), -28.0 ps at SS in shift mode from scan_in[3] (2 endpoints), and TX output hold -20.5 ps at SS (tx_fclk 40 ps after the data, where the ECO's flavour swap of the tx_fclk inverter and buffer overshot the 11 ps that centres the window); setup is met in every mode and corner]
           fail hold/shift/FF: -0.006479 ns (at least 0), u_lane_cdc.entry_data[354]$_DFF_P_/QN to u_lane_cdc.rd_data[42]$_DFF_P_/D; 10 of 32932 endpoints miss, by 0.03186 ns in all [open: run signoff-5: hold -2.9 ps at FF in func mode (1 endpoint), -28.0 ps at SS in shift mode from scan_in[3] (2 endpoints), and TX output hold -20.5 ps at SS (tx_fclk 40 ps after the data, where the ECO's flavour swap of the tx_fclk inverter and buffer overshot the 11 ps that centres the window); setup is met in every mode and corner]
           note: paths that touch fakeram7_128x64, fakeram7_2048x39, fakeram7_256x32 and 3 more are estimates: the timing views are typical only
           note: the worst paths are in build/signoff/layout10/timing/MODE/CORNER/setup.rpt and hold.rpt
   PASS  corners      11 of 11 items passed, 4017 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  exceptions   3 of 3 items passed, 5271 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/func.sdc:56, constraints/func.sdc:57
   PASS  constrained  19 of 19 items passed, 5272 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, rx_rst_n
   FAIL  clocks       10 of 11 items passed, 5272 s
           fail pending/*: nothing fails under the pending row dss_slice:clocks: remove the row
           note: 13 listed registers are not held to the mean arrival
   PASS  sdc          24 of 24 items passed, 5273 s
   PASS  macros       27 of 27 items passed, 5687 s
   PASS  power        4 of 4 items passed, 5689 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_2048x39, fakeram_256x128, fakeram7_256x32, fakeregfile_64x64, fakeram7_128x64 and 1 more is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   FAIL  ir           2 of 3 items passed, 6598 s
           fail pending/*: nothing fails under the pending row dss_slice:ir: remove the row
           note: static, with ideal supplies: VDD at the 216 points of power.sources; VSS at the 216 points of power.sources
   PASS  routing      6 of 6 items passed, 6681 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=82723 die_area_um2=1.1508e+05 core_area_um2=1.1464e+05 cell_area_um2=15245 wire_length_um=5.6523e+05 power_mw=158.23 period_ns=0.9042 setup_slack_ns=0.002063 hold_slack_ns=-0.006479 timed_endpoints=65915 exceptions=13 excepted_endpoints=384 max_delays_ns=0.9 multicycles=-1
   SIGNOFF FAIL dss_slice (not signed off): 16 passed; failed: ir, drc, clocks, electrical; open: slack; not applicable: record; not run: lock, design, bench, coverage, mutants, gatesim, frozen, antenna, rebuilt, levels, goals, faults

Hold at FF
----------

Nine endpoints miss hold at FF in func mode and ten in shift mode, by 6.5 ps at most. The worst are the scan inputs of the stage 10 delay line's staging register, where one flip-flop's output reaches the next one's SI with no cell between, and the receive crossing registers:

.. code-block:: text

   Startpoint: u_lane_cdc.entry_data[354]$_DFF_P_            Endpoint: u_lane_cdc.rd_data[42]$_DFF_P_             -0.0065
   Startpoint: u_fft_engine.g_stage[10]...staging[124]$_DFF_P_ Endpoint: ...staging[66]$_DFF_P_                  -0.0054
   Startpoint: u_fft_engine.g_stage[10]...staging[36]$_DFF_P_  Endpoint: ...staging[40]$_DFF_P_                  -0.0047

On final-9 the flow's timer read +3.5 ps of hold with both corners loaded. The hold ECO found no func endpoint under its margin there and put three delay cells on shift-mode crossings, and since incremental routing could not serve (route_and_hold_eco.rst), the whole block was routed again. The new routing moved these Q-to-SI paths by about 9 ps, to -5.4 ps in the flow's timer, and the swap stage that followed has no cell on such a path to slow down. The next step is a second round of delay cells with the router's incremental mode, destroying the wires of each net that it reports without an access point and routing again, as far as the time for a run allows.

Attempts on hold so far, each on its own database: a 20 ps margin at global routing (grt-4, 4,914 buffers, setup lost), hold swaps one flavour slower in the ECO (run10: one swap, no gain, since these paths hold no swappable cell), and delay cells with the block routed again (run10, the misses above).

What was not run
----------------

The function groups were not run on run10's netlists (gate-level simulation of the final netlist included). The decks ran on the windows that the command draws (238 of 1,189), as it does by default.

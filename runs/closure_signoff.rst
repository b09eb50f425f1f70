Sign-off of the closure run
===========================

The closure run's final database (run10, commit 6d799ca) was judged by ``signoff run signoff/dss_slice.toml --record`` with every layout, timing and logic group, at 12 parallel jobs (run layout10). The function groups (bench, coverage, mutants, gate-level simulation) were not part of it. They had run in full9, the sign-off run on final-9 (commit 9852a2c), which was stopped after two hours in gate-level simulation to free the machine for layout10, and which had passed lock, design, size, structure, equivalence, bench, coverage, crossings, placement and grid by then. Bench, coverage and mutants also run in CI on every landing.

Results of layout10
-------------------

The timing reports of the groups still running gave, in func mode, setup +2.1 ps at SS, +11.8 ps at TT and +13.6 ps at FF, hold +8.1 ps at SS and +12.0 ps at TT, and no pin over its slew limit at any corner; in shift mode at FF, setup +1,573 ps.

.. code-block:: text

   signoff 1.6d: dss_slice (block, asap7); logs in /var/cache/tarweed/run10/signoff/layout10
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
   (the run was still going when this record was written: slack, clocks, electrical, sdc, constrained, exceptions,
    macros, routing, parasitics, corners, power and ir had not reported)

Hold at FF
----------

Five endpoints miss hold at FF in each mode, by 6.5 ps at most. Four of them are the scan inputs of the stage 10 delay line's staging register, where one flip-flop's output reaches the next one's SI with no cell between, and one is a receive crossing register:

.. code-block:: text

   Startpoint: u_lane_cdc.entry_data[354]$_DFF_P_            Endpoint: u_lane_cdc.rd_data[42]$_DFF_P_             -0.0065
   Startpoint: u_fft_engine.g_stage[10]...staging[124]$_DFF_P_ Endpoint: ...staging[66]$_DFF_P_                  -0.0054
   Startpoint: u_fft_engine.g_stage[10]...staging[36]$_DFF_P_  Endpoint: ...staging[40]$_DFF_P_                  -0.0047

On final-9 the flow's timer read +3.5 ps of hold with both corners loaded. The hold ECO found no func endpoint under its margin there and put three delay cells on shift-mode crossings, and since incremental routing could not serve (route_and_hold_eco.rst), the whole block was routed again. The new routing moved these Q-to-SI paths by about 9 ps, to -5.4 ps in the flow's timer, and the swap stage that followed has no cell on such a path to slow down. The next step is a second round of delay cells with the router's incremental mode, destroying the wires of each net that it reports without an access point and routing again, as far as the time for a run allows.

Attempts on hold so far, each on its own database: a 20 ps margin at global routing (grt-4, 4,914 buffers, setup lost), hold swaps one flavour slower in the ECO (run10: one swap, no gain, since these paths hold no swappable cell), and delay cells with the block routed again (run10, the misses above).

What was not run
----------------

The function groups were not run on run10's netlists (gate-level simulation of the final netlist included). The decks ran on the windows that the command draws (238 of 1,189), as it does by default.

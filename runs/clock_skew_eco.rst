Clock skew ECO
==============

The routed database of run11 met every sign-off check, but the project's clock report read 104.8 ps of core_clk skew at SS and 92.9 ps at FF against the 80 ps that the requirements set. Four clock trees had been built before it, and each new tree costs a full route. This record covers the ECO stage ``5_2_skew`` that now runs between the flavour swaps and the hold ECO on the routed database.

Cause
-----

The late arrivals of run11's balanced tree (14,698 clock pins, ``scripts/clock_report.tcl`` at SS on ``6_final`` with its SPEF) fall into a narrow body and a few outlying branches. Only three leaf drivers lay outside the best 80 ps window:

.. list-table::
   :header-rows: 1

   * - leaf driver
     - sinks
     - SS late arrival
     - FF late arrival
   * - ``_139069__clone4`` (ICGx4, SLVT, on the arm's second level)
     - 12
     - 241.7 ps
     - 164.4 ps
   * - ``clkbuf_leaf_6_core_clk_upper_leg_clk_regs``
     - 30
     - 256.7 to 259.9 ps
     - 176.3 to 179.3 ps
   * - ``clkbuf_leaf_48_core_clk_lower_leg_clk_regs``
     - 30
     - 335.2 to 346.5 ps
     - 245.7 to 257.3 ps

Past these, 159 pins lay below 266.5 ps at SS. The early ones hang on the arm and the upper leg, whose trees are shorter than the lower leg's. The latest leaf is as fast as its siblings at its output (332.4 ps against 332.8 ps for leaf 47), and its net's routing spreads its sinks over 14 ps, so it could be moved only by routing it again.

Fix
---

Every clock buffer and gate of the tree is SLVT, and the LVT and RVT flavours of each cell share its footprint and pins. A slower flavour over an early branch therefore delays that branch without touching a wire, and the extracted parasitics of ``5_2_eco`` stay valid for the stage's own timing. ``flow/lib/eco_skew.tcl`` runs one corner a session, since with two corners loaded a pin's arrival is the later of both:

#. At SS, the window is the latest arrival less 74 ps (the 80 ps limit less 6 ps). Clock cells over sinks below the window are tried in order of the early sinks that they cover, the cell nearest the root first. A swap is kept if it leaves fewer sinks below the window or at least 1 ps less time missing in all, no later latest arrival, no sink clock slew over 58 ps and setup no lower than 6 ps (or the slack before the stage, if lower).
#. At FF, the same with the FF window, and a swap is tried only where the SS arrivals below the cell, raised by 1.6 times its FF change, stay under the SS latest arrival.
#. At SS again, the fast pass's swaps are kept one at a time where the SS latest arrival and setup allow them. Refused cells are left alone by the next fast pass, and fast and verify passes run twice.

``flow/lib/eco_apply.tcl`` then applies the swap list to the routed database as the earlier flavour swaps are applied. The hold ECO that follows repairs the hold paths that the later branches shorten, in both modes.

The setup floor is the binding limit. Delaying the upper leg by one more flavour step took setup to -1.0 ps, because the cyclic-prefix tracker launches from the upper leg and captures in the lower leg, the latest branch:

::

   Startpoint: g_axc[1].g_tech[0].u_cp_tracker.phase[1]$_SDFF_PN0_
   Endpoint: g_axc[1].g_tech[0].u_cp_tracker.sum_real[25]$_SDFFE_PP0P_
    143.8 ^ core_clk_upper_leg/Y (BUFx24_ASAP7_75t_R)
    291.0 ^ g_axc[1].g_tech[0].u_cp_tracker.phase[1]$_SDFF_PN0_/CLK
   -0.97 slack (VIOLATED)

Trials on run11's database
--------------------------

The stage was tried on run11's ``5_2_eco`` with its SPEF. The figures are the stage's own, taken at the end of each pass.

.. list-table::
   :header-rows: 1

   * - setting
     - swaps
     - SS skew
     - FF skew
     - SS setup
   * - before the stage
     - 0
     - 104.8 ps
     - 92.9 ps
     - 9.8 ps
   * - slow pass only, 5 ps inside the limit, setup floor 8 ps
     - 20
     - 73.6 ps
     - 79.7 ps
     - 8.5 ps
   * - slow pass only, 9 ps inside the limit, setup floor 8 ps
     - 20
     - 73.4 ps
     - 79.9 ps
     - 8.3 ps
   * - fast pass with no SS check
     - 23
     - 71.1 ps
     - 73.9 ps
     - -1.1 ps
   * - all five passes, 6 ps inside, setup floor 6 ps (the stage as committed)
     - 23
     - 78.1 ps
     - 75.3 ps before the last swap
     - 7.2 ps

The fast pass with no SS check is the reason for the verify pass. The latest arrival stays at 348.4 ps in every trial, under the 350 ps insertion limit.

Run12
-----

Run12 is run11's build, copied and brought to commit 92e0ece, so that ``make NUM_CORES=8 build/dss_slice/6_final.gds`` started at ``5_2_skew`` and reused every earlier stage. The stage repeated the trial exactly (23 swaps, 78.0 ps at SS at its end, setup 7.2 ps). The hold ECO then put 39 delay cells into func mode (33 endpoints under its 6 ps margin at the start, worst -11.4 ps, against none in run11) and 4 into shift mode, and 84 nets were routed again in 22 minutes with 0 violations. The final database has 104,651 cells. The flow's slack after the ECO routing is +7.1 ps setup and +6.1 ps hold.

``make clock-report`` on run12's final database with its SPEF:

.. code-block:: text

   FIGURE core_clk_insertion                     346.4 ps  limit  350.0  pass
   FIGURE core_clk_skew                           78.1 ps  limit   80.0  pass
   CLOCK REPORT PASS SS 6_final
   FIGURE core_clk_insertion                     257.3 ps  limit  350.0  pass
   FIGURE core_clk_skew                           75.3 ps  limit   80.0  pass
   CLOCK REPORT PASS FF 6_final

.. list-table::
   :header-rows: 1

   * - figure
     - run11
     - run12
   * - core_clk skew, SS
     - 104.8 ps (miss)
     - 78.1 ps
   * - core_clk skew, FF
     - 92.9 ps (miss)
     - 75.3 ps
   * - core_clk insertion, SS
     - 346.5 ps
     - 346.4 ps
   * - rx_fclk skew, SS
     - 76.1 ps
     - 76.1 ps
   * - flow setup slack, SS
     - +9.8 ps
     - +7.1 ps
   * - func hold delay cells
     - 0
     - 39

.. figure:: images/routed_run12.png
   :width: 100%

   Routed layout of run12 (``make routed-image`` on its final GDS). The skew ECO changed no wire, and the hold ECO's 43 delay cells and their nets are too small to show at this scale.

Timing sign-off of run12
------------------------

``signoff run signoff/dss_slice.toml --only timing`` (8 jobs, its own output folder) ran on run12 and passed every check of the group in 30 minutes:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 1183 s
   PASS  electrical   13 of 13 items passed, 1184 s
   PASS  slack        39 of 39 items passed, 1185 s
   PASS  corners      11 of 11 items passed, 1185 s
   PASS  clocks       10 of 10 items passed, 1774 s
   PASS  constrained  19 of 19 items passed, 1774 s
   PASS  sdc          24 of 24 items passed, 1774 s
   figures: period_ns=0.9042 setup_slack_ns=0.007139 hold_slack_ns=0.005915 timed_endpoints=65915 ...
   SIGNOFF PARTIAL dss_slice (not signed off): 8 passed; not run: lock, design, bench, ...

Worst slack by the command's own timing: setup +7.1 ps (func, SS, ``u_rb_classifier.u_gold_sequence.product[16]``), hold +5.9 ps at FF. The clocks check, which holds the port registers to their mean arrival and the sinks' clock slew, passes with the slower flavours.

Status
------

Run12 has been through the sign-off command's timing checks only, not through ``make signoff``, so placement, routing, DRC, LVS, power, IR drop, gate-level simulation and the rest were not run on it. Until a full ``make signoff`` with the stage passes, the skew row stays in signoff/pending with run12's figures, and release 1.0 remains run11 without the stage.

Transmit lane timing in the flow
================================

Every stage report of run12 from placement on gave the transmit lanes as the worst paths of the block, while sign-off timed them with a few ps to spare. The flow's timing repair after the tree and at global routing worked on these figures.

.. list-table::
   :header-rows: 1

   * - report
     - tx_data setup
     - tx_data hold
   * - ``5_1_grt`` (flow, both corners in one session)
     - -112.1 ps
     - -105.8 ps
   * - sign-off on ``6_final``, SS
     - +8.6 ps
     - +8.0 ps

Cause
-----

The lanes are checked against tx_fclk, a clock generated on its output pin from core_clk, whose source latency runs from core_clk through the tree's transmit tap, the divider flip-flop and the pin's inverter and buffer. The flow's stage sessions load the slow and fast corners together. In such a session OpenSTA keeps one source latency path for each edge and early or late side of a generated clock, taken over both corners, so the setup check at SS sets slow data against the fast corner's tx_fclk edge, and the hold check at FF sets fast data against the slow edge. ``report_checks -to tx_data[0] -format full_clock_expanded`` on run12's ``5_1_grt.odb``, the capture side of the setup path at corner slow::

   0.71    0.71 ^ core_clk (in)
  51.21   79.09 ^ tx_clock_leaf_tap/Y (BUFx12f_ASAP7_75t_L)
  13.65  137.90 v output24437/Y (BUFx4f_ASAP7_75t_R)
   0.39  138.28 v tx_fclk (out)
   0.00  108.28   clock reconvergence pessimism

and the same check with the slow corner alone::

  64.96  113.87 ^ tx_clock_leaf_tap/Y (BUFx12f_ASAP7_75t_L)
   0.39  237.91 v tx_fclk (out)
  21.46  229.37   clock reconvergence pessimism
          8.96   slack (MET)

The launch side is the same in both (135.33 ps at the leaf tap, 270.41 ps at tx_data[0]). The capture edge comes 99.6 ps early, and the 21.5 ps of reconvergence credit on the shared tap is lost, since the two sides come from different corners. The same constraints with the slow corner alone give sign-off's figure, so the order in which the clocks are made propagated is not the cause. A session with a timing mode for each corner keeps the two latencies apart, but this OpenROAD then timed only the fast corner's mode. Before the tree the clocks are ideal and tx_fclk has no divider delay at all, which gave the -106.9 ps of ``3_place``.

Fix
---

The flow leaves the lanes out of every session that times them wrongly, that is, before the tree and wherever both corners are loaded (``hold_back_forwarded_lanes``, a false path to ``tx_data[0]`` and ``tx_data[1]``). The sign-off constraints are unchanged. The lane cells are held after placement anyway, so repair had nothing to gain on them. The stage reports of ``4_cts``, ``5_1_grt`` and ``6_final`` time the lanes in one session for each corner (``flow/lib/lane_slack.tcl``), write those paths to ``STAGE_tx_CORNER.rpt``, and take the worse of both results for the stage's setup and hold figures. ``4_cts_tx.rpt`` is replaced by these reports.

Results
-------

The changed scripts were run as report sessions on run12's databases. No stage was built again.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS before
     - setup WNS after
     - hold WNS before
     - hold WNS after
     - tx setup, SS / FF
     - tx hold, SS / FF
   * - ``4_cts``
     - -111.1 ps
     - -7.5 ps
     - -104.3 ps
     - -4.9 ps
     - 9.0 / 14.2 ps
     - 8.0 / 29.3 ps
   * - ``5_1_grt``
     - -112.1 ps
     - -2.1 ps
     - -105.8 ps
     - 4.1 ps
     - 9.0 / 14.1 ps
     - 7.2 / 28.8 ps
   * - ``6_final``
     - -102.6 ps
     - 7.1 ps
     - -95.3 ps
     - 6.1 ps
     - 8.6 / 14.0 ps
     - 8.0 / 29.3 ps
   * - sign-off on ``6_final``
     -
     -
     -
     -
     - 8.6 / 14.0 ps
     - 8.0 / 29.3 ps

The worst paths of the other groups (core_clk, rx_fclk and the scan output's path delay) are the same endpoints with the same slack as before at each stage. Setup TNS at ``5_1_grt`` goes from -235.7 to -11.6 ps, and at ``4_cts`` from -231.5 to -9.3 ps.

The ECO stages already pick core_clk and rx_fclk paths only. Each stage report now opens the saved database twice more, which adds a few minutes.

In run13
--------

Run13 (a clean checkout of 7df06e0 through ``make signoff``, runs/signoff_run13.rst) is the first build with the lanes held out from placement on. Placement moved with it (92,477 cells against run11's 92,462), and its first attempt showed that the clock spine's buffers had been placed by their corner point alone (runs/signoff_run13.rst, "The first attempt"). The stage reports:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - tx setup / hold at SS
   * - ``4_cts``
     - -1.8 ps
     - -11.9 ps
     - 9.0 / 8.0 ps
   * - ``5_1_grt``
     - -1.8 ps
     - 7.1 ps
     - 8.9 / 7.1 ps
   * - ``6_final``
     - 9.6 ps
     - 7.0 ps
     - 9.6 / 7.2 ps
   * - sign-off on ``6_final``, SS
     - 9.6 ps
     - 7.2 ps
     - 9.6 / 7.2 ps

The final report's lanes equal sign-off's at SS to 0.1 ps.

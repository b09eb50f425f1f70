Per-lane skew report
====================

.. written by scripts/lane_skew_report.py from build/reports/clock_SS.log and clock_FF.log; do not edit

The figures come from ``make clock-report`` (scripts/clock_report.tcl) on the final database of run13 (commit 7df06e0), with the parasitics extracted from its layout, one corner a session. For each receive lane the data delay is taken from the pin to the capture flip-flop's D input, and the capture clock's insertion from the rx_fclk pin to its clock pin. For each transmit lane the clock-to-pin delay of the lane is compared with that of tx_fclk at its pin. The limit on every lane is 50 ps.

Receive lanes
-------------

.. list-table::
   :header-rows: 1

   * - lane
     - capture flip-flop
     - data, SS
     - clock, SS
     - data - clock, SS
     - data, FF
     - clock, FF
     - data - clock, FF
   * - ``rx_data[0]``
     - fall_bit
     - 52.6 ps
     - 65.3 ps
     - -12.7 ps
     - 26.2 ps
     - 37.2 ps
     - -11.0 ps
   * - ``rx_data[0]``
     - rise_bit
     - 52.6 ps
     - 61.2 ps
     - -8.6 ps
     - 26.3 ps
     - 35.4 ps
     - -9.1 ps
   * - ``rx_data[1]``
     - fall_bit
     - 52.8 ps
     - 65.1 ps
     - -12.2 ps
     - 26.4 ps
     - 37.0 ps
     - -10.6 ps
   * - ``rx_data[1]``
     - rise_bit
     - 52.9 ps
     - 61.0 ps
     - -8.1 ps
     - 26.4 ps
     - 35.2 ps
     - -8.8 ps
   * - ``rx_data[2]``
     - fall_bit
     - 54.0 ps
     - 65.5 ps
     - -11.4 ps
     - 26.9 ps
     - 37.4 ps
     - -10.5 ps
   * - ``rx_data[2]``
     - rise_bit
     - 54.1 ps
     - 61.2 ps
     - -7.1 ps
     - 27.0 ps
     - 35.4 ps
     - -8.4 ps
   * - ``rx_data[3]``
     - fall_bit
     - 53.1 ps
     - 65.8 ps
     - -12.6 ps
     - 26.5 ps
     - 37.6 ps
     - -11.1 ps
   * - ``rx_data[3]``
     - rise_bit
     - 53.2 ps
     - 61.8 ps
     - -8.6 ps
     - 26.5 ps
     - 36.0 ps
     - -9.5 ps
   * - ``rx_ctrl``
     - fall_bit
     - 52.8 ps
     - 64.5 ps
     - -11.7 ps
     - 26.4 ps
     - 36.4 ps
     - -10.0 ps
   * - ``rx_ctrl``
     - rise_bit
     - 52.9 ps
     - 60.5 ps
     - -7.6 ps
     - 26.4 ps
     - 34.7 ps
     - -8.3 ps

Transmit lanes
--------------

.. list-table::
   :header-rows: 1

   * - lane
     - lane at pin, SS
     - tx_fclk at pin, SS
     - tx_fclk - lane, SS
     - lane at pin, FF
     - tx_fclk at pin, FF
     - tx_fclk - lane, FF
   * - ``tx_data[0]``
     - 244.4 ps
     - 257.1 ps
     - 12.7 ps
     - 138.0 ps
     - 142.1 ps
     - 4.1 ps
   * - ``tx_data[1]``
     - 244.6 ps
     - 257.1 ps
     - 12.5 ps
     - 138.1 ps
     - 142.1 ps
     - 4.0 ps

Clock insertion
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - SS
     - FF
   * - rx_capture_insertion
     - 350 ps
     - 61.8 ps
     - 36.0 ps
   * - rx_capture_skew
     - 80 ps
     - 1.4 ps
     - 1.4 ps
   * - rx_fclk_insertion
     - 350 ps
     - 276.7 ps
     - 209.9 ps
   * - rx_fclk_skew
     - 80 ps
     - 74.1 ps
     - 64.9 ps
   * - tx_fclk_insertion
     - 420 ps
     - 257.1 ps
     - 142.1 ps
   * - core_clk_insertion
     - 350 ps
     - 339.2 ps
     - 253.3 ps
   * - core_clk_skew
     - 80 ps
     - 72.5 ps
     - 73.2 ps

Every lane is within its limit at both corners. The report ends in CLOCK REPORT PASS at SS and PASS at FF.

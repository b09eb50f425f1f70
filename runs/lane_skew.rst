Per-lane skew report
====================

.. written by scripts/lane_skew_report.py from build/reports/clock_SS.log and clock_FF.log; do not edit

The figures come from ``make clock-report`` (scripts/clock_report.tcl) on the final database of run17 (commit 975ad7a), with the parasitics extracted from its layout, one corner a session. For each receive lane the data delay is taken from the pin to the capture flip-flop's D input, and the capture clock's insertion from the rx_fclk pin to its clock pin. For each transmit lane the clock-to-pin delay of the lane is compared with that of tx_fclk at its pin. The limit on every lane is 50 ps.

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
     - 52.7 ps
     - 67.4 ps
     - -14.7 ps
     - 26.3 ps
     - 38.5 ps
     - -12.2 ps
   * - ``rx_data[0]``
     - rise_bit
     - 52.7 ps
     - 63.0 ps
     - -10.3 ps
     - 26.3 ps
     - 36.4 ps
     - -10.1 ps
   * - ``rx_data[1]``
     - fall_bit
     - 52.9 ps
     - 66.9 ps
     - -14.1 ps
     - 26.4 ps
     - 38.1 ps
     - -11.7 ps
   * - ``rx_data[1]``
     - rise_bit
     - 52.9 ps
     - 62.6 ps
     - -9.7 ps
     - 26.4 ps
     - 36.1 ps
     - -9.6 ps
   * - ``rx_data[2]``
     - fall_bit
     - 52.9 ps
     - 66.9 ps
     - -14.1 ps
     - 26.4 ps
     - 38.1 ps
     - -11.7 ps
   * - ``rx_data[2]``
     - rise_bit
     - 52.9 ps
     - 62.6 ps
     - -9.7 ps
     - 26.4 ps
     - 36.0 ps
     - -9.6 ps
   * - ``rx_data[3]``
     - fall_bit
     - 53.4 ps
     - 67.2 ps
     - -13.8 ps
     - 26.6 ps
     - 38.3 ps
     - -11.7 ps
   * - ``rx_data[3]``
     - rise_bit
     - 53.4 ps
     - 62.9 ps
     - -9.4 ps
     - 26.7 ps
     - 36.3 ps
     - -9.6 ps
   * - ``rx_ctrl``
     - fall_bit
     - 52.3 ps
     - 66.4 ps
     - -14.1 ps
     - 26.1 ps
     - 37.5 ps
     - -11.4 ps
   * - ``rx_ctrl``
     - rise_bit
     - 52.3 ps
     - 62.0 ps
     - -9.7 ps
     - 26.1 ps
     - 35.4 ps
     - -9.2 ps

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
     - 250.4 ps
     - 262.4 ps
     - 12.0 ps
     - 143.4 ps
     - 147.1 ps
     - 3.7 ps
   * - ``tx_data[1]``
     - 251.2 ps
     - 262.4 ps
     - 11.2 ps
     - 143.8 ps
     - 147.1 ps
     - 3.3 ps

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
     - 63.0 ps
     - 36.5 ps
   * - rx_capture_skew
     - 80 ps
     - 1.1 ps
     - 1.1 ps
   * - rx_fclk_insertion
     - 350 ps
     - 262.0 ps
     - 187.4 ps
   * - rx_fclk_skew
     - 80 ps
     - 55.4 ps
     - 41.9 ps
   * - tx_fclk_insertion
     - 420 ps
     - 262.4 ps
     - 147.1 ps
   * - core_clk_insertion
     - 350 ps
     - 340.6 ps
     - 260.2 ps
   * - core_clk_skew
     - 80 ps
     - 76.3 ps
     - 78.4 ps

Every lane is within its limit at both corners. The report ends in CLOCK REPORT PASS at SS and PASS at FF.

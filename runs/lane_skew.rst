Per-lane skew report
====================

The figures come from ``make clock-report`` (scripts/clock_report.tcl) on the final database of run10 (commit 6d799ca), with the parasitics extracted from its layout, one corner a session. For each receive lane the data delay is taken from the pin to the capture flip-flop's D input, and the capture clock's insertion from the rx_fclk pin to its clock pin. For each transmit lane the clock-to-pin delay of the lane is compared with that of tx_fclk at its pin. The limit on every lane is 50 ps.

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
     - 52.5 ps
     - 65.7 ps
     - -13.1 ps
     - 26.2 ps
     - 37.4 ps
     - -11.2 ps
   * - ``rx_data[0]``
     - rise_bit
     - 52.6 ps
     - 61.5 ps
     - -8.9 ps
     - 26.3 ps
     - 35.6 ps
     - -9.3 ps
   * - ``rx_data[1]``
     - fall_bit
     - 52.5 ps
     - 65.4 ps
     - -12.9 ps
     - 26.2 ps
     - 37.2 ps
     - -11.0 ps
   * - ``rx_data[1]``
     - rise_bit
     - 52.6 ps
     - 61.3 ps
     - -8.7 ps
     - 26.3 ps
     - 35.3 ps
     - -9.1 ps
   * - ``rx_data[2]``
     - fall_bit
     - 53.4 ps
     - 65.9 ps
     - -12.5 ps
     - 26.6 ps
     - 37.6 ps
     - -11.0 ps
   * - ``rx_data[2]``
     - rise_bit
     - 53.4 ps
     - 61.5 ps
     - -8.1 ps
     - 26.7 ps
     - 35.6 ps
     - -8.9 ps
   * - ``rx_data[3]``
     - fall_bit
     - 53.1 ps
     - 66.2 ps
     - -13.1 ps
     - 26.5 ps
     - 37.9 ps
     - -11.4 ps
   * - ``rx_data[3]``
     - rise_bit
     - 53.1 ps
     - 62.1 ps
     - -9.0 ps
     - 26.5 ps
     - 36.1 ps
     - -9.6 ps
   * - ``rx_ctrl``
     - fall_bit
     - 53.8 ps
     - 65.1 ps
     - -11.3 ps
     - 26.8 ps
     - 36.8 ps
     - -10.0 ps
   * - ``rx_ctrl``
     - rise_bit
     - 53.8 ps
     - 60.9 ps
     - -7.1 ps
     - 26.8 ps
     - 34.9 ps
     - -8.1 ps

Transmit lanes
--------------

.. list-table::
   :header-rows: 1

   * - lane
     - lane, SS
     - tx_fclk, SS
     - tx_fclk after the lane, SS
     - lane, FF
     - tx_fclk, FF
     - tx_fclk after the lane, FF
   * - ``tx_data[1]``
     - 244.3 ps
     - 254.7 ps
     - 10.4 ps
     - 137.7 ps
     - 140.7 ps
     - 3.0 ps
   * - ``tx_data[0]``
     - 242.9 ps
     - 254.7 ps
     - 11.8 ps
     - 137.1 ps
     - 140.7 ps
     - 3.6 ps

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
     - 62.1 ps
     - 36.1 ps
   * - rx_capture_skew
     - 80 ps
     - 1.2 ps
     - 1.2 ps
   * - rx_fclk_insertion
     - 350 ps
     - 271.1 ps
     - 205.3 ps
   * - rx_fclk_skew
     - 80 ps
     - 72.2 ps
     - 63.9 ps
   * - tx_fclk_insertion
     - 420 ps
     - 254.7 ps
     - 140.7 ps
   * - core_clk_insertion
     - 350 ps
     - 342.3 ps
     - 252.4 ps
   * - core_clk_skew
     - 80 ps
     - 103.5 ps
     - 90.5 ps

Every lane is within its limit at both corners. The core_clk skew (103.5 ps at SS, 90.5 ps at FF) is over its 80 ps limit, and the report therefore ends in CLOCK REPORT FAIL at both corners.

Per-lane skew report
====================

.. written by scripts/lane_skew_report.py from build/reports/clock_SS.log and clock_FF.log; do not edit

The figures come from ``make clock-report`` (scripts/clock_report.tcl) on the final database of run14 (commit a361af9), with the parasitics extracted from its layout, one corner a session. For each receive lane the data delay is taken from the pin to the capture flip-flop's D input, and the capture clock's insertion from the rx_fclk pin to its clock pin. For each transmit lane the clock-to-pin delay of the lane is compared with that of tx_fclk at its pin. The limit on every lane is 50 ps.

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
     - 52.8 ps
     - 65.7 ps
     - -12.9 ps
     - 26.4 ps
     - 37.6 ps
     - -11.2 ps
   * - ``rx_data[0]``
     - rise_bit
     - 52.9 ps
     - 61.8 ps
     - -8.9 ps
     - 26.4 ps
     - 36.0 ps
     - -9.5 ps
   * - ``rx_data[1]``
     - fall_bit
     - 52.9 ps
     - 65.4 ps
     - -12.5 ps
     - 26.4 ps
     - 37.3 ps
     - -10.9 ps
   * - ``rx_data[1]``
     - rise_bit
     - 52.9 ps
     - 61.3 ps
     - -8.4 ps
     - 26.4 ps
     - 35.5 ps
     - -9.0 ps
   * - ``rx_data[2]``
     - fall_bit
     - 53.3 ps
     - 65.3 ps
     - -12.0 ps
     - 26.5 ps
     - 37.2 ps
     - -10.6 ps
   * - ``rx_data[2]``
     - rise_bit
     - 53.4 ps
     - 61.2 ps
     - -7.8 ps
     - 26.6 ps
     - 35.4 ps
     - -8.8 ps
   * - ``rx_data[3]``
     - fall_bit
     - 53.4 ps
     - 65.6 ps
     - -12.2 ps
     - 26.6 ps
     - 37.5 ps
     - -10.8 ps
   * - ``rx_data[3]``
     - rise_bit
     - 53.4 ps
     - 61.5 ps
     - -8.1 ps
     - 26.6 ps
     - 35.7 ps
     - -9.1 ps
   * - ``rx_ctrl``
     - fall_bit
     - 53.6 ps
     - 64.8 ps
     - -11.2 ps
     - 26.7 ps
     - 36.7 ps
     - -10.0 ps
   * - ``rx_ctrl``
     - rise_bit
     - 53.6 ps
     - 60.7 ps
     - -7.0 ps
     - 26.8 ps
     - 34.8 ps
     - -8.1 ps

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
     - 251.1 ps
     - 262.9 ps
     - 11.8 ps
     - 143.9 ps
     - 147.5 ps
     - 3.6 ps
   * - ``tx_data[1]``
     - 251.1 ps
     - 262.9 ps
     - 11.8 ps
     - 143.8 ps
     - 147.5 ps
     - 3.7 ps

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
     - 1.1 ps
     - 1.2 ps
   * - rx_fclk_insertion
     - 350 ps
     - 264.1 ps
     - 185.3 ps
   * - rx_fclk_skew
     - 80 ps
     - 58.6 ps
     - 43.5 ps
   * - tx_fclk_insertion
     - 420 ps
     - 262.9 ps
     - 147.5 ps
   * - core_clk_insertion
     - 350 ps
     - 337.9 ps
     - 250.4 ps
   * - core_clk_skew
     - 80 ps
     - 72.2 ps
     - 73.3 ps

Every lane is within its limit at both corners. The report ends in CLOCK REPORT PASS at SS and PASS at FF.

Placement on the L floorplan
============================

.. image:: images/place.png
   :width: 600

The slice was placed on the bounding box W 401.2 um by H 286.7 um, with a hard placement blockage and routing obstructions from M1 to M9 over the PHY notch (the lower-left quarter, brown). The eight symbol buffers stand across the top of the right leg with their pins facing four channels of 6.67 um. The FFT delay and twiddle macros run left along the top edge of the arm, the metrics macro sits on the arm's lower side, and the two occupancy maps stand at the right edge of the leg.

Run place-1 used RVT cells only and missed core_clk setup by 192 ps with 72 ns of TNS. The paths ran through the FFT butterflies and multipliers and the sym_buffer address paths into the SRAMs. Run place-2 repaired with LVT and SLVT cells chosen by slack (SLVT 2.1% of cells against the limit of 25%), which left these endpoints, on ideal clocks at SS with 5% OCV and 30 ps uncertainty::

    max_delay/setup group core_clk
    u_fft_sched.out_data[1]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R)  833.82  840.89   -7.07 (VIOLATED)
    u_fft_engine.g_stage[5].g_table.u_rotator.u_multiplier.g_part[0].partial[21]$_DFF_P_/D  832.21  835.57   -3.36 (VIOLATED)
    max_delay/setup group rx_fclk
    u_lane_rx.u_capture.rise_bit[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1944.16 1976.35  -32.19 (VIOLATED)
    max_delay/setup group tx_fclk
    tx_data[1] (output)                   924.20 1032.60 -108.40 (VIOLATED)

A later run of the same scripts gave -20.5 ps on core_clk at a symbol buffer SRAM address pin. The TX and RX port paths are judged only after the clock trees: before the tree, tx_fclk has no latency at its pin and the capture flip-flops have no clock insertion, so their figures here are not meaningful.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - cells
     - 84,081
     - 82,799
   * - setup WNS (ps)
     - -192.4
     - -112.1 (core_clk -20.5)
   * - setup TNS (ps)
     - -71,795.8
     - -470.2
   * - hold WNS (ps)
     - +22.2
     - +13.6
   * - SLVT share
     - 0%
     - 2.1%
   * - utilization over the L
     - 55.6%
     - 55.4%

The floorplan and scan check (scripts/check_floorplan.tcl) passes on place-2 and fails, as it must, on a copy with tx_fclk moved to the top edge. ``signoff run --early`` on place-2 passes lock, placement (taps), exceptions, constrained and sdc.

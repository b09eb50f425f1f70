Integration
===========

The slice is one hard block, ``dss_slice``, with an L-shaped outline around the die-to-die PHY. The chip carries four slices, one for each 4T4R radio under test. Each slice takes its receive lanes from the PHY on the inner edge of the notch, returns occupancy frames on two transmit lanes with a forwarded clock on the same edge, and takes its core clock, reset, timebase, status and scan ports on the top edge. It is handed over as GDS, a LEF abstract, Liberty boundary models at SS and FF, the final netlist with its parasitics, and constraints for each mode.

Placement and orientation
-------------------------

The bounding box is W by H with W = 1.4 H. The PHY hard macro, pinned to the die edge, takes the lower-left quarter of the box, so the slice is the box less a notch of W/2 by H/2.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Outline
     - Value
   * - width W
     - 401.328 µm
   * - height H
     - 286.740 µm
   * - notch for the PHY, from the origin
     - 200.664 µm by 143.370 µm
   * - bounding box
     - 115,077 µm²
   * - L
     - 86,308 µm²

In R0 the notch is at the lower left, and its vertical inner edge at x = 200.664 µm faces the PHY. Nothing of the slice lies in the notch on any layer from M1 to M9, so the PHY and its wiring may use the whole notch. The abstract allows the mirrored orientations (``SYMMETRY X Y``), which keep the pin order along each edge. Rotations by 90 degrees are not allowed, because the lane pins are on M4 and the top pins on M5 in their preferred directions.

The abstract states the L outline as an ``OVERLAP`` obstruction. The installed ASAP7 technology LEF has its ``OVERLAP`` layer commented out, so the chip's technology LEF must define that layer (``LAYER OVERLAP TYPE OVERLAP ; END OVERLAP``) before the abstract is read. Otherwise the reader drops the outline with a warning and sees only the bounding box.

Pins
----

The lane pins are on M4 on the notch's vertical inner edge, 4.8 µm apart, the highest 6 µm below the bend. Every other signal pin is on M5 on the top edge at a pitch of 1.44 µm. ``core_clk`` and ``core_rst_n`` are above the bend, the scan group is over the arm and the timebase and status group is over the leg. The lane order along the notch edge, from top to bottom, is the one agreed with the PHY: ``tx_data[1]``, ``tx_fclk``, ``tx_data[0]``, ``rx_rst_n``, ``rx_data[3]``, ``rx_data[2]``, ``rx_fclk``, ``rx_ctrl``, ``rx_data[1]``, ``rx_data[0]``. ``rx_fclk`` sits in the middle of the receive lanes and ``tx_fclk`` between its two lanes.

The pin, scan and supply tables of this document are written from the database by ``make pin-table`` (``flow/lib/views_tables.tcl``), and the feed points from the sign-off configuration. Pins are placed in the floorplan and do not move in later stages. The table gives every signal pin in R0, with the centre of its shape. The order counts from the top of the notch edge and from the left end of the top edge.

.. table pin: written by flow/lib/views_tables.tcl from 6_final.odb

.. list-table::
   :header-rows: 1
   :widths: 12 7 26 9 7 11 11 17

   * - Side
     - Order
     - Pin
     - Direction
     - Layer
     - x (µm)
     - y (µm)
     - Shape (µm)
   * - notch edge
     - 1
     - ``tx_data[1]``
     - output
     - M4
     - 200.864
     - 137.388
     - 0.400 x 0.024
   * - notch edge
     - 2
     - ``tx_fclk``
     - output
     - M4
     - 200.864
     - 132.588
     - 0.400 x 0.024
   * - notch edge
     - 3
     - ``tx_data[0]``
     - output
     - M4
     - 200.864
     - 127.788
     - 0.400 x 0.024
   * - notch edge
     - 4
     - ``rx_rst_n``
     - input
     - M4
     - 200.864
     - 122.988
     - 0.400 x 0.024
   * - notch edge
     - 5
     - ``rx_data[3]``
     - input
     - M4
     - 200.864
     - 118.188
     - 0.400 x 0.024
   * - notch edge
     - 6
     - ``rx_data[2]``
     - input
     - M4
     - 200.864
     - 113.388
     - 0.400 x 0.024
   * - notch edge
     - 7
     - ``rx_fclk``
     - input
     - M4
     - 200.864
     - 108.588
     - 0.400 x 0.024
   * - notch edge
     - 8
     - ``rx_ctrl``
     - input
     - M4
     - 200.864
     - 103.788
     - 0.400 x 0.024
   * - notch edge
     - 9
     - ``rx_data[1]``
     - input
     - M4
     - 200.864
     - 98.988
     - 0.400 x 0.024
   * - notch edge
     - 10
     - ``rx_data[0]``
     - input
     - M4
     - 200.864
     - 94.188
     - 0.400 x 0.024
   * - top edge
     - 1
     - ``scan_out[0]``
     - output
     - M5
     - 168.972
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 2
     - ``scan_out[1]``
     - output
     - M5
     - 170.412
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 3
     - ``scan_out[2]``
     - output
     - M5
     - 171.852
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 4
     - ``scan_out[3]``
     - output
     - M5
     - 173.292
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 5
     - ``scan_out[4]``
     - output
     - M5
     - 174.732
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 6
     - ``scan_out[5]``
     - output
     - M5
     - 176.172
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 7
     - ``scan_out[6]``
     - output
     - M5
     - 177.612
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 8
     - ``scan_out[7]``
     - output
     - M5
     - 179.052
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 9
     - ``scan_in[0]``
     - input
     - M5
     - 180.492
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 10
     - ``scan_in[1]``
     - input
     - M5
     - 181.932
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 11
     - ``scan_in[2]``
     - input
     - M5
     - 183.372
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 12
     - ``scan_in[3]``
     - input
     - M5
     - 184.812
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 13
     - ``scan_in[4]``
     - input
     - M5
     - 186.252
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 14
     - ``scan_in[5]``
     - input
     - M5
     - 187.692
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 15
     - ``scan_in[6]``
     - input
     - M5
     - 189.132
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 16
     - ``scan_in[7]``
     - input
     - M5
     - 190.572
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 17
     - ``test_mode``
     - input
     - M5
     - 192.012
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 18
     - ``scan_en``
     - input
     - M5
     - 193.452
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 19
     - ``scan_clk``
     - input
     - M5
     - 194.892
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 20
     - ``core_clk``
     - input
     - M5
     - 200.652
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 21
     - ``core_rst_n``
     - input
     - M5
     - 202.092
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 22
     - ``time_strobe``
     - input
     - M5
     - 206.412
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 23
     - ``time_count[31]``
     - input
     - M5
     - 207.852
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 24
     - ``time_count[30]``
     - input
     - M5
     - 209.292
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 25
     - ``time_count[29]``
     - input
     - M5
     - 210.732
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 26
     - ``time_count[28]``
     - input
     - M5
     - 212.172
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 27
     - ``time_count[27]``
     - input
     - M5
     - 213.612
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 28
     - ``time_count[26]``
     - input
     - M5
     - 215.052
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 29
     - ``time_count[25]``
     - input
     - M5
     - 216.492
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 30
     - ``time_count[24]``
     - input
     - M5
     - 217.932
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 31
     - ``time_count[23]``
     - input
     - M5
     - 219.372
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 32
     - ``time_count[22]``
     - input
     - M5
     - 220.812
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 33
     - ``time_count[21]``
     - input
     - M5
     - 222.252
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 34
     - ``time_count[20]``
     - input
     - M5
     - 223.692
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 35
     - ``time_count[19]``
     - input
     - M5
     - 225.132
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 36
     - ``time_count[18]``
     - input
     - M5
     - 226.572
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 37
     - ``time_count[17]``
     - input
     - M5
     - 228.012
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 38
     - ``time_count[16]``
     - input
     - M5
     - 229.452
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 39
     - ``time_count[15]``
     - input
     - M5
     - 230.892
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 40
     - ``time_count[14]``
     - input
     - M5
     - 232.332
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 41
     - ``time_count[13]``
     - input
     - M5
     - 233.772
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 42
     - ``time_count[12]``
     - input
     - M5
     - 235.212
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 43
     - ``time_count[11]``
     - input
     - M5
     - 236.652
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 44
     - ``time_count[10]``
     - input
     - M5
     - 238.092
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 45
     - ``time_count[9]``
     - input
     - M5
     - 239.532
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 46
     - ``time_count[8]``
     - input
     - M5
     - 240.972
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 47
     - ``time_count[7]``
     - input
     - M5
     - 242.412
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 48
     - ``time_count[6]``
     - input
     - M5
     - 243.852
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 49
     - ``time_count[5]``
     - input
     - M5
     - 245.292
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 50
     - ``time_count[4]``
     - input
     - M5
     - 246.732
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 51
     - ``time_count[3]``
     - input
     - M5
     - 248.172
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 52
     - ``time_count[2]``
     - input
     - M5
     - 249.612
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 53
     - ``time_count[1]``
     - input
     - M5
     - 251.052
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 54
     - ``time_count[0]``
     - input
     - M5
     - 252.492
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 55
     - ``status_ecc_corrected``
     - output
     - M5
     - 253.932
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 56
     - ``status_ecc_error``
     - output
     - M5
     - 255.372
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 57
     - ``status_link_up``
     - output
     - M5
     - 256.812
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 58
     - ``status_packet_error``
     - output
     - M5
     - 258.252
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 59
     - ``status_ready``
     - output
     - M5
     - 259.692
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 60
     - ``status_running``
     - output
     - M5
     - 261.132
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 61
     - ``status_lte_locked[3]``
     - output
     - M5
     - 262.572
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 62
     - ``status_lte_locked[2]``
     - output
     - M5
     - 264.012
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 63
     - ``status_lte_locked[1]``
     - output
     - M5
     - 265.452
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 64
     - ``status_lte_locked[0]``
     - output
     - M5
     - 266.892
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 65
     - ``status_nr_locked[3]``
     - output
     - M5
     - 268.332
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 66
     - ``status_nr_locked[2]``
     - output
     - M5
     - 269.772
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 67
     - ``status_nr_locked[1]``
     - output
     - M5
     - 271.212
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 68
     - ``status_nr_locked[0]``
     - output
     - M5
     - 272.652
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 69
     - ``status_table_valid[2]``
     - output
     - M5
     - 274.092
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 70
     - ``status_table_valid[1]``
     - output
     - M5
     - 275.532
     - 286.540
     - 0.024 x 0.400
   * - top edge
     - 71
     - ``status_table_valid[0]``
     - output
     - M5
     - 276.972
     - 286.540
     - 0.024 x 0.400

.. end of table pin

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Clock
     - Pin
     - Period
     - At the chip level
   * - core_clk
     - top edge
     - 904.2 ps
     - From the chip's core tree. The slice's own insertion from the pin to its registers is at most 350 ps at SS, the same as in the other slices, so the chip balances core_clk to the pins of the four slices.
   * - rx_fclk
     - notch edge
     - 2,034.5 ps
     - Forwarded by the PHY with the receive lanes and asynchronous to core_clk. It must reach the pin on a path matched to the lanes, because the receive window is defined at the slice's pins.
   * - tx_fclk
     - notch edge, output
     - 1,808.4 ps
     - core_clk divided by 2 in the slice and forwarded to the PHY with the transmit lanes. Its insertion from the core_clk pin to the tx_fclk pin is at most 420 ps.
   * - scan_clk
     - top edge
     - 10 ns
     - Replaces core_clk and rx_fclk inside the slice in shift mode.

The chip constraints must define tx_fclk on the slice's pin as a clock generated from the slice's core_clk pin, for instance ``create_generated_clock -name tx_fclk_0 -source [get_pins u_slice_0/core_clk] -divide_by 2 [get_pins u_slice_0/tx_fclk]``, and time the transmit lanes against it. The Liberty model carries the core_clk to tx_fclk arc that gives this clock its latency.

Port budgets
------------

Every budget is given at the slice's pins. The timebase, status and scan budgets count from the mean arrival of their clock at the slice's registers, which the view constraints express as a ``-reference_pin`` on the register clock pin nearest that mean. The lane budgets count from the forwarded clock at its pin.

.. list-table::
   :header-rows: 1
   :widths: 24 12 28 36

   * - Ports
     - Clock
     - Budget
     - Meaning
   * - ``time_strobe``, ``time_count``
     - core_clk
     - input delay 450 ps (max), 0 ps (min)
     - the timebase settles within 450 ps of the mean core_clk edge
   * - ``status_*``
     - core_clk
     - output delay 400 ps (max), 0 ps (min)
     - 400 ps of the next cycle are left to the chip
   * - ``rx_data``, ``rx_ctrl``
     - rx_fclk, both edges
     - input delay 827 ps (max), 190 ps (min)
     - centre-aligned DDR, valid from 190 ps before to 190 ps after each edge (UI 1,017 ps)
   * - ``tx_data``
     - tx_fclk, both edges
     - output delay -50 ps (max), 50 ps (min), from the same core_clk edge as the tx_fclk edge
     - edge-aligned DDR, each lane within ±50 ps of tx_fclk at the pins (UI 904 ps)
   * - ``core_rst_n``, ``rx_rst_n``
     - none
     - 900 ps to the reset synchronizers, no hold
     - asserted asynchronously, released through a synchronizer in each domain
   * - ``scan_out`` in func mode
     - core_clk
     - output delay 400 ps (max), 0 ps (min)
     - unused in func mode, constrained so that no endpoint is left open

In shift mode the scan inputs and, in the shift view, ``scan_en`` have an input delay of 3,000 ps (max) and 0 ps (min) and every output an output delay of 3,000 ps and 0 ps, against the mean scan_clk arrival. The lanes, the timebase and the resets are held while the chains shift, with a minimum input delay of 500 ps, and the transmit outputs have a minimum output delay of 300 ps, because their launch flip-flops lead the tree by about 240 ps.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 16 core_clk cycles
     - Resets both clock domains and flushes the lane crossing. Registers and the twiddle table flags return to their reset values and the SRAM contents are kept. After the release the occupancy maps and the metrics memory are swept to zero, and ``status_ready`` rises on the 259th core_clk edge (260th when the synchronizer's first stage resolves late).
   * - ``rx_rst_n``
     - 8 rx_fclk cycles
     - Resets the rx_fclk domain and flushes the crossing, so the link goes down and the open symbols and queued windows are discarded. Registers, tables and counts are kept. While rx_fclk is stopped the length is counted in time (8 x 2,034.5 ps).

Both resets are asserted asynchronously and released by a synchronizer in each domain. No port accepts a transfer while the logic behind it is in reset. The receive lanes are taken from the first sync word after the release, packets from ``status_link_up``, and frames are sent only after ``status_ready``. A ``core_rst_n`` of minimum length takes at most 280 core_clk cycles from assertion to ``status_ready``. In shift mode ``test_mode`` holds both resets released.

Scan
----

The slice has 8 scan chains of SDFH flip-flops, stitched in placement order. Each flip-flop takes its scan input from the inverted output of the one before it, so a bit is inverted at every flip-flop of a chain, and the lockup latches do not invert. Chain 0 holds the rx_fclk domain with its falling-edge flip-flops first. Chains 1 to 7 hold the core_clk domain, and the last of them ends with the flip-flops on the early tap of the tree (the transmit launch flip-flops and the tx_fclk divider). A lockup latch is placed where a chain passes between clock branches, except from the balanced tree into the early tap, whose clock comes earlier. No chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - core_clk, rx_fclk and tx_fclk
   * - ``shift``
     - 1
     - 1
     - scan_clk at 100 MHz on both domains, resets held released

The constraints define no capture mode. The chains and their lengths are traced from the database through buffers, scan flip-flops and lockup latches.

.. table scan: written by flow/lib/views_tables.tcl from 6_final.odb

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Chain
     - Input
     - Output
     - Flip-flops
     - Of them falling-edge
     - Lockup latches
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 899
     - 5
     - 0
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 2095
     - 0
     - 0
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 2095
     - 0
     - 0
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 2095
     - 0
     - 0
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 2095
     - 0
     - 0
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 2095
     - 0
     - 0
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 2095
     - 0
     - 0
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 2096
     - 0
     - 0

.. end of table scan

Power
-----

The slice draws its grid up to the chip grid on M8 and M9. Its own grid has M1 and M2 rails, M5 straps at a 2.7 µm pitch, M6 straps at 5.4 µm and M7 straps at 10.8 µm for each rail. On M8 and M9 it carries straps 1.6 µm wide at 8.33 µm for each rail, a sixth of the 50 µm bump pitch, so that every 16 µm bump pad covers two straps of its own rail. The supply pins are the M9 straps, and the chip grid joins the slice there. The database also marks the ends of the M1, M2, M6 and M8 straps at the die edge as supply pins. The abstract leaves them out and covers them with obstructions, so the chip must not connect to them.

.. table supply: written by flow/lib/views_tables.tcl from 6_final.odb

.. list-table::
   :header-rows: 1
   :widths: 12 10 20 20 38

   * - Net
     - Layer
     - Centre x (µm)
     - Width (µm)
     - y (µm)
   * - VDD
     - M9
     - 11.080
     - 1.600
     - 144.370 to 286.209
   * - VDD
     - M9
     - 19.413
     - 1.600
     - 144.370 to 286.209
   * - VDD
     - M9
     - 27.746
     - 1.600
     - 144.370 to 286.209
   * - VDD
     - M9
     - 36.079
     - 1.600
     - 144.370 to 286.209
   * - VDD
     - M9
     - 44.412
     - 1.600
     - 144.370 to 286.209
   * - VDD
     - M9
     - 52.745
     - 1.600
     - 144.370 to 286.209
   * - VDD
     - M9
     - 61.078
     - 1.600
     - 144.370 to 286.209
   * - VDD
     - M9
     - 69.411
     - 1.600
     - 144.370 to 286.209
   * - VDD
     - M9
     - 77.744
     - 1.600
     - 144.370 to 286.209
   * - VDD
     - M9
     - 86.077
     - 1.600
     - 144.370 to 286.209
   * - VDD
     - M9
     - 94.410
     - 1.600
     - 144.370 to 286.209
   * - VDD
     - M9
     - 102.743
     - 1.600
     - 144.370 to 286.209
   * - VDD
     - M9
     - 111.076
     - 1.600
     - 144.370 to 286.209
   * - VDD
     - M9
     - 119.409
     - 1.600
     - 144.370 to 286.209
   * - VDD
     - M9
     - 127.742
     - 1.600
     - 144.370 to 286.209
   * - VDD
     - M9
     - 136.075
     - 1.600
     - 144.370 to 286.209
   * - VDD
     - M9
     - 144.408
     - 1.600
     - 144.370 to 286.209
   * - VDD
     - M9
     - 152.741
     - 1.600
     - 144.370 to 286.209
   * - VDD
     - M9
     - 161.074
     - 1.600
     - 144.370 to 286.209
   * - VDD
     - M9
     - 169.407
     - 1.600
     - 144.370 to 286.209
   * - VDD
     - M9
     - 177.740
     - 1.600
     - 144.370 to 286.209
   * - VDD
     - M9
     - 186.073
     - 1.600
     - 144.370 to 286.209
   * - VDD
     - M9
     - 194.406
     - 1.600
     - 144.370 to 286.209
   * - VDD
     - M9
     - 202.739
     - 1.600
     - 0.531 to 286.209
   * - VDD
     - M9
     - 211.072
     - 1.600
     - 0.531 to 286.209
   * - VDD
     - M9
     - 219.405
     - 1.600
     - 0.531 to 286.209
   * - VDD
     - M9
     - 227.738
     - 1.600
     - 0.531 to 286.209
   * - VDD
     - M9
     - 236.071
     - 1.600
     - 0.531 to 286.209
   * - VDD
     - M9
     - 244.404
     - 1.600
     - 0.531 to 286.209
   * - VDD
     - M9
     - 252.737
     - 1.600
     - 0.531 to 286.209
   * - VDD
     - M9
     - 261.070
     - 1.600
     - 0.531 to 286.209
   * - VDD
     - M9
     - 269.403
     - 1.600
     - 0.531 to 286.209
   * - VDD
     - M9
     - 277.736
     - 1.600
     - 0.531 to 286.209
   * - VDD
     - M9
     - 286.069
     - 1.600
     - 0.531 to 286.209
   * - VDD
     - M9
     - 294.402
     - 1.600
     - 0.531 to 286.209
   * - VDD
     - M9
     - 302.735
     - 1.600
     - 0.531 to 286.209
   * - VDD
     - M9
     - 311.068
     - 1.600
     - 0.531 to 286.209
   * - VDD
     - M9
     - 319.401
     - 1.600
     - 0.531 to 286.209
   * - VDD
     - M9
     - 327.734
     - 1.600
     - 0.531 to 286.209
   * - VDD
     - M9
     - 336.067
     - 1.600
     - 0.531 to 286.209
   * - VDD
     - M9
     - 344.400
     - 1.600
     - 0.531 to 286.209
   * - VDD
     - M9
     - 352.733
     - 1.600
     - 0.531 to 286.209
   * - VDD
     - M9
     - 361.066
     - 1.600
     - 0.531 to 286.209
   * - VDD
     - M9
     - 369.399
     - 1.600
     - 0.531 to 286.209
   * - VDD
     - M9
     - 377.732
     - 1.600
     - 0.531 to 286.209
   * - VDD
     - M9
     - 386.065
     - 1.600
     - 0.531 to 286.209
   * - VDD
     - M9
     - 394.398
     - 1.600
     - 0.531 to 286.209
   * - VSS
     - M9
     - 6.914
     - 1.600
     - 144.370 to 286.209
   * - VSS
     - M9
     - 15.247
     - 1.600
     - 144.370 to 286.209
   * - VSS
     - M9
     - 23.580
     - 1.600
     - 144.370 to 286.209
   * - VSS
     - M9
     - 31.913
     - 1.600
     - 144.370 to 286.209
   * - VSS
     - M9
     - 40.246
     - 1.600
     - 144.370 to 286.209
   * - VSS
     - M9
     - 48.579
     - 1.600
     - 144.370 to 286.209
   * - VSS
     - M9
     - 56.912
     - 1.600
     - 144.370 to 286.209
   * - VSS
     - M9
     - 65.245
     - 1.600
     - 144.370 to 286.209
   * - VSS
     - M9
     - 73.578
     - 1.600
     - 144.370 to 286.209
   * - VSS
     - M9
     - 81.911
     - 1.600
     - 144.370 to 286.209
   * - VSS
     - M9
     - 90.244
     - 1.600
     - 144.370 to 286.209
   * - VSS
     - M9
     - 98.577
     - 1.600
     - 144.370 to 286.209
   * - VSS
     - M9
     - 106.910
     - 1.600
     - 144.370 to 286.209
   * - VSS
     - M9
     - 115.243
     - 1.600
     - 144.370 to 286.209
   * - VSS
     - M9
     - 123.576
     - 1.600
     - 144.370 to 286.209
   * - VSS
     - M9
     - 131.909
     - 1.600
     - 144.370 to 286.209
   * - VSS
     - M9
     - 140.242
     - 1.600
     - 144.370 to 286.209
   * - VSS
     - M9
     - 148.575
     - 1.600
     - 144.370 to 286.209
   * - VSS
     - M9
     - 156.908
     - 1.600
     - 144.370 to 286.209
   * - VSS
     - M9
     - 165.241
     - 1.600
     - 144.370 to 286.209
   * - VSS
     - M9
     - 173.574
     - 1.600
     - 144.370 to 286.209
   * - VSS
     - M9
     - 181.907
     - 1.600
     - 144.370 to 286.209
   * - VSS
     - M9
     - 190.240
     - 1.600
     - 144.370 to 286.209
   * - VSS
     - M9
     - 198.573
     - 1.600
     - 144.370 to 286.209
   * - VSS
     - M9
     - 206.906
     - 1.600
     - 0.531 to 286.209
   * - VSS
     - M9
     - 215.239
     - 1.600
     - 0.531 to 286.209
   * - VSS
     - M9
     - 223.572
     - 1.600
     - 0.531 to 286.209
   * - VSS
     - M9
     - 231.905
     - 1.600
     - 0.531 to 286.209
   * - VSS
     - M9
     - 240.238
     - 1.600
     - 0.531 to 286.209
   * - VSS
     - M9
     - 248.571
     - 1.600
     - 0.531 to 286.209
   * - VSS
     - M9
     - 256.904
     - 1.600
     - 0.531 to 286.209
   * - VSS
     - M9
     - 265.237
     - 1.600
     - 0.531 to 286.209
   * - VSS
     - M9
     - 273.570
     - 1.600
     - 0.531 to 286.209
   * - VSS
     - M9
     - 281.903
     - 1.600
     - 0.531 to 286.209
   * - VSS
     - M9
     - 290.236
     - 1.600
     - 0.531 to 286.209
   * - VSS
     - M9
     - 298.569
     - 1.600
     - 0.531 to 286.209
   * - VSS
     - M9
     - 306.902
     - 1.600
     - 0.531 to 286.209
   * - VSS
     - M9
     - 315.235
     - 1.600
     - 0.531 to 286.209
   * - VSS
     - M9
     - 323.568
     - 1.600
     - 0.531 to 286.209
   * - VSS
     - M9
     - 331.901
     - 1.600
     - 0.531 to 286.209
   * - VSS
     - M9
     - 340.234
     - 1.600
     - 0.531 to 286.209
   * - VSS
     - M9
     - 348.567
     - 1.600
     - 0.531 to 286.209
   * - VSS
     - M9
     - 356.900
     - 1.600
     - 0.531 to 286.209
   * - VSS
     - M9
     - 365.233
     - 1.600
     - 0.531 to 286.209
   * - VSS
     - M9
     - 373.566
     - 1.600
     - 0.531 to 286.209
   * - VSS
     - M9
     - 381.899
     - 1.600
     - 0.531 to 286.209
   * - VSS
     - M9
     - 390.232
     - 1.600
     - 0.531 to 286.209
   * - VSS
     - M9
     - 398.565
     - 1.600
     - 0.531 to 286.209

.. end of table supply

The static IR analysis of the slice feeds the rails at bump sites 25 µm apart along rows 50 µm apart, alternating between VDD and VSS along each row and from row to row, as listed in the sign-off configuration. Each pad is fed on every M9 strap of its rail that it covers, at its centre and near its two ends. The sites are the chip's bump map over the slice.

.. table feed: written by flow/lib/views_tables.tcl from signoff/dss_slice.toml

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 54 12

   * - Net
     - Layer
     - x (µm)
     - y (µm)
     - Points
   * - VDD
     - M9
     - 11.080
     - 211.370, 218.370, 225.370
     - 3
   * - VDD
     - M9
     - 19.413
     - 211.370, 218.370, 225.370
     - 3
   * - VDD
     - M9
     - 36.079
     - 161.370, 168.370, 175.370, 261.370, 268.370, 275.370
     - 6
   * - VDD
     - M9
     - 44.412
     - 161.370, 168.370, 175.370, 261.370, 268.370, 275.370
     - 6
   * - VDD
     - M9
     - 61.078
     - 211.370, 218.370, 225.370
     - 3
   * - VDD
     - M9
     - 69.411
     - 211.370, 218.370, 225.370
     - 3
   * - VDD
     - M9
     - 86.077
     - 161.370, 168.370, 175.370, 261.370, 268.370, 275.370
     - 6
   * - VDD
     - M9
     - 94.410
     - 161.370, 168.370, 175.370, 261.370, 268.370, 275.370
     - 6
   * - VDD
     - M9
     - 111.076
     - 211.370, 218.370, 225.370
     - 3
   * - VDD
     - M9
     - 119.409
     - 211.370, 218.370, 225.370
     - 3
   * - VDD
     - M9
     - 136.075
     - 161.370, 168.370, 175.370, 261.370, 268.370, 275.370
     - 6
   * - VDD
     - M9
     - 144.408
     - 161.370, 168.370, 175.370, 261.370, 268.370, 275.370
     - 6
   * - VDD
     - M9
     - 161.074
     - 211.370, 218.370, 225.370
     - 3
   * - VDD
     - M9
     - 169.407
     - 211.370, 218.370, 225.370
     - 3
   * - VDD
     - M9
     - 186.073
     - 161.370, 168.370, 175.370, 261.370, 268.370, 275.370
     - 6
   * - VDD
     - M9
     - 194.406
     - 161.370, 168.370, 175.370, 261.370, 268.370, 275.370
     - 6
   * - VDD
     - M9
     - 211.072
     - 11.370, 18.370, 25.370, 111.370, 118.370, 125.370, 211.370, 218.370, 225.370
     - 9
   * - VDD
     - M9
     - 219.405
     - 11.370, 18.370, 25.370, 111.370, 118.370, 125.370, 211.370, 218.370, 225.370
     - 9
   * - VDD
     - M9
     - 236.071
     - 61.370, 68.370, 75.370, 161.370, 168.370, 175.370, 261.370, 268.370, 275.370
     - 9
   * - VDD
     - M9
     - 244.404
     - 61.370, 68.370, 75.370, 161.370, 168.370, 175.370, 261.370, 268.370, 275.370
     - 9
   * - VDD
     - M9
     - 261.070
     - 11.370, 18.370, 25.370, 111.370, 118.370, 125.370, 211.370, 218.370, 225.370
     - 9
   * - VDD
     - M9
     - 269.403
     - 11.370, 18.370, 25.370, 111.370, 118.370, 125.370, 211.370, 218.370, 225.370
     - 9
   * - VDD
     - M9
     - 286.069
     - 61.370, 68.370, 75.370, 161.370, 168.370, 175.370, 261.370, 268.370, 275.370
     - 9
   * - VDD
     - M9
     - 294.402
     - 61.370, 68.370, 75.370, 161.370, 168.370, 175.370, 261.370, 268.370, 275.370
     - 9
   * - VDD
     - M9
     - 311.068
     - 11.370, 18.370, 25.370, 111.370, 118.370, 125.370, 211.370, 218.370, 225.370
     - 9
   * - VDD
     - M9
     - 319.401
     - 11.370, 18.370, 25.370, 111.370, 118.370, 125.370, 211.370, 218.370, 225.370
     - 9
   * - VDD
     - M9
     - 336.067
     - 61.370, 68.370, 75.370, 161.370, 168.370, 175.370, 261.370, 268.370, 275.370
     - 9
   * - VDD
     - M9
     - 344.400
     - 61.370, 68.370, 75.370, 161.370, 168.370, 175.370, 261.370, 268.370, 275.370
     - 9
   * - VDD
     - M9
     - 361.066
     - 11.370, 18.370, 25.370, 111.370, 118.370, 125.370, 211.370, 218.370, 225.370
     - 9
   * - VDD
     - M9
     - 369.399
     - 11.370, 18.370, 25.370, 111.370, 118.370, 125.370, 211.370, 218.370, 225.370
     - 9
   * - VDD
     - M9
     - 386.065
     - 61.370, 68.370, 75.370, 161.370, 168.370, 175.370, 261.370, 268.370, 275.370
     - 9
   * - VDD
     - M9
     - 394.398
     - 61.370, 68.370, 75.370, 161.370, 168.370, 175.370, 261.370, 268.370, 275.370
     - 9
   * - VSS
     - M9
     - 6.914
     - 161.370, 168.370, 175.370, 261.370, 268.370, 275.370
     - 6
   * - VSS
     - M9
     - 15.247
     - 161.370, 168.370, 175.370, 261.370, 268.370, 275.370
     - 6
   * - VSS
     - M9
     - 31.913
     - 211.370, 218.370, 225.370
     - 3
   * - VSS
     - M9
     - 40.246
     - 211.370, 218.370, 225.370
     - 3
   * - VSS
     - M9
     - 56.912
     - 161.370, 168.370, 175.370, 261.370, 268.370, 275.370
     - 6
   * - VSS
     - M9
     - 65.245
     - 161.370, 168.370, 175.370, 261.370, 268.370, 275.370
     - 6
   * - VSS
     - M9
     - 81.911
     - 211.370, 218.370, 225.370
     - 3
   * - VSS
     - M9
     - 90.244
     - 211.370, 218.370, 225.370
     - 3
   * - VSS
     - M9
     - 106.910
     - 161.370, 168.370, 175.370, 261.370, 268.370, 275.370
     - 6
   * - VSS
     - M9
     - 115.243
     - 161.370, 168.370, 175.370, 261.370, 268.370, 275.370
     - 6
   * - VSS
     - M9
     - 131.909
     - 211.370, 218.370, 225.370
     - 3
   * - VSS
     - M9
     - 140.242
     - 211.370, 218.370, 225.370
     - 3
   * - VSS
     - M9
     - 156.908
     - 161.370, 168.370, 175.370, 261.370, 268.370, 275.370
     - 6
   * - VSS
     - M9
     - 165.241
     - 161.370, 168.370, 175.370, 261.370, 268.370, 275.370
     - 6
   * - VSS
     - M9
     - 181.907
     - 211.370, 218.370, 225.370
     - 3
   * - VSS
     - M9
     - 190.240
     - 211.370, 218.370, 225.370
     - 3
   * - VSS
     - M9
     - 206.906
     - 61.370, 68.370, 75.370, 161.370, 168.370, 175.370, 261.370, 268.370, 275.370
     - 9
   * - VSS
     - M9
     - 215.239
     - 61.370, 68.370, 75.370, 161.370, 168.370, 175.370, 261.370, 268.370, 275.370
     - 9
   * - VSS
     - M9
     - 231.905
     - 11.370, 18.370, 25.370, 111.370, 118.370, 125.370, 211.370, 218.370, 225.370
     - 9
   * - VSS
     - M9
     - 240.238
     - 11.370, 18.370, 25.370, 111.370, 118.370, 125.370, 211.370, 218.370, 225.370
     - 9
   * - VSS
     - M9
     - 256.904
     - 61.370, 68.370, 75.370, 161.370, 168.370, 175.370, 261.370, 268.370, 275.370
     - 9
   * - VSS
     - M9
     - 265.237
     - 61.370, 68.370, 75.370, 161.370, 168.370, 175.370, 261.370, 268.370, 275.370
     - 9
   * - VSS
     - M9
     - 281.903
     - 11.370, 18.370, 25.370, 111.370, 118.370, 125.370, 211.370, 218.370, 225.370
     - 9
   * - VSS
     - M9
     - 290.236
     - 11.370, 18.370, 25.370, 111.370, 118.370, 125.370, 211.370, 218.370, 225.370
     - 9
   * - VSS
     - M9
     - 306.902
     - 61.370, 68.370, 75.370, 161.370, 168.370, 175.370, 261.370, 268.370, 275.370
     - 9
   * - VSS
     - M9
     - 315.235
     - 61.370, 68.370, 75.370, 161.370, 168.370, 175.370, 261.370, 268.370, 275.370
     - 9
   * - VSS
     - M9
     - 331.901
     - 11.370, 18.370, 25.370, 111.370, 118.370, 125.370, 211.370, 218.370, 225.370
     - 9
   * - VSS
     - M9
     - 340.234
     - 11.370, 18.370, 25.370, 111.370, 118.370, 125.370, 211.370, 218.370, 225.370
     - 9
   * - VSS
     - M9
     - 356.900
     - 61.370, 68.370, 75.370, 161.370, 168.370, 175.370, 261.370, 268.370, 275.370
     - 9
   * - VSS
     - M9
     - 365.233
     - 61.370, 68.370, 75.370, 161.370, 168.370, 175.370, 261.370, 268.370, 275.370
     - 9
   * - VSS
     - M9
     - 381.899
     - 11.370, 18.370, 25.370, 111.370, 118.370, 125.370, 211.370, 218.370, 225.370
     - 9
   * - VSS
     - M9
     - 390.232
     - 11.370, 18.370, 25.370, 111.370, 118.370, 125.370, 211.370, 218.370, 225.370
     - 9

.. end of table feed

The specification limits the slice's static drop to 3% of the supply on each rail, measured from these feed points with 3 mW counted for each of the 19 macros. The drops of the chip grid and of the slice add, so the chip grid from the bumps to the feed points gets the chip's IR budget less the slice's drop. The current per rail and the slice's measured drop are given under "Figures of the closure run".

Views
-----

``make views`` writes the views of the final database and its SPEF into ``build/dss_slice/views/``, and ``make views-check`` checks them. ``make signoff`` runs both. The views are build products and are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 10 25 15 10 40

   * - View
     - File
     - Corners
     - Modes
     - Written by
   * - GDS
     - ``dss_slice.gds``
     - 
     - 
     - the GDS of ``make gds`` with fill, as signed off, linked in place
   * - LEF
     - ``dss_slice.lef``
     - 
     - 
     - ``flow/lib/views.tcl`` from the database
   * - Liberty
     - ``dss_slice_SS_late.lib``, ``dss_slice_SS_early.lib``, ``dss_slice_FF_late.lib``, ``dss_slice_FF_early.lib``
     - SS (0.63 V, 100 °C), FF
     - func
     - ``flow/lib/views_liberty.tcl``, OpenSTA ``write_timing_model``, one corner and one model a session
   * - netlist
     - ``dss_slice.v``
     - 
     - 
     - ``flow/lib/views.tcl``, without fill and tap cells
   * - SPEF
     - ``dss_slice.spef``
     - SS and FF
     - 
     - the extraction of the final stage, linked in place
   * - SDC
     - ``dss_slice_func.sdc``, ``dss_slice_shift.sdc``
     - 
     - func, shift
     - ``flow/lib/views_sdc.tcl`` from ``constraints/``, one mode a session

The kit has one set of extraction rules, so one SPEF serves both corners. Each written view names its generator in its first line. Figures below that name route-7 come from the final database of route-7 (commit 1070373, an earlier RTL than the freeze) and are replaced by those of the closure run.

LEF abstract
~~~~~~~~~~~~

The abstract gives the bounding box as its ``SIZE``, the L as an ``OVERLAP`` polygon, each signal pin with its layer and shape, and the VDD and VSS straps on M9 as supply pins. Clock pins are ``USE CLOCK``. Every routing layer from M1 to M9 is obstructed over the L, less an opening around each pin shape that is wider than the pin by the layer's minimum spacing, and the notch is left open on every layer.

Liberty models
~~~~~~~~~~~~~~

Each corner has a late and an early model, written from the final database with its parasitics and the func constraints, each in a session of its own with only that corner loaded. With both corners loaded, the fast model would take the slow clock-to-output delay and hide hold at the top level. The chip reads the two models of a corner into that corner:

.. code-block:: tcl

   read_liberty -max dss_slice_SS_late.lib
   read_liberty -min dss_slice_SS_early.lib

The models hold setup and hold arcs for the receive lanes against both edges of rx_fclk, for the timebase against core_clk and for the resets against the synchronizers' clocks, clock-to-output arcs for the status, scan and transmit outputs and for tx_fclk from core_clk (``scan_out[0]`` from rx_fclk), and the clock tree paths (minimum and maximum insertion) of core_clk and rx_fclk. The generated tx_fclk is left out of the constraints that the models are written with, because a clock defined on the output port would give that port arcs from itself in place of its arc from core_clk.

OpenSTA's ``write_timing_model`` writes one delay table for each output arc, taken from the late arrival, and the timer uses that table for minimum analysis as well. The early arrival in the flat netlist is lower even without a derate, because the kit's Liberty gives every input pin a capacitance range and minimum analysis takes its lower bound for each load along the clock tree and the data path. On route-7 at SS this puts the clock of ``status_ready``'s flip-flop 19 ps earlier and its output 36 ps earlier than the late analysis does. The writer also sets the constraints' derates aside while it writes, so no derate can turn its late analysis into the early one. The early model is therefore written from copies of the cell libraries in which every capacitance range is cut to its lower bound, so that the late analysis of that session sees the loads and slews of the early analysis. Its output arcs come from that session. Its input pins, with their setup and hold arcs, and its clock tree paths are taken from the late model, because minimum analysis checks hold against the late clock, which the cut ranges would make early as well. Only the input pins' capacitance is the early session's.

The early clock-to-output delays are exact where an output has one register path and its clock one path from the pin. Where several paths met at an output, the early model would carry the latest of them and read hold at the chip optimistic by their spread. On route-7 the early delays of all 28 outputs agree with the flat netlist within 3.4 ps at SS and 0.9 ps at FF, and the setup and hold arcs exactly. The transmit lanes and tx_fclk share their clock path inside the slice down to ``tx_clock_leaf_tap/Y``. Each model carries that point as the internal clock pin ``tx_launch_clock``: its arc from ``core_clk`` holds the late or the early arrival at the shared pin, and the arcs of ``tx_data[0]``, ``tx_data[1]`` and ``tx_fclk`` start from it with that arrival taken off. The chip's timer then finds the common point inside the model and removes the reconvergence pessimism of the shared path, as it does on the flat netlist. Every other ``core_clk`` arc starts from a second internal pin, ``core_register_clock``, with zero delay, because OpenSTA gives no reconvergence credit below a clock pin that is itself a register clock of the cell. The chip connects neither internal pin.

The models have no port delay, uncertainty, derate or driving cell. The constraints they are written from leave out ``set_driving_cell``, which the writer would count into every arc, including the clock port's. The chip applies its own OCV derate, uncertainty and drivers. The arcs include the slice's own clock insertion and hold for clocks propagated to the slice's pins. On ideal clocks the timer takes the clock tree paths off them again.

Constraints
~~~~~~~~~~~

The view constraints are the project's constraints of each mode, read statement by statement on the final database and written back with every variable spelled out. Each mean clock reference becomes ``-clock CLOCK -reference_pin [get_pins {PIN}]`` on the register clock pin that the database gives. The comments, which give the reason for every exception, are kept. The view reads no other file. Clock propagation is left to the reader, which sets it after the chip's tree.

The shift view holds ``test_mode`` at 1 and leaves ``scan_en`` free, with the scan inputs' budget. OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so with ``scan_en`` held by case analysis the registers behind the clock gates would launch and capture nothing (7,910 endpoints unconstrained on route-7). With ``scan_en`` free the view times the shift paths and the capture paths together under scan_clk, which is a superset of the shift mode. The project's own shift constraints, which the sign-off command reads, still hold ``scan_en`` at 1, because that command times the registers behind the gates itself.

Checks of the views
-------------------

``make views-check`` runs three checks on the views as they stand and prints one summary line for each (``LEF CHECK``, ``LIBERTY CHECK``, ``SDC CHECK``). It fails when any check fails, and a check that ends without its summary line counts as failed. Each check has been seen to fail on a bad input, as runs/views.rst records.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - What it compares
   * - ``scripts/check_lef.tcl``
     - The abstract is read into OpenROAD beside the database. Its class, size, ``OVERLAP`` outline, pin names, directions, layers, shapes and sides must agree with the database, the lane order with the agreed order, and on every routing layer the obstructions must cover the L except the pin openings, with none over a pin or in the notch.
   * - ``scripts/check_liberty.tcl``
     - At SS and FF, the flat netlist with its parasitics and the late and early models, read with ``-max`` and ``-min`` into a test bench of their own, are timed alike, with zero port delays and the func constraints' clocks, case analysis, loads and exceptions. For each port and clock edge the model's setup, hold and clock-to-output figures must lie within 2 ps or 2% of the flat figures, whichever is larger, and every arc of the model must have its figure. The transmit lanes are also compared against tx_fclk generated at its pin.
   * - ``scripts/check_sdc_views.tcl``
     - Each mode's view is read by OpenSTA on the final netlist. It must read no other file, every object query must match, and with the clocks propagated no endpoint may be unconstrained and no register unclocked. The tx_fclk port, on which the generated clock is defined, is the reference of its lanes and is not counted as an endpoint.

Estimates
---------

The SRAM views of the kit are typical only. The figures below therefore rest on typical SRAM models and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Why it is an estimate
   * - slack of the paths to and from the 19 macros
     - the macros' typical arcs carry a 10% derate at every corner
   * - core_clk insertion and skew, and the clock tree paths of the Liberty models
     - the SRAM clock pins are loads of the tree with their typical capacitance
   * - power and current per rail
     - the macros' power is the typical view's, and the IR analysis counts 3 mW for each macro
   * - static drop on each rail
     - follows from the power above

The port arcs of the Liberty models do not pass through a macro, since every port is registered or drives a register.

Per-lane skew report
--------------------

runs/lane_skew.rst is written from ``scripts/clock_report.tcl`` on the final database with its parasitics, at SS and at FF in sessions of their own (``make clock-report``). For each receive lane it gives the data delay from the pin to each capture flip-flop less that flip-flop's clock insertion, against ±50 ps. For each transmit lane it gives the lane's arrival at its pin less tx_fclk's arrival at its pin, against ±50 ps. It also gives the insertion and skew of core_clk, of rx_fclk at the capture flip-flops, and the insertion of tx_fclk.

Figures of the closure run
--------------------------

The figures below come from the final database of run14 (a clean checkout of commit a361af9 through ``make signoff``), with the parasitics extracted from its layout (runs/signoff_run14.rst).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - FF
     - Limit
   * - core_clk insertion, latest register
     - 337.9 ps
     - 250.4 ps
     - 350 ps
   * - core_clk skew
     - 72.2 ps
     - 73.3 ps
     - 80 ps
   * - rx_fclk insertion and skew at the capture flip-flops
     - 61.8 ps, 1.1 ps
     - 36.0 ps, 1.2 ps
     - 350 ps, 80 ps
   * - receive lanes, data delay less clock insertion, worst lane
     - -12.9 ps
     - -11.2 ps
     - ±50 ps
   * - tx_fclk insertion at its pin
     - 262.9 ps
     - 147.5 ps
     - 420 ps
   * - transmit lanes less tx_fclk at the pins, worst lane
     - -11.8 ps
     - -3.7 ps
     - ±50 ps
   * - power at the workload (estimate)
     - 158.2 mW in all, about 226 mA a rail at 0.7 V
     - 
     - 
   * - static drop per rail, VDD and VSS (estimate)
     - 2.38% on VDD, 2.61% on VSS (sign-off ir)
     - 
     - 3%
   * - largest difference between the Liberty models and the flat netlist, transmit window aside
     - 1.92 ps (``status_packet_error``)
     - 1.63 ps (``status_packet_error``)
     - 2 ps or 2%
   * - transmit window of the Liberty models against the flat netlist
     - 1.17 ps narrower
     - 0.28 ps narrower
     - 2 ps or 2%
   * - LEF and SDC checks
     - pass
     - 
     - pass

Every check of the sign-off command passes on run13 and every one of the project's own checks passes. No miss is open.

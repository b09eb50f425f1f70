Clock tree and routing, first pass
==================================

.. image:: images/cts.png
   :width: 600

Run cts-1 built the trees on the placed database of place-2 with flow/dss_slice/clock.tcl: the SRAM clock pins were taken off the core_clk net before the tree and each was hung on the nearest ungated leaf of its branch afterwards, and the tx_fclk divider and both TX launch flip-flops share one early tap. The SDC was read again with the tree built, and timing was repaired at SS and FF. Run grt-1 routed globally with no overflow on any layer. The detailed routing of run route-1 went from 19,796 to 1,771, 764 and 74 violations in four iterations (51 Recheck, 21 Metal Spacing, 2 Short), and was stopped while the antenna check that followed it ran on one thread, before the database was written, so there is no routed database and no GDS yet. The script now saves the routed database before that check.

Figures, each corner in a session of its own:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - target
   * - setup WNS / TNS after global route
     - -222.8 / -28,633 ps
     - -8.8 ps WNS
     - 0
   * - hold WNS after global route
     - -27.0 ps
     - -28.4 ps
     - 0
   * - core_clk arrival at the TX launch flip-flops
     - 207 to 213 ps
     - 113 to 117 ps
     - about 265 ps at most
   * - core_clk latest sink
     - 791 to 801 ps (SRAM clock); registers up to about 713 ps
     - 457 to 478 ps
     - insertion 350 ps
   * - core_clk skew
     - 457 ps
     - 282 ps
     - 80 ps
   * - rx_fclk insertion and skew
     - 387 to 529 ps, 125 to 142 ps
     - 216 to 311 ps, 82 to 88 ps
     - 350 ps, 80 ps
   * - tx_fclk at its pin
     - 345 to 405 ps
     - 176 to 204 ps
     - 420 ps
   * - TX lanes in the 50 ps window
     - hold -0.25 ps (tx_data[1]), setup -0.53 ps (tx_data[0])
     - +27.2 ps, +9.8 ps
     - 0

The early tap for the TX group works as the design review asked (R7): tx_fclk reaches its pin in at most 405 ps at SS. The core_clk tree misses its insertion and skew by far. About 160 ps is spent at the port and the clock mux before the tree starts, and the tree builder puts a chain of about 130 ps of delay buffers ahead of the register tree to balance it against the separate tree it builds for the 171 clock gates. Building without insertion delay left the latest sink at 781 ps. The fixes for the next run are a mux placed at the core_clk pin, the clock gates kept in the register tree, and a trunk of the plan's shape from the bend. The rx_fclk capture tree is also too long, and hold at the capture flip-flops had to be repaired at the inputs. Repair put a hold buffer and other cell sizes on the TX data paths, against the plan's identical cells on one leaf net (R8), so the TX output paths must be kept from repair. The worst setup path is the scan input of a TX launch flip-flop, fed from a late-clocked flip-flop, because that flip-flop is on the early tap. ``scan_en`` reaches 14,946 pins without buffers.

Not run: fill, the final database, extraction, GDS, DRC and LVS, the clock and per-lane report script on a routed database, and the full sign-off run.

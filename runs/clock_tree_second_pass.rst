Clock trees, second and third pass
==================================

The first tree (cts-1) put core_clk registers between 489 and 796 ps at SS. The paths of the latest registers showed three causes. The port drove about 25 fF of wire into a weak clock mux, which the optimizer had left near the middle of the die, so 185 ps were spent before the tree began. The tree builder then treated the 171 clock gates as macros with subtrees of their own, balanced that tree against the free registers with a chain of six delay buffers (about 130 ps), and still left gated registers up to 150 ps after the free ones. It also moved the mux back to the middle of its sinks during the build.

Tree trials
-----------

Each trial built only the tree on the placed database and read the register arrivals at SS with placement parasitics. The trials were judged on these arrivals and on the clock-pin slew at TT (sign-off's limit is 60 ps on ASAP7).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - p50
     - p95
     - latest
   * - cts-1 tree
     - stock build, RVT buffers
     - 656 ps
     - 721 ps
     - 796 ps
   * - A
     - mux moved to the pin, LVT tree, ICGx2 gates
     - 518 ps
     - 574 ps
     - 610 ps
   * - C
     - A without insertion delay balancing
     - 407 ps
     - 506 ps
     - 626 ps
   * - A2
     - A with the mux held at the pin (FIRM)
     - 489 ps
     - 549 ps
     - 593 ps
   * - D
     - A2 with gates of up to 16 registers driving them directly
     - 406 ps
     - 482 ps
     - 570 ps
   * - F
     - BUFx16f trunk driver beside the mux, every gate driving its registers, gates cloned to 32 registers
     - 384 ps
     - 442 ps
     - 501 ps
   * - G
     - F with clones of up to 20 registers
     - 378 ps
     - 433 ps
     - 461 ps
   * - X1
     - G with clones also split at 40 µm and placed on their nearest register; RX capture tap
     - 381 ps
     - 428 ps
     - 463 ps
   * - X2
     - X1 built without obstruction awareness
     - 382 ps
     - 413 ps
     - 453 ps

The balancing option (-balance_levels) changed nothing. In X1, 135 clock pins had a slew over 60 ps at TT, up to 170 ps: leaves of the rx_fclk tree stood up to 140 µm from registers that placement had put in the channels between the SRAMs, because the tree builder keeps its buffers off the macros, and some gate clones drove registers in two clusters 100 µm apart. X2 leaves 23 pins over, the worst at 80 ps.

The RX and TX lanes
-------------------

On the balanced rx_fclk tree the capture clock reached the capture flip-flops 70 to 160 ps after the data (cts-2 before the change, -56 to -156 ps). The capture pairs now stand beside their pins on a tap off the rx_fclk mux, and each lane has its input buffer and one more buffer of the same kind. With one buffer the lanes sat at -50 to -55 ps at SS (cts-2); with two they sit at -17 to -22 ps at SS and -12 to -14 ps at FF (cts-3).

Each TX launch flip-flop now drives its lane's inverter and one BUFx2 that carries every other load. In cts-2 before this change, the last flip-flop of a scan chain drove 35 fF of wire to scan_out, and that lane left 202 ps after tx_fclk. The three lanes keep the same cells and are held from repair. In cts-3 the data lanes leave 1.4 and 2.4 ps after tx_fclk at SS, and 0.8 and 1.0 ps at FF.

Figures after the tree and repair
---------------------------------

From ``scripts/clock_report.tcl`` on the database after the tree and repair, one corner a session, placement parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - cts-2 SS
     - cts-3 SS
     - cts-3 FF
     - target
   * - core_clk insertion, latest register
     - 452.7 ps
     - 415.3 ps
     - 282.4 ps
     - 350 ps
   * - core_clk skew (late arrivals)
     - 139.2 ps
     - 115.4 ps
     - 89.4 ps
     - 80 ps
   * - rx_fclk insertion and skew at the capture flip-flops
     - 70.1 ps, 1.0 ps
     - 70.1 ps, 0.9 ps
     - 38.4 ps, 0.9 ps
     - 350 ps, 80 ps
   * - RX data minus capture clock, worst lane
     - -55.2 ps
     - -22.1 ps
     - -14.0 ps
     - within ±50 ps
   * - tx_fclk insertion
     - 269.3 ps
     - 270.3 ps
     - 155.9 ps
     - 420 ps
   * - TX lane minus tx_fclk, worst lane
     - 2.5 ps
     - 2.4 ps
     - 1.0 ps
     - within ±50 ps
   * - clock pins over 60 ps slew at TT
     - 223
     - 27
     -
     - 0

Setup at SS on the core_clk paths after the tree and repair was -17.8 ps in cts-3, with 6,915 hold buffers (8,962 in cts-1). After global routing and a repair on its parasitics (grt-3), core_clk setup was -1.0 ps and hold -4.1 ps, with no overflow.

core_clk still misses its insertion and skew targets. The H-tree from the trunk has five levels of about 45 ps at SS, and the gates add about 40 ps to the registers behind them. This is the third tree built for the block, so the miss stands in ``signoff/pending`` with these figures.

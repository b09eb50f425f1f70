Clock tree, fourth pass
=======================

The third tree (cts-4) reached 393.5 ps of core_clk insertion at SS on the routed and extracted database, against 350 ps, with LVT buffers and gates on one tree for the whole L. This pass changed the cells, the wires and the shape of the tree. Each step was judged on the placed database of the current netlist (place-6 and the trials on it) with ``scripts/clock_report.tcl`` or a trial that builds only the tree, one corner a session.

SLVT and a double-width rule
----------------------------

The clock buffers, clock gates and the clock mux became SLVT, the trunk driver a BUFx24, and the nets that drive only clock buffers and gates got a non-default rule of double width and spacing on M4 to M7 (cts-6). The tree figures improved little:

.. list-table::
   :header-rows: 1

   * - figure (cts-6)
     - SS, placement
     - SS, global route
     - FF, global route
   * - core_clk insertion, latest register
     - 400.5 ps
     - 381.0 ps
     - 261.6 ps
   * - core_clk skew
     - 87.6 ps
     - 89.9 ps
     - 68.4 ps
   * - rx_fclk insertion (whole domain)
     - 299.6 ps
     - 259.2 ps
     - 177.0 ps

The latest register's clock path showed why. The tree builder roots its tree at the middle of its sinks, which lies at the bend, so the path ran from the pin at the top edge down 148 µm to the root and back up into the arm, through nine stages (mux, trunk, a repair buffer, root, two H-tree levels, a long-wire buffer, a leaf and the gate clone), each of 25 to 55 ps with its wire:

::

    core_clk_trunk/Y (BUFx24_ASAP7_75t_SL)                     953.8
    wire22136/Y (BUFx12f_ASAP7_75t_SL)                         983.0
    clkbuf_0_core_clk_trunk_clk/Y (BUFx16f_ASAP7_75t_SL)      1024.7
    clkbuf_2_0_0_core_clk_trunk_clk/Y (BUFx16f_ASAP7_75t_SL)  1073.7
    clkbuf_3_0_0_core_clk_trunk_clk/Y (BUFx16f_ASAP7_75t_SL)  1115.0
    max_length22135/Y (BUFx16f_ASAP7_75t_SL)                  1141.2
                  135.7   40.5 1181.7 ^ clkbuf_leaf_18_core_clk_trunk_clk/A
    _127192__clone1/GCLK (ICGx4_ASAP7_75t_SL)                 1241.8

Global routing put 0.4% of its M7 capacity to use, so the double-width upper nets ran mostly on M4 to M6.

Trials on the tree alone
------------------------

Each trial built the tree on the same placement and read the late arrivals of every core_clk register at SS with placement parasitics.

.. list-table::
   :header-rows: 1

   * - trial
     - earliest
     - median
     - 95th percentile
     - latest
   * - cts-6 tree (clusters of 30 registers within 60 µm, buffers 100 µm apart)
     - 313.5 ps
     - 342.6 ps
     - 369.5 ps
     - 403.5 ps
   * - clusters of 60 within 80 µm
     - 295.0 ps
     - 332.6 ps
     - 368.9 ps
     - 405.4 ps
   * - clusters of 60 within 80 µm, buffers 150 µm apart
     - 291.8 ps
     - 350.9 ps
     - 384.2 ps
     - 423.3 ps
   * - one tree for each part of the L, fed from a spine above the bend
     - 284.1 ps
     - 340.0 ps
     - 368.0 ps
     - 388.5 ps
   * - the same with the region buffers at the middle of their parts
     - 281.7 ps
     - 345.6 ps
     - 374.4 ps
     - 400.4 ps
   * - regions, with gate clusters of 10 within 60 µm
     - 285.8 ps
     - 340.5 ps
     - 368.6 ps
     - 389.4 ps

Splitting the tree by the parts of the L removed the detour and took 15 ps off the latest register. The parts' own trees still spread by about 100 ps each (arm 284 to 382 ps, lower leg 316 to 388 ps). Registers behind a clock gate came earlier than free registers (median 327 against 343 ps), so the gates are not what makes the tail. The median of 340 ps is set by the number of stages below the region buffer (a root for the registers, which the tree builder separates from the gates, two or three H-tree levels and a leaf), and by the wire on each at placement estimates.

The slow clock pins at TT were registers that the tree builder left on upper-level nets or at the far end of a leaf (up to 102 ps). Each such group now gets a buffer of its own; in the trial this left no pin over 60 ps at TT (47.4 ps worst, placement parasitics) and moved the latest register to 407.9 ps.

The flow keeps the regional tree with the split buffers. The routed insertion is measured in the closure run.

Run on the frozen RTL
---------------------

On the netlist of the RTL frozen at 4da9017 (synth-7, 82,683 cells), the regional tree (cts-7) gave, with placement parasitics and one corner a session:

.. list-table::
   :header-rows: 1

   * - figure (cts-7)
     - SS
     - FF
     - target
   * - core_clk insertion, latest clock pin (SRAMs included)
     - 400.9 ps
     - 289.2 ps
     - 350 ps
   * - core_clk skew
     - 130.6 ps
     - 105.7 ps
     - 80 ps
   * - rx_fclk insertion, whole domain
     - 297.8 ps
     - 228.7 ps
     - 350 ps
   * - rx_fclk skew without the capture flip-flops
     - 61.1 ps
     - 61.6 ps
     - 80 ps
   * - rx capture insertion and skew
     - 64.6 ps, 1.0 ps
     - 36.7 ps, 1.1 ps
     - 350 ps, 80 ps
   * - tx_fclk insertion
     - 278.6 ps
     - 157.4 ps
     - 420 ps
   * - TX lanes against tx_fclk (tx_fclk later)
     - 11.9 ps
     - 3.7 ps
     - 50 ps, about 11 ps to centre
   * - clock pins over 60 ps at TT
     - 0 (47.8 ps worst)
     -
     - 0

The TX window is now centred by construction (11.9 ps at SS against 27.5 ps with the placer's own layout in cts-6). The latest clock pins were the occupancy maps' and the engine row's SRAMs (392 to 401 ps), which hang on a leaf through a buffer of their own, and the earliest were arm registers at 270 ps, so the skew rose to 130.6 ps. The SRAM pins are therefore joined one level above their nearest leaf from 028a055 on; that change has not been run.

Global routing of cts-7 (grt-7) had no overflow and left core_clk setup at -1.1 ps and hold at +9.5 ps in the flow's two-corner session. Detailed routing of grt-7 was stopped at its fortieth iteration with 423 violations when the session ended, so no routed or extracted figure of this tree exists, and no sign-off run was made on it.

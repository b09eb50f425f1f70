Power grid for static IR drop
=============================

Run signoff-5 missed the specification's static IR drop limit of 3% on both rails, with 7.25% on VDD and 15.6% on VSS at the engine row's delay macros. The grid was redesigned from the drop and current maps of the sign-off ir check, in three steps on one placed database.

Method
------

Each step rebuilt the supply wiring of the placed database of the current design (3_place, 75,277 cells before repair) with flow/dss_slice/pdn.tcl and ran ``signoff run signoff/dss_slice.toml --only ir``, with the feed points that pdn.tcl writes copied into the ``[power]`` table. The first attempt on the placed database stopped before the drop analysis:

.. code-block:: text

   error run: extraction found no routed net; see .../parasitics/SS.log

The power check extracts the signal nets, so a copy of the placed database was routed once for this study (global routing, then two detailed-routing iterations that left 1,596 violations), and the grid of each step was rebuilt on that copy. The power of this netlist, without a clock tree or repair buffers, is 124.6 mW (the sum of the instance powers that the check used), against 150.7 mW in signoff-5. The drop scales about linearly with power, so the figures below are lower than a full run's by about a fifth.

The check reads the following resistances, in ohms a square for metal and ohms a cut for vias:

.. list-table::
   :header-rows: 1

   * - layer
     - M1
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7 to M9
   * - metal
     - 1.268
     - 0.832
     - 0.654
     - 0.487
     - 0.463
     - 0.380
     - 0.401
   * - via below the layer
     -
     - 17.2
     - 17.2
     - 17.2
     - 11.8
     - 11.8
     - 8.2 (V6, V7), 6.3 (V8)

Step 0, the grid of signoff-5
-----------------------------

.. code-block:: text

   fail drop/VDD: 5.3254 % (at most 3), 37.3 mV at u_fft_engine.g_stage[6].u_stage.position[1]$_SDFF_PP0_ (149.877, 269.73)
   fail drop/VSS: 12.047 % (at most 3), 84.3 mV at u_fft_engine.g_stage[6].u_stage.u_delay.g_single.read_address[1]$_SDFF_PN1_ (150.309, 271.62)
   note: static, with ideal supplies: VDD at the 36 points of power.sources; VSS at the 28 points of power.sources

VSS dropped at least 22 mV everywhere, even in the leg's lower right corner, where VDD dropped 2 to 4 mV, and 40 to 84 mV over the arm. The chip grid was sparse. M9 had one strap a rail every 50 um, M8 one every 25 um, and each bump fed a single point of a 1.6 um strap, so the current crowded into a few microns of 0.25 ohm/um metal. Neither M8 rail reached the top 20 um of the die (the last straps were at 260.3 and 265.9 um), where the engine row's macros sit. VSS had 28 bumps against 36 for VDD, because its row pitch left its highest bump at y = 237.5 um, 49 um below the top edge.

Step 1, bump map and chip grid
------------------------------

Bumps of both rails now stand in every row, alternating every 25 um along the row and from one row to the next, so that each rail keeps a 50 um pitch and has 36 bumps. The rows are 18.4 um from the top and bottom edges, and the nearest columns are 12.5 um from the notch's inner edge. M8 and M9 carry only the grid, so they were made dense: 1.6 um straps at 8.33 um a rail, three pairs to every 25 um between bump columns, which puts two straps of each rail under every 16 um pad. Each bump feeds three points on every strap of its rail that its pad covers (216 points a rail). M8 now runs to within 1.3 um of the top edge and 0.6 um of the bottom edge.

.. code-block:: text

   fail drop/VDD: 3.2906 % (at most 3), 23 mV at u_fft_engine.g_stage[6].u_stage.position[1]$_SDFF_PP0_ (149.877, 269.73)
   fail drop/VSS: 3.8447 % (at most 3), 26.9 mV at u_fft_engine.g_stage[6].u_stage.u_delay.g_single.read_address[1]$_SDFF_PN1_ (150.309, 271.62)

The leg now dropped 1 to 2 mV and the arm 4 to 8 mV, with sharp peaks at the ends of rows beside macros and in the buffer row's channels. The current map of the worst row (VSS, y = 271.62 um, between the stage 7 and stage 6 delay macros at 140.5 and 151.36 um) shows why:

.. code-block:: text

   M2,145.9350,271.6200,M3,146.1000,271.6200,1.381e-04
   M1,149.3910,271.6200,M1,149.6070,271.6200,6.236e-05
   M2,149.1750,271.6200,M2,149.3910,271.6200,9.495e-05

The registers at the row's end draw 157 uA, which runs 4 to 5 um along the 0.018 um M1 and M2 rails (about 28 ohm/um together) to the only via stack at x = 146.1 um. The next VSS strap, at 151.5 um, lies over the macro, whose M1 to M4 obstruction leaves it no stack. In the channel at x = 234 um one stack carried 162 uA. The core's M5 straps at 5.4 um a rail were too far apart for the row ends and the dense channel logic, and the small macros got only one or two of them a rail (the stage 7 delay macro, 8.36 um wide, one).

Step 2, core M5 straps at 2.7 um
--------------------------------

The core's M5 straps were halved to 2.7 um a rail. No rail end is now more than 2.7 um from a via stack, every M5 to M6 crossing shares half the current, and each macro gets at least three straps a rail across all of its M4 supply pins, with a 1 x 2 cut array (the most that the 0.12 by 0.096 um overlap holds) at each crossing. The 8.36 um macros now have 54 to 76 M4 to M5 vias a rail, the 2048x39 buffers 1,519 to 1,736.

.. code-block:: text

   pass 1.5849 % (at most 3), 11.1 mV at u_fft_engine.g_stage[7].u_stage.position[0]$_SDFF_PP0_ (161.325, 268.11)
   pass 1.949 % (at most 3), 13.6 mV at u_fft_engine.g_stage[6].u_stage.u_delay.g_single.read_address[1]$_SDFF_PN1_ (150.309, 271.62)

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - grid
     - VDD
     - VSS
     - worst place
   * - 0
     - grid of signoff-5
     - 5.33% (37.3 mV)
     - 12.05% (84.3 mV)
     - row ends left of the stage 6 delay macro, (150.3, 271.6)
   * - 1
     - bump map, M8 and M9 at 8.33 um a rail
     - 3.29% (23.0 mV)
     - 3.84% (26.9 mV)
     - the same row ends
   * - 2
     - core M5 at 2.7 um a rail
     - 1.58% (11.1 mV)
     - 1.95% (13.6 mV)
     - the same row ends (VSS), rows right of the stage 6 delay macro (VDD)

At the 150.7 mW of signoff-5 the drop of step 2 would be about 1.9% on VDD and 2.4% on VSS (estimate, scaled by power).

The grid of step 2 was also built on the placed database itself. check_power_grid finds every shape of both nets connected, no supply shape lies in the notch, and the sign-off grid and macros checks pass (run drc_2). Global routing of the placed database has no overflow with either grid. The halved M5 pitch takes 7.9% of the M5 routing resources (1,680,523 to 1,547,452) and 5% of M3, and M5 use rose from 3.66% to 4.27%.

Open
----

- The figures come from the placed netlist, routed only for extraction. A full run on the final database must confirm them.
- DRC of the grid ran on a GDS of the placed database (run drc_2, below). The routing check (shorts) was not run, because the study's signal routing predates the M5 change and overlaps the new straps.
- The worst place is still a row end beside a macro. A few row ends beside macros sit up to 2.7 um from a via stack, and the M5 straps that cross a macro's edge keep no stack under the macro.
- The 16 um pad and the site offsets stand for the chip's bump map. They must be confirmed with the chip's integration. With one feed point a bump, the drop would be higher.
- At 55 places a core M5 strap overlaps the first 18 nm of a 256x32 macro's M4 supply pins, where pdngen inserts no via (PDN-0110). The other straps over those macros land on every pin.

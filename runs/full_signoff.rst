First full sign-off
===================

.. image:: images/routed.png
   :width: 700

The picture shows the routing layers M2 to M7 of the final GDS of run route-4.

Trial runs
----------

Two routed trials came before the recorded run. Their sign-off runs left out the function checks, which do not depend on the layout.

The first (route-1b, from the grt-1 database of the first pass) routed to one violation in 20 iterations and was taken through fill and GDS. Its sign-off run passed placement, grid, antenna, DRC (outside the classes that stock blocks also break) and LVS, which showed that the back end of the flow works. It also found faults in the flow:

- The SRAM clock buffers and their nets had the same names, so the written netlist could not be read, and equivalence, crossings, power and IR drop could not run.
- The functional inputs' bound in shift mode matched no path, and 14,953 scan-enable pins had a slew up to 812 ns, since repair passes over a net held by case analysis.
- The scan inputs had no port buffer, as buffer_ports passes over inputs held by case analysis.
- In shift mode, paths between the core_clk and rx_fclk trees had up to 156 ps of hold to repair.

The second (route-2, from cts-2 and grt-2) ran through the same checks. Equivalence with the synthesized netlist and with the RTL, structure, placement, macros, routing, DRC and LVS passed. It found:

- Gate-level simulation, power and IR drop could not run, because synthesis had split the ports into bits and the netlists no longer had the RTL's port names. Synthesis now keeps bus ports.
- 729 clock-domain crossings had no entry. They are now listed with their schemes.
- 12 supply pins of the held TX lane cells were on no net, because global_connect passes over held cells. Supplies are now tied before the cells are held.
- 220 pins had a slew over 320 ps, mostly the enables of clock-gate clones whose nets spanned the die. The clock-tree stage now repairs slew and capacitance after cloning.
- Setup -41.8 ps at SS, hold -16.7 ps at FF in func mode and -23.3 ps at FF in shift mode. Global routing now has its own repair, with a hold margin.
- TX output setup -7.3 ps at SS. tx_fclk is now one flavour slower than the data lanes.
- 38 inputs had no input delay in shift mode. They now have one.
- Two registers that drive scan_out were 50 ps from the mean core_clk arrival, against 45 ps.

Detailed routing with the router's incremental mode could not serve as the ECO on this database: its guides no longer reached the pins after a repair (DRT "pin not visited"), and the resizer stopped on RSZ-0074 when it rebuilt nets from them. The ECO stage therefore swaps cells between flavours, which keeps every wire. On the route-3 database it took setup from -0.2 to +0.9 ps with 12 swaps. The first versions stopped the timer with a segmentation fault, which came from reading the paths of one path group after the search for the next group had freed them; the stage now reads each group's cells at once. Hold swaps were not tried again after that fix, so hold is left to the margins of the earlier stages (20 ps in shift mode before global routing, 10 ps at global routing).

The recorded run
----------------

The recorded chain is place-4 (commit 53254bb), cts-4 (9835f23), grt-5 and route-5 (efd57b6), and eco-5 with final and GDS (75e0713). Every stage's scripts are those of the last commit: the later commits changed only records, the ECO and the pending list. The stages ran from the committed files, with 8 threads up to the tree and 14 from global routing on.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - core_clk setup
     - core_clk hold
     - note
   * - place-4
     - 83,613
     - (ideal clocks)
     - +13.5 ps
     - utilization over the L 55.7%
   * - cts-4
     - 90,655
     - -3.0 ps
     - +1.0 ps
     - 5,992 hold buffers; 92 buffers for slew after the gate clones
   * - shift hold
     - 
     - 
     - 
     - 2,561 hold buffers at a 20 ps margin in shift mode
   * - grt-5
     - 94,633
     - -7.7 ps
     - +9.3 ps
     - no overflow; 1,283 hold buffers at a 10 ps margin
   * - route-5
     - 94,633
     - 
     - 
     - 0 violations after seven iterations (785 s)
   * - eco-5
     - 94,633
     - +0.4 ps
     - -2.9 ps
     - extracted, both corners in one session; 4 flavour swaps for setup

A first try of the global-route repair at a 20 ps hold margin (grt-4) kept the single-threaded hold repair busy for 37 minutes, inserted 4,914 hold buffers and left setup at -29.5 ps, so it was not routed.

The project's own checks on the final database, each corner in a session of its own with the extracted parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - core_clk insertion, latest register
     - 393.5 ps (miss)
     - 260.8 ps
     - 350 ps
   * - core_clk skew
     - 76.6 ps
     - 68.8 ps
     - 80 ps
   * - rx_fclk insertion and skew at the capture flip-flops
     - 69.1 ps, 1.4 ps
     - 38.5 ps, 1.5 ps
     - 350 ps, 80 ps
   * - RX data minus capture clock, worst lane
     - -20.6 ps
     - -14.0 ps
     - within ±50 ps
   * - tx_fclk insertion at its pin
     - 303.1 ps
     - 166.4 ps
     - 420 ps
   * - TX lanes against tx_fclk at the pins, worst lane
     - 40.1 ps (tx_fclk later)
     - 17.2 ps (tx_fclk later)
     - within ±50 ps
   * - SLVT share
     - 2.8% of 94,633 cells
     -
     - 25%
   * - utilization over the L, fill left out
     - 56.8%
     -
     - 53% at the start, 70% at most

The scan shift through all eight chains of the final netlist passed (scripts/scan_check.sh), as did the four-state reset check on the synthesized netlist (scripts/xcheck.sh) and the floorplan check on the final database (scripts/check_floorplan.tcl).

The RVT swap of the tx_fclk inverter and buffer put tx_fclk 40 ps after the data on its falling transition at SS, well past the 11 ps that the window's centre asks for. The divider flip-flop's output also has the more load. Swapping the inverter alone is the next step.

Sign-off results
----------------

Run signoff-5 was the full ``signoff run signoff/dss_slice.toml --record`` on the final database of eco-5, at 12 parallel jobs (74 minutes). Its verdict was SIGNOFF FAIL: 18 checks passed, and gatesim and power failed only because the pending list still named them. Its figures stand in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants
     - pass: 16 of 16 bench items, 98.1% lines and 96.5% branches, 26 of 30 mutants and 19 of 20 in control logic
   * - gatesim
     - pass: every bench run on the synthesized and the final netlist, from random starts and from all ones
   * - size, structure, equiv, rtl, crossings
     - pass
   * - placement, grid, macros, parasitics, corners, constrained, exceptions
     - pass
   * - antenna
     - not applicable: the kit has no antenna rules
   * - slack
     - setup met in every mode and corner; hold -2.9 ps at FF in func (1 endpoint), -28.0 ps at SS in shift from ``scan_in[3]`` (2 endpoints); TX output hold -20.5 ps at SS
   * - clocks
     - port skew met; clock-pin slew 65.3 ps at TT on 23 of 14,778 pins, against 60 ps
   * - electrical
     - 52 pins over the 320 ps slew limit at SS, up to 566 ps, on scan inputs and on the scan enables of clock-gate clones
   * - sdc
     - failed: the shift-mode input delays that this run's constraints added had no port entry in the configuration; the entries were added, and the check passes with them on the corrected database (24 of 24 items, run sdc-6)
   * - drc, lvs
     - failed on 11 M2 patch wires missing from the GDS, with 48,457 V1 enclosure and about 2,900 corner-spacing markers at the same places: the ECO saved its session's database after extraction, which drops the router's patches
   * - power
     - pass: 150.7 mW on the workload (122.0 mW in the macros, 8.3 mW in the clock network)
   * - ir
     - 7.25% on VDD and 15.6% on VSS (50.8 mV and 109 mV) at the engine row's regfile macro at (136.3, 272.1) µm, against 3%
   * - routing
     - failed on the same missing patches: 5,632 corner-spacing markers on M2 to M7 and a few end-of-line and spacing markers

The ECO now writes its swaps to a file and applies them to the routed database in a session of its own (flow/lib/eco_apply.tcl). On that database (run decks-6, ``signoff run --only lvs,drc``) LVS (7 of 7 items) and the routing check (6 of 6) passed. DRC on it had not finished when this record was written. The other checks were not run again on it: the swaps are the same, so its timing is that of signoff-5.

The IR drop miss is the largest. The engine row's macros along the top of the arm are fed through few M5 straps far from the M9 feed points, and VSS has 28 feed points against 36 for VDD. The grid over the arm needs work before the next run.

The hold misses are small and sit where the repair could not reach: a scan input's path in shift mode, one scan path at FF, and the TX lanes, which are held from repair. The slew misses come from the scan enable, which case analysis holds in both modes, so the clock-tree stage's repair passed over the enables of the gate clones that it had just added. The clock-pin slew misses are the gate clones and rx_fclk leaves in the channels between the SRAMs.

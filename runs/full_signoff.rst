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

Sign-off of run15
=================

Run15 implements the RTL frozen at 4d05f83 (release 1.3: the link-loss discard for any number of losses, the slot decision when windows stop, one Gray write pointer with an eight-edge rx reset, and synchronizers with nothing between their stages in the RTL) in the outline, floorplan, power grid and clock structure of run14. The constraints add the 200 ps bound between the stages of each synchronizer, and the scan stitching ends the rx_fclk chain on ``u_lane_rx.aligned``. A clone of f1d9514 with an empty build folder ran ``make gds`` at 8 threads. The clone was then brought to 53f522e, which changes only tests, the model, documents, the sign-off configuration and the project's own checks (``git diff f1d9514 53f522e -- rtl flow constraints design.json`` is empty), and ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=7``, in which make found the layout up to date. Two earlier starts from empty builds were stopped: the one at 4d05f83 failed in placement, since the scan stitching looked for the chain's end register without the cell-type suffix that synthesis appends to its name (fixed in b5b02f4), and the one at b5b02f4 was stopped in synthesis when the exception's reason was moved right above it in the SDC (f1d9514).

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS
     - hold WNS
     - tx setup / hold
     - finished
   * - synthesis
     - 83,420
     -
     -
     -
     - 21:04
   * - placement (ideal clocks, lanes held out)
     - 92,849
     - -34.3 ps
     - 13.6 ps
     -
     - 21:18
   * - tree and repair
     - 97,484
     - -10.7 ps
     - -9.2 ps
     - 9.0 / 8.0 ps
     - 21:25
   * - shift hold, global route and repair (overflow 0)
     - 105,857
     - -1.9 ps
     - 7.2 ps
     - 9.0 / 7.2 ps
     - 21:39
   * - detailed route, 0 violations in 2,505 s
     -
     - -8.8 ps
     - 4.1 ps
     -
     - 22:22
   * - flavour swaps (10), skew ECO (19 swaps, 95.0 to 73.1 ps at SS)
     -
     - 4.3 ps
     - 4.1 ps
     -
     - 22:31
   * - hold ECO: func 18 delay cells, shift none
     -
     - 4.3 ps
     - 6.0 ps
     -
     - 22:35
   * - ECO routing, 0 violations (DRT-1231 in two attempts, clean in the third)
     -
     -
     -
     -
     - 23:08
   * - flavour swaps again (none needed), final database, GDS
     - 105,877
     - 4.3 ps
     - 6.0 ps
     - 8.6 / 7.5 ps
     - 23:15

The flow took 2 h 11 min from synthesis to the GDS, of which the ECO routing took 34 min in three attempts. Placement started 16 ps better than run14's and the tree 9 ps worse. The flavour swaps took detailed routing's -8.8 ps to +4.3 ps, and the skew ECO needed 19 swaps (7 in run14), since the tree came out at 95.0 ps of skew at SS. The shift-mode hold ECO needed no delay cell (105 in run14).

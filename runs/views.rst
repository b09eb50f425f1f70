Hand-off views
==============

The views and their checks were run twice before the closure run. Run views-1 used a copy of the clock-tree database ``4_cts`` of a flow run, before any routed database existed. Run views-2 used the final database of route-7 with its SPEF (below). That database has 89,775 cells and, by its own report, -103.0 ps of setup and -120.0 ps of hold slack, so it serves to prove the scripts and shows how far the models follow the netlist. It has no extracted parasitics, so every session timed it on placement estimates. The closure run repeats everything on the final database and its SPEF.

.. code-block:: text

   make views VIEWS_STAGE=4_cts NUM_CORES=2

The whole target took about 10 minutes on 2 threads.

Results of views-1
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Check
     - Result
     - Note
   * - LEF read back
     - pass
     - 82 pins, obstructions on M1 to M9, none in the notch
   * - SDC, func
     - pass
     - the tx_fclk port, where the generated clock is defined, is left out as an endpoint
   * - SDC, shift
     - fail
     - 7,716 unconstrained endpoints, which the project's own ``constraints/shift.sdc`` also leaves on this database (below)
   * - Liberty at SS and FF
     - fail
     - setup and hold of every input agree, the early clock-to-output delays and the transmit window do not (below)

Liberty models against the flat netlist
---------------------------------------

The check times the flat netlist and the model alike, with zero port delays, and takes the larger of 2 ps and 2% of the flat figure as its tolerance. The table gives the largest difference of each kind of figure, model less flat.

.. list-table::
   :header-rows: 1
   :widths: 34 10 16 10 16 14

   * - Figure
     - Count
     - Largest difference at SS
     - Over tolerance at SS
     - Largest difference at FF
     - Over tolerance at FF
   * - setup of an input against its clock edge
     - 46
     - 0.00 ps
     - 0
     - 0.00 ps
     - 0
   * - hold of an input against its clock edge
     - 43
     - 0.00 ps
     - 0
     - 0.00 ps
     - 0
   * - late clock-to-output delay
     - 27
     - +11.99 ps (``status_running``)
     - 1
     - +6.07 ps (``status_ready``)
     - 0
   * - early clock-to-output delay
     - 27
     - +50.67 ps (``status_lte_locked[0]``)
     - 27
     - +31.22 ps (``status_lte_locked[0]``)
     - 27
   * - transmit lane less tx_fclk, late
     - 2
     - -6.09 ps
     - 2
     - -2.61 ps
     - 2
   * - transmit lane less tx_fclk, early
     - 2
     - +6.34 ps
     - 2
     - +2.65 ps
     - 2

Some of the figures, from ``build/dss_slice/views_check/liberty_SS.txt`` and ``liberty_FF.txt``:

.. code-block:: text

   port          figure           clock    edge      flat     model    diff  SS
   rx_data[0]    setup            rx_fclk  rise     33.29     33.29    0.00  pass
   rx_data[0]    hold             rx_fclk  fall     36.97     36.97    0.00  pass
   time_strobe   setup            core_clk rise   -189.56   -189.56    0.00  pass
   status_ready  clock_to_output  core_clk max     579.67    591.52   11.85  FAIL
   status_ready  clock_to_output  core_clk min     536.15    580.40   44.25  FAIL
   tx_data[0]    clock_to_output  core_clk max     292.74    292.78    0.04  pass
   tx_data[0]    lane_minus_clock tx_fclk  max     -16.77    -22.86   -6.09  FAIL
   port          figure           clock    edge      flat     model    diff  FF
   status_ready  clock_to_output  core_clk min     373.82    401.26   27.44  FAIL
   tx_data[0]    lane_minus_clock tx_fclk  min     -15.43    -12.78    2.65  FAIL

The early clock-to-output delays fail because ``write_timing_model`` writes one delay table for each output arc, taken from the late arrival, and the timer uses it for minimum analysis as well. The flat netlist's early arrival is lower even without a derate, because minimum analysis takes the smaller pin capacitances and slews along the clock tree and the data path. On ``status_ready`` at SS the register's clock arrives at 400.2 ps late and 372.7 ps early. The transmit window fails for the same reason, since the model's tx_data and tx_fclk arcs give no spread between early and late. The model therefore reads hold at the chip's receivers of the outputs optimistic, by up to 51 ps at SS and 31 ps at FF on this database, and the transmit window narrower than it is by about 6 ps at SS and 3 ps at FF. No setting of the writer changes this, so it stays a listed miss. Until it is closed, output hold and the transmit window are to be timed on the flat netlist with its SPEF.

The late clock-to-output delays of the status outputs are 8 ps to 12 ps higher in the model at SS, and 4 ps to 6 ps at FF, while the transmit outputs agree within 0.1 ps. The cause was not established. ``status_running`` at SS exceeds the tolerance by 0.4 ps.

Shift-mode constraints on this database
---------------------------------------

On ``4_cts`` both the view and ``constraints/shift.sdc`` itself leave 7,716 endpoints unconstrained in shift mode. With ``scan_en`` held at 1 by case analysis, ``report_disabled_edges`` lists the CLK to GCLK arcs of 453 clock gates as constant, so the registers behind them launch no timed path. The scan inputs they feed and some data inputs are the unconstrained endpoints. Whether the final database shows the same is left to the closure run.

Each check fails on a bad input
-------------------------------

The bad inputs were made from the views of views-1 in ``build/tmp/bad/`` and are not kept.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Check
     - Bad input
     - Result
   * - ``scripts/check_lef.tcl``
     - the leg's M1 obstruction widened to start at x = 150 µm, into the notch, and ``rx_fclk`` given ``DIRECTION OUTPUT``
     - ``LEF CHECK FAIL: 2 items``, naming ``rx_fclk direction OUTPUT, database INPUT`` and 1 M1 obstruction in the notch
   * - ``scripts/check_liberty.tcl``
     - the SS model placed as the FF model, a fast view with the slow delays
     - ``LIBERTY CHECK FAIL: 134 items``, for instance ``rx_data[0]`` setup against the rising edge 33.29 ps in the model and 11.52 ps in the flat netlist
   * - ``scripts/check_sdc_views.tcl``
     - the func view with ``time_*`` misspelt in one input delay and both output delays of ``status_*`` removed
     - ``SDC CHECK FAIL func: 2 items``, with ``matches nothing: get_ports timebase_*`` and 16 unconstrained endpoints, the status outputs

The first version of the SDC check passed the misspelt query. Its wrappers of the object queries called the timer's command with ``{*}``, and the timer's warning for an empty match reads the calling command as a list, which then failed with ``list element in braces followed by "$args"``. The error stopped ``read_sdc`` before the query was counted. The wrappers now build the call with ``eval``, and the bad input fails as the table shows.

What was not run
----------------

Nothing was run on a routed or extracted database, and the GDS and SPEF views were not linked, since neither exists before the final stage. The views were not compared with the sign-off command's own extraction. No view is committed.

Run views-2 on route-7
----------------------

Run views-2 built and checked the views on the final database of route-7 (commit 1070373, an earlier RTL than the freeze), copied with its SPEF and GDS into a build folder of its own. Every figure in this section is from route-7 and is marked as such in doc/integration.rst. The closure run's figures replace them. The database has 102,888 cells and, by its own report, -105.4 ps of setup and -97.1 ps of hold slack. Its power grid is the one before the grid of commit f5c8858.

.. code-block:: text

   make views views-check FLOW_DIR=build/final7 NUM_CORES=3

Building the views took about 12 minutes on 3 threads and the checks about 15 minutes.

Early Liberty model
~~~~~~~~~~~~~~~~~~~

``write_timing_model`` writes one table for each output arc, from the late arrival, and the timer uses it for minimum analysis as well. The flat netlist's early arrival is lower with no derate at all, and the cause is the kit's pin capacitance ranges (for instance ``rise_capacitance_range (0.821329, 1.12356)``), whose lower bound minimum analysis takes for every load. On ``status_ready`` at SS:

.. code-block:: text

                       clock at the flip-flop   output
   late analysis            261.62 ps          635.85 ps (fall)
   early analysis           242.67 ps          599.50 ps (rise)

A derate cannot close this, because the writer sets the constraints' derates aside while it writes (OpenSTA ``MakeTimingModel``, which swaps port delays, external loads, derates and clock insertions out of the constraints before it searches). The run shows it too: the models are written with the view's 5% derates in their constraints, and their setup and hold arcs still equal the flat netlist's timed without a derate. Each corner now gets a late model and an early model, read with ``read_liberty -max`` and ``read_liberty -min``. The early one is written from copies of the cell libraries with every capacitance range cut to its lower bound, so its late analysis takes the early loads and slews. Its output pins come from that session, and its input pins, with the setup and hold arcs, from the late model.

A first version took the whole early model from that session. Its hold arcs were then 4 ps to 20 ps lower than the flat netlist's (``time_strobe`` hold 92.79 ps against 113.05 ps at SS), because minimum analysis checks hold against the late clock, which the cut ranges had made early too. The hold arcs are now the late model's.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - Figure, largest difference model less flat
     - Count
     - One model, SS
     - Late and early, SS
     - Late and early, FF
     - Over tolerance
   * - setup of an input against its clock edge
     - 46
     - 0.00 ps
     - 0.00 ps
     - 0.00 ps
     - 0
   * - hold of an input against its clock edge
     - 43
     - 0.00 ps
     - 0.00 ps
     - 0.00 ps
     - 0
   * - late clock-to-output delay
     - 28
     - -2.59 ps
     - -2.59 ps (``status_link_up``)
     - -2.12 ps (``status_link_up``)
     - 0
   * - early clock-to-output delay
     - 28
     - +33.51 ps (``status_lte_locked[0]``), 28 over
     - +3.37 ps (``scan_out[1]``)
     - -0.92 ps (``status_link_up``)
     - 0
   * - transmit lane less tx_fclk, late and early
     - 4
     - -6.93 ps
     - ±5.23 ps
     - ±2.79 ps
     - 4 at SS, 4 at FF

The column "one model" is the bad input of the Liberty check below, the late model read as the early one, which is what a single model a corner gives. The late clock-to-output delays of the status outputs, which were 8 ps to 12 ps high in views-1 on placement estimates, agree within 2.6 ps on the extracted parasitics.

The transmit window still fails by 5.23 ps at SS and 2.79 ps at FF. The flat netlist removes the clock reconvergence pessimism of the clock path that a lane's flip-flop and the tx_fclk divider share, and a boundary model cannot, since its clock-to-output arcs of tx_data and tx_fclk are separate:

.. code-block:: text

   Startpoint: u_tx_framer.launch_data[0]$_SDFF_PN0_
   Endpoint: tx_data[0] (output port clocked by tx_fclk)
    223.18  223.18   clock network delay (propagated)
      8.55  231.73   clock reconvergence pessimism
    230.40   data arrival time          1.34 slack (MET)

The model's window is wider than the flat netlist's on both sides, so it errs towards a failure at the chip. The check stays as it is and this difference stays a listed miss. The window is signed off on the flat netlist with its SPEF, as the per-lane skew report does.

Shift constraints
~~~~~~~~~~~~~~~~~

With ``scan_en`` held at 1, OpenSTA disables the clock arcs of every clock gate, and on route-7 the shift view then leaves 7,910 endpoints unconstrained (``scan_out[0]``, ``scan_out[2]`` to ``scan_out[4]``, data and scan inputs of the registers behind the gates). The shift view now leaves ``scan_en`` free with the scan inputs' budget and holds ``test_mode``, so it times the shift and capture paths together under scan_clk. ``constraints/shift.sdc``, which the sign-off command reads, is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Shift view
     - Unmatched queries
     - Unconstrained endpoints
   * - ``scan_en`` held at 1 (bad input below)
     - 0
     - 7,910
   * - ``scan_en`` free
     - 0
     - 0

Results of views-2
~~~~~~~~~~~~~~~~~~

.. code-block:: text

   LEF CHECK PASS
   LIBERTY CHECK FAIL: 8 items over a tolerance of 2.0 ps or 2.0%
   SDC CHECK PASS: PASS func, PASS shift

The LEF check found 83 pins against 83 ports, the lane order as agreed, and no obstruction in the notch on any layer. The func view left only the tx_fclk port out as an endpoint, the source of its generated clock.

Bad inputs of views-2
~~~~~~~~~~~~~~~~~~~~~

The bad inputs were made from the views of views-2 in a scratch folder under ``build/`` and are not kept.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Check
     - Bad input
     - Result
   * - ``scripts/check_lef.tcl``
     - the leg's M1 obstruction widened to start at x = 150 µm, into the notch, and ``rx_fclk`` given ``DIRECTION OUTPUT``
     - ``LEF CHECK FAIL: 2 items``, naming ``rx_fclk direction OUTPUT, database INPUT`` and 1 M1 obstruction in the notch
   * - ``scripts/check_liberty.tcl``
     - at SS, the late model read as the early model as well
     - ``LIBERTY CHECK FAIL: 32 items``, every early clock-to-output delay over tolerance (``status_ready`` 621.90 ps in the model, 599.50 ps flat) and the transmit window
   * - ``scripts/check_sdc_views.tcl``, func
     - the func view with ``time_*`` misspelt in one input delay and both output delays of ``status_*`` removed
     - ``SDC CHECK FAIL func: 2 items``, with ``matches nothing: get_ports timebase_*`` and the 17 status outputs unconstrained
   * - ``scripts/check_sdc_views.tcl``, shift
     - the shift view with ``set_case_analysis 1 [get_ports scan_en]`` put back
     - ``SDC CHECK FAIL shift: 1 items``, 7,910 unconstrained endpoints

What was not run in views-2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views were not compared with the sign-off command's own extraction or timing. The Liberty models were checked at SS and FF in func mode only, since no model is written for shift mode. The early model's exactness rests on one register path to each output, which the check confirms through the figures of all 28 outputs but which was not traced path by path. The LEF abstract was read back into OpenROAD only, and no other reader was tried. No view is committed.


Views of the closure run
------------------------

``make views`` and ``make views-check`` ran on the final database of run10 (commit 6d799ca) with its extracted SPEF.

.. code-block:: text

   LEF CHECK PASS
   LIBERTY CHECK FAIL: 8 items over a tolerance of 2.0 ps or 2.0%
   SDC CHECK PASS: PASS func, PASS shift

The LEF has 83 pins and obstructions on M1 to M9 with none in the notch. Both SDC views match every object query and leave no endpoint unconstrained. The Liberty models follow the flat netlist within tolerance on every figure but the transmit window, where the largest other difference is 2.36 ps on the late clock-to-output of ``status_ecc_corrected`` (625.30 ps flat, 627.66 ps in the model, 2% allowed). The 8 failing items are the transmit window, for the reason given above:

.. code-block:: text

   tx_data[0]   lane_minus_clock tx_fclk  max      -1.68      3.92    5.60  FAIL
   tx_data[1]   lane_minus_clock tx_fclk  max      -0.31      5.35    5.66  FAIL
   tx_data[0]   lane_minus_clock tx_fclk  max      -0.28      2.67    2.95  FAIL
   tx_data[1]   lane_minus_clock tx_fclk  max       0.35      3.36    3.01  FAIL

(the first two lines at SS, the others at FF; flat, model, difference in ps)

Views of run11
--------------

``make views`` and ``make views-check`` ran inside ``make signoff`` on the final database of run11 (commit 540470a) with its extracted SPEF, side by side with the sign-off command.

.. code-block:: text

   LEF CHECK PASS
   LIBERTY CHECK FAIL: 8 items over a tolerance of 2.0 ps or 2.0%
   SDC CHECK PASS: PASS func, PASS shift

The Liberty models follow the flat netlist within tolerance on every figure but the transmit window; the largest other difference is 1.90 ps on the late clock-to-output of ``status_link_up`` at SS (523.72 ps flat, 521.82 ps in the model). The 8 failing items are the transmit window again, for the reason given above:

.. code-block:: text

   tx_data[0]   lane_minus_clock tx_fclk  max      -1.75      3.81    5.56  FAIL
   tx_data[1]   lane_minus_clock tx_fclk  max      -1.25      4.35    5.60  FAIL
   tx_data[0]   lane_minus_clock tx_fclk  max      -0.31      2.63    2.94  FAIL
   tx_data[1]   lane_minus_clock tx_fclk  max      -0.08      2.91    2.99  FAIL

(the first two lines at SS, the others at FF; flat, model, difference in ps; the min lines mirror them)

Transmit window in the Liberty models
-------------------------------------

Each model now carries the clock point that the tx flip-flops share. ``flow/lib/views_liberty.tcl`` walks the clock paths of ``tx_data[0]``, ``tx_data[1]`` and ``tx_fclk`` back from the ports and takes their last common pin, ``tx_clock_leaf_tap/Y`` on run11. The cell gets an internal clock pin, ``tx_launch_clock``, whose arc from ``core_clk`` carries the arrival at that pin without derates, late in the late model and early in the early one. The tx arcs start from the internal pin, less the same arrival, so their delay from ``core_clk`` is unchanged. The timer then removes the difference at the internal pin as clock reconvergence pessimism, as it does at the tap in the flat netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Arrival at ``tx_clock_leaf_tap/Y``
     - SS
     - FF
   * - late
     - 102.72 ps
     - 69.35 ps
   * - early
     - 96.06 ps
     - 66.20 ps

The first version moved only the tx arcs, and the window stayed 5.56 ps wide at SS. OpenSTA credits no pessimism below a clock pin that is a register clock of the cell itself, and ``core_clk`` still had the status, scan and time outputs and the inputs' setup and hold arcs. Those arcs now start from a second internal pin, ``core_register_clock``, with zero delay, and their figures did not move.

The Liberty check lists the arcs of an internal pin as the port arcs through it. It accepts a tx arc only when both its clock-to-output figure and the tx window figure exist, and with the window left out of the model's figures it fails the three tx arcs. The figures, their comparison and the tolerance are unchanged.

``make views views-check`` ran on run11's final database with ``-o`` on ``6_final.odb``, ``.spef`` and ``.gds``, since the checkout is newer than the database and make would otherwise rebuild the flow.

.. code-block:: text

   tx_data[0]   lane_minus_clock tx_fclk  max      -1.75     -2.85   -1.10  pass
   tx_data[1]   lane_minus_clock tx_fclk  max      -1.25     -2.31   -1.06  pass
   tx_data[0]   lane_minus_clock tx_fclk  max      -0.31     -0.52   -0.21  pass
   tx_data[1]   lane_minus_clock tx_fclk  max      -0.08     -0.25   -0.17  pass
   LEF CHECK PASS
   LIBERTY CHECK PASS: every figure within 2.0 ps or 2.0%
   SDC CHECK PASS: PASS func, PASS shift

(the first two lines at SS, the next two at FF; flat, model, difference in ps; the min lines mirror them within 0.1 ps)

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Transmit lane less tx_fclk, largest difference
     - SS before
     - SS after
     - FF before
     - FF after
   * - model less flat
     - 5.60 ps
     - 1.14 ps
     - 2.99 ps
     - 0.26 ps

The largest other difference is the late clock-to-output delay of ``status_link_up``, 1.90 ps at SS as in the views of run11 and 1.67 ps at FF. The largest early one is 0.96 ps (``scan_out[0]``, SS), and setup and hold of every input agree exactly.

The remaining 1.1 ps at SS has the opposite sign to the old miss, so the model's window is now slightly narrower than the flat netlist's. It comes from the early tx arcs, which are 0.9 ps above the flat netlist's early arrival, as they were before. The bad input, the late model read as the early model as well at SS, still fails with ``LIBERTY CHECK FAIL: 32 items``, every early clock-to-output delay and the tx window (``tx_data[0]`` window 6.91 ps narrower in the model than flat).

Views of run12
--------------

``make views views-check`` (4 threads) ran on run12's final database, which has the clock skew ECO (runs/clock_skew_eco.rst), at commit a3b4454.

.. code-block:: text

   views: tx arcs from tx_launch_clock at tx_clock_leaf_tap/Y, 69.35 ps late
   views: tx arcs from tx_launch_clock at tx_clock_leaf_tap/Y, 66.20 ps early
   tx_data[0]   lane_minus_clock tx_fclk  max      -1.75     -2.85   -1.10  pass
   tx_data[1]   lane_minus_clock tx_fclk  max      -1.25     -2.31   -1.06  pass
   tx_data[0]   lane_minus_clock tx_fclk  max      -0.31     -0.52   -0.21  pass
   tx_data[1]   lane_minus_clock tx_fclk  max      -0.08     -0.25   -0.17  pass
   LEF CHECK PASS
   LIBERTY CHECK PASS: every figure within 2.0 ps or 2.0%
   SDC CHECK PASS: PASS func, PASS shift

(the lane lines at SS, then at FF; flat, model, difference in ps)

The transmit path hangs on the early tap, which the skew ECO leaves alone, so its figures equal run11's. The largest other difference is again the late clock-to-output delay of ``status_link_up`` at SS, 528.14 ps flat and 526.24 ps in the model (1.90 ps), whose register now sits on a later branch than in run11.

Views of run13
--------------

``make signoff`` of run13 (a clean checkout of commit 7df06e0, runs/signoff_run13.rst) built the views of its final database and ran their checks, 4 threads, beside the sign-off command.

.. code-block:: text

   views: build/dss_slice/views/dss_slice.lef, 83 pins, obstructions on M1 M2 M3 M4 M5 M6 M7 M8 M9
   views: tx arcs from tx_launch_clock at tx_clock_leaf_tap/Y, 103.10 ps late
   views: tx arcs from tx_launch_clock at tx_clock_leaf_tap/Y, 96.31 ps early
   tx_data[0]   lane_minus_clock tx_fclk  max      -2.53     -3.77   -1.24  pass
   tx_data[1]   lane_minus_clock tx_fclk  max      -2.3      -3.53   -1.23  pass
   tx_data[0]   lane_minus_clock tx_fclk  max      -0.68     -0.94   -0.26  pass
   tx_data[1]   lane_minus_clock tx_fclk  max      -0.62     -0.87   -0.25  pass
   LEF CHECK PASS
   LIBERTY CHECK PASS: every figure within 2.0 ps or 2.0%
   SDC CHECK PASS: PASS func, PASS shift

(the tx arc lines at SS; the lane lines at SS, then at FF; flat, model, difference in ps)

The model's transmit window lies within 1.24 ps of the flat netlist's at SS and 0.26 ps at FF. The largest other difference is the late clock-to-output delay of ``status_ecc_error`` at SS, 597.82 ps flat and 595.84 ps in the model (1.98 ps), and of ``status_lte_locked[3]`` at FF (1.72 ps).

Views of run14
--------------

``make signoff`` of run14 (a clean checkout of commit a361af9, runs/signoff_run14.rst) built the views of its final database and ran their checks, 4 threads, beside the sign-off command.

.. code-block:: text

   views: build/dss_slice/views/dss_slice.lef, 83 pins, obstructions on M1 M2 M3 M4 M5 M6 M7 M8 M9
   views: tx arcs from tx_launch_clock at tx_clock_leaf_tap/Y, 109.06 ps late
   views: tx arcs from tx_launch_clock at tx_clock_leaf_tap/Y, 102.55 ps early
   tx_data[0]                 lane_minus_clock tx_fclk  max      -1.69     -2.81   -1.12  pass
   tx_data[1]                 lane_minus_clock tx_fclk  max       -1.7     -2.77   -1.07  pass
   tx_data[0]                 lane_minus_clock tx_fclk  max      -0.25     -0.47   -0.22  pass
   tx_data[1]                 lane_minus_clock tx_fclk  max      -0.29     -0.46   -0.17  pass
   LEF CHECK PASS
   LIBERTY CHECK PASS: every figure within 2.0 ps or 2.0%
   SDC CHECK PASS: PASS func, PASS shift

(the tx arc lines at SS; the lane lines at SS, then at FF; flat, model, difference in ps)

The model's transmit window lies within 1.17 ps of the flat netlist's at SS and 0.28 ps at FF. The largest other difference is the late clock-to-output delay of ``status_packet_error``, 539.53 ps flat and 537.61 ps in the model at SS (1.92 ps), and 1.63 ps at FF.

Views of run16
--------------

``make signoff`` of run16 (a clean checkout of commit ba57c3e, runs/signoff_run16.rst) built the views of its final database and ran their checks, 4 threads, beside the sign-off command.

.. code-block:: text

   views: build/dss_slice/views/dss_slice.lef, 83 pins, obstructions on M1 M2 M3 M4 M5 M6 M7 M8 M9
   views: tx arcs from tx_launch_clock at tx_clock_leaf_tap/Y, 108.80 ps late
   views: tx arcs from tx_launch_clock at tx_clock_leaf_tap/Y, 101.99 ps early
   tx_data[0]                 lane_minus_clock tx_fclk  max      -1.91     -3.35   -1.44  pass
   tx_data[1]                 lane_minus_clock tx_fclk  max      -1.21     -2.65   -1.44  pass
   tx_data[0]                 lane_minus_clock tx_fclk  max      -0.36     -0.63   -0.27  pass
   tx_data[1]                 lane_minus_clock tx_fclk  max      -0.05     -0.32   -0.27  pass
   LEF CHECK PASS
   LIBERTY CHECK PASS: every figure within 2.0 ps or 2.0%
   SDC CHECK PASS: PASS func, PASS shift

(the tx arc lines at SS; the lane lines at SS, then at FF; flat, model, difference in ps)

The model's transmit window lies within 1.44 ps of the flat netlist's at SS and 0.28 ps at FF. The largest other difference is the late clock-to-output delay of ``status_link_up``, 554.63 ps flat and 552.33 ps in the model at SS (2.30 ps, within the check's 2.0% of the delay) and 1.68 ps at FF. The largest early one is 1.59 ps (``scan_out[0]`` from rx_fclk, SS).

Views of run17
--------------

``make signoff`` of run17 (run16's build with the clock ECO stage, commit 975ad7a, runs/signoff_run17.rst) built the views of its final database and ran their checks, 4 threads, beside the sign-off command.

.. code-block:: text

   views: tx arcs from tx_launch_clock at tx_clock_leaf_tap/Y, 108.76 ps late
   views: tx arcs from tx_launch_clock at tx_clock_leaf_tap/Y, 102.12 ps early
   tx_data[0]                 lane_minus_clock tx_fclk  max      -1.91     -3.34   -1.43  pass
   tx_data[1]                 lane_minus_clock tx_fclk  max      -1.21     -2.64   -1.43  pass
   tx_data[0]                 lane_minus_clock tx_fclk  max      -0.36     -0.63   -0.27  pass
   tx_data[1]                 lane_minus_clock tx_fclk  max      -0.05     -0.32   -0.27  pass
   LEF CHECK PASS
   LIBERTY CHECK PASS: every figure within 2.0 ps or 2.0%
   SDC CHECK PASS: PASS func, PASS shift

(the tx arc lines at SS; the lane lines at SS, then at FF; flat, model, difference in ps)

The model's transmit window lies within 1.43 ps of the flat netlist's at SS and 0.27 ps at FF. The largest other difference is again the late clock-to-output delay of ``status_link_up``, 547.33 ps flat and 545.03 ps in the model at SS (2.30 ps, within the check's 2.0% of the delay) and 1.68 ps at FF; the clock-to-output delays are about 7 ps shorter than run16's, since the clock ECO moved the tree earlier.

First synthesis and the AxC count
=================================

The first synthesis of the complete RTL (flow/lib/synth.tcl, Yosys with the slang front end, ASAP7 RVT at SS, clock gates inferred) was run for each accepted AxC count. Areas include the macros.

.. list-table::
   :header-rows: 1

   * - AXC_COUNT
     - cells
     - area (um2)
     - macros
   * - 2
     - 60,121
     - 29,606
     - 15
   * - 3
     - 67,702
     - 37,453
     - 17
   * - 4
     - 74,770
     - 45,263
     - 19

At four AxCs the netlist has 14,769 flip-flops and 171 clock gates, and 11,093 um2 of standard cells against the plan's 6,600. The FFT engine is the largest unit: its five complex multipliers alone synthesize to about 31,000 generic cells, and the eight prefix trackers to about 25,000, twice the plan's estimates. The AxC count scales only the symbol buffers and the trackers, so two AxCs still give 60,121 cells.

``AXC_COUNT`` stays at 4. Two AxCs would come nearest to 50,000 cells, but they drop four of the eight symbol buffer macros, which the specification fixes at 19 macros for a 4T4R radio under test. The cell count is within the limit of 100,000 cells, and the outline was derived from the four-AxC area (W 401.2 um, H 286.7 um at 53% utilization over the L).

Open: the area could come down without a change of function by three-multiplier complex products in the FFT, a dedicated W16 rotator, and one multiplier shared by an AxC's two trackers. None of these has been done.

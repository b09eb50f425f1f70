Mutant baseline and a synthesis mismatch
========================================

The first run of the sign-off command's mutant check stopped before drawing any mutant, because the unmutated design failed every bench run once Yosys had read it::

    ERROR mutants      0 of 1 items passed, 64 s
            error run: with no mutant on, run case=workload of dss_slice_tb does not pass on the RTL
            as Yosys reads it: BENCH FAIL frame 1 word 213 expected 00010001 got 00000000

The same bench passed on the source RTL, from zero and from random starts. Every case lost almost all LTE counts (594 words of one workload frame differed), so the netlist that synthesis would build was wrong, not only the mutant harness.

The design was read with the same front end and written back as Verilog (``read_slang``, ``proc``, the mux lowering passes, ``write_verilog``). Putting the source version of one unit at a time back into that design located the difference in ``rb_classifier``, then in ``rb_engine``. A side-by-side simulation of the source and the Yosys-read ``rb_engine`` under random inputs differed first in bit 48 of ``merge_wdata``, the flag merge written as a variable part-select inside ``always_comb``::

    merge_wdata = mem_rdata;
    merge_wdata[8 * merge_byte +: 8] = energy_flags;

The merge now assigns each byte under a constant select. The two versions then agreed over 400,000 random cycles, the Yosys-read whole design passed the ``tables`` case, and the mutant check ran its full draw. No other variable part-select is written on the left-hand side in the RTL.

Mutant results after the fix and after the bench additions that followed:

.. list-table::
   :header-rows: 1

   * - draw
     - first full draw
     - with the test-mode clock run and the marker-free workload
   * - all modules (bar 26 of 30)
     - 23 caught
     - 24 caught
   * - control logic (bar 14 of 20)
     - passed
     - passed

The survivors that remain are listed in the README.

Repeatable builds at one thread count
=====================================

Two builds of the tree stage from run13's ``3_place.odb`` at 8 threads wrote ``4_cts.odb`` files that differed in 3 to 6 bytes, and every later stage carried the difference further. ``4_1_tree.odb``, saved before the repair, was the same in every build. The log lines of the repair were the same too, and the builds parted at ``optimize_mirroring``, the last command before the save that changes the design:

::

   run13          [INFO DPL-0020] Mirrored 37221 instances   HPWL after 484534.7 u
   first build    [INFO DPL-0020] Mirrored 37220 instances   HPWL after 484534.7 u
   second build   [INFO DPL-0020] Mirrored 37219 instances   HPWL after 484534.3 u

Every figure below was measured at 8 threads (``NUM_CORES=8``) on the 15-core build machine, one session at a time, unless it says otherwise. Each stage was run from the database named in its row, copied from run13's build.

Isolating the command
---------------------

A copy of the repair, run from run13's ``4_1_tree.odb`` outside the flow, saved the database after each command. Two such sessions ran side by side at 4 threads each, first as usual and then both under ``setarch x86_64 -R``, which turns address randomization off:

.. list-table::
   :header-rows: 1

   * - after
     - as usual
     - address randomization off
   * - ``repair_design``
     - same (``a4939efa44a1``)
     - same (``a4939efa44a1``)
   * - ``repair_timing -setup``
     - same (``a8c5c199ad38``)
     - same (``a8c5c199ad38``)
   * - ``repair_timing -hold``
     - same (``72634d3b1f5e``)
     - same (``72634d3b1f5e``)
   * - ``detailed_placement``
     - same (``b6dc07504520``)
     - same (``b6dc07504520``)
   * - ``optimize_mirroring``
     - 37,187 and 37,186 cells mirrored, 3 bytes apart
     - 37,188 and 37,186 cells mirrored

The repair and the legalizer therefore repeat at a fixed thread count, and the mirroring does not, whether or not the addresses are randomized. In the flow, two builds under ``setarch`` gave the same ``4_cts.odb``, but a third build under ``setarch`` from ``make`` gave run13's, so turning randomization off was no fix. A repair with one thread was not tried, since the repair already repeats.

Cause
-----

``optimize_mirroring`` keeps a box for each net in a hash map keyed by the net's address, copies the boxes out in the map's order, sorts them by half-perimeter wire length alone with a sort that is not stable, and then visits the cells on the boxes' edges in that order, mirroring each one where the wire length of its nets does not grow. Nets of equal wire length therefore come in an order set by their addresses, and each mirror changes the boxes that the next cells see. The OpenROAD change "dpl: make optimize_mirroring deterministic" describes the same order and adds the net's id as a tie-break. The OpenROAD installed here (``openroad -version``: 26Q2) does not break the tie, since its mirroring varied.

In the stage's session the repair creates about 3,900 nets, one for each buffer that it inserts, while the timer works on several threads, and the nets' addresses then differ from run to run even with randomization off. In a session that runs the command straight after reading the database, the nets lie where the reader put them, and the mirroring repeated. The legalized database of the isolation above was mirrored that way 14 times: 6 at 4 threads (3 of them with randomization off) and 8 at 8 threads (with 10 bytes to 77 kB of extra environment and with another working directory in ``PWD``). Every run mirrored 37,187 cells and wrote the same database (``35423e8a6f46``).

Fix
---

The tree stage saves the legalized database as ``4_1_repair``, runs ``optimize_mirroring`` on it in a session of its own (``flow/lib/mirror.tcl``) that lists every cell whose orientation changed, and sets those orientations in its own session with ``setLocationOrient``. On the isolation's database, the orientations set this way gave a database byte for byte equal to the one that the mirroring session wrote. The mirroring keeps its algorithm and only its tie order changes, so no setting of the flow changed. Reading that database, the mirroring session, setting the orientations and writing took 16 s together outside the flow.

Results
-------

Databases at each stage, by sha256 (first 12 hex digits, with the full digest of the fixed flow's databases below the table):

.. list-table::
   :header-rows: 1

   * - stage
     - input (run13)
     - flow before the fix
     - fixed flow
   * - ``4_1_tree``
     - ``3_place.odb``
     - ``73c0a2a57463`` in all 5 builds
     - ``73c0a2a57463`` in all 3 builds
   * - ``4_cts``
     - ``3_place.odb``
     - ``5133e97a4181``, ``ea7a154f886d``, ``ea7a154f886d``, ``ea7a154f886d``, ``fcdf3ed8ee53`` (run13's ``fcdf3ed8ee53``)
     - ``d5faf7a7d4e8`` in all 3 builds
   * - ``4_2_shift``
     - ``4_cts`` of the row above
     - ``2e22ab1eebe0`` twice, from ``ea7a154f886d``, under ``setarch``
     - ``5897e615c271`` twice
   * - ``5_1_grt``
     - ``4_2_shift`` of the row above
     - not run
     - ``b8fb21be163c`` twice
   * - ``5_2_eco`` (``eco.tcl`` and ``eco_apply.tcl``)
     - ``5_route.odb``
     - not run
     - ``89b441847101`` twice, equal to run13's ``5_2_eco.odb`` (no swaps)
   * - ``5_3_hold_func`` (``eco_hold.tcl``, func mode)
     - ``5_2_skew.odb``, with the ``5_2_eco.spef`` of the row above
     - not run
     - ``e0b682292d82`` twice, equal to run13's ``5_3_hold_func.odb`` (10 delay cells)

::

   73c0a2a57463a346430a7e4bffc771730b93d281caefeba76477673c486902d2  4_1_tree.odb
   b5275d8f7317da0e23d86f289b4d70d75b8b1bf48362d3db97ba72ff13142707  4_1_repair.odb
   d5faf7a7d4e8868be69de4a2b2cad358fe9bf739f1de81205d3e01ed1891b60f  4_cts.odb
   5897e615c271fb010d2e66fa6215fb22783e21706e0d0a907a20d99b76091681  4_2_shift.odb
   b8fb21be163ccdf40254cbfdd22d8076fd90e64288f4f11476ba3767fdf650eb  5_1_grt.odb
   89b44184710142b916a092715a2ccc85e27706c4325ffe3b3de5fe30d2e0c04f  5_2_eco.odb
   e0b682292d825270d31036847419617bc9cd478c3c9f8dbb014ccc052dae8791  5_3_hold_func.odb

The two ``5_2_eco.spef`` files differ from each other and from run13's only in the ``*DATE`` line of the header, which gives the time of extraction.

The five builds before the fix were two as usual, two under ``setarch x86_64 -R`` and one under ``setarch x86_64 --addr-no-randomize`` from ``make cts``. Of the fixed builds, two ran from ``make cts`` and the third from ``make`` of ``4_2_shift.odb``. Of the two ECO stages, the hold ECO calls a repair command (``repair_design`` in func mode), and the flavour swaps call none. The stage reports of every build before and after the fix give the same figures as run13's ``4_cts.rpt`` (setup -1.8 ps, hold -11.9 ps, tx lanes +9.0 and +8.0 ps), and the fixed flow's ``5_1_grt.rpt`` gives those of run13's (setup -1.8 ps, hold +7.1 ps, 104,700 cells), with no overflow.

Wall times
----------

.. list-table::
   :header-rows: 1

   * - stage
     - flow before the fix
     - fixed flow
   * - ``4_cts``
     - 366 and 373 s as usual, 385, 377 and 358 s under ``setarch``
     - 379, 381 and about 403 s (the third from its log file's times)
   * - ``4_2_shift``
     - 189 and 176 s (from ``ea7a154f886d``, under ``setarch``)
     - 188 and 174 s
   * - ``5_1_grt``
     - not run
     - 432 and 403 s
   * - ``5_2_eco``
     - not run
     - 132 and 123 s
   * - ``5_3_hold_func``
     - not run
     - 146 and 130 s

The extra session of the fixed tree stage lies within the spread of the builds before the fix. The later stages run the same scripts as before the fix, so their times are those of the stage itself. Both ECO stages ran while two other builds of 8 threads each shared the machine, so their times include that load.

Two clean builds of a361af9
---------------------------

Run14's commit, a361af9, was built twice from two clean checkouts with empty build folders, side by side at 8 threads each: run14 by ``make signoff`` and a second build by ``make NUM_CORES=8 global-route`` and then ``make NUM_CORES=8 gds``, stopped once its detailed routing had been saved. Every database was the same in both builds (first 16 hex digits of the sha256):

.. list-table::
   :header-rows: 1

   * - stage
     - both builds
   * - ``1_synth.v``
     - the same file
   * - ``2_floorplan.odb``
     - ``078d4198f3bfce2e``
   * - ``3_1_global_place.odb``
     - ``614e6dd208474e6a``
   * - ``3_place.odb``
     - ``14db12fa72784195``
   * - ``4_1_tree.odb``
     - ``e837d02018cdd0f5``
   * - ``4_1_repair.odb``
     - ``22f3ee13924e95a3``
   * - ``4_cts.odb``
     - ``bc068aec8351d5a8``
   * - ``4_2_shift.odb``
     - ``894e20cd51647870``
   * - ``5_1_grt.odb``
     - ``839fc93fbdcec6f8``
   * - ``5_route.odb``
     - ``46af951da7fcb6ac``

Detailed routing took 34 min 42 s in run14 with the second build on the machine beside it, against 38 min 36 s alone in run13. The ECO stages and the final stage were run in run14 only.

Not checked
-----------

The placement stage runs ``optimize_mirroring`` in the same session as its repair, as the tree stage did; it gave the same database in both builds of a361af9 but was not moved to a session of its own. The skew ECO, the shift half of the hold ECO, the ECO routing and the final stage were not run twice. The tree stage was built three times and each later stage twice, which shows repetition in those builds only. All runs were on one machine with one installed OpenROAD.

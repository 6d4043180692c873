Runs
====

One row for each flow run that decided something. Timing is at the slow
corner (1.08 V, 125 C) in mode ``func`` with 5% derates and 0.22 ns setup
uncertainty, from placement parasitics unless the stage says otherwise. Hold
before the clock tree is with ideal clocks and is not a sign-off figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells
     - core area (um2)
   * - `01 <01_first_placement.rst>`_
     - 4c568c0
     - detailed placement
     - +0.087 (shift +5.898)
     - 0
     - -0.605 (ideal clocks)
     - not routed
     - not run
     - 66,375
     - 2,554,423
   * - `02 <02_first_route.rst>`_
     - 12a1fb9
     - detailed route, GDS, whole sign-off (DRC not finished)
     - -0.331 (extracted)
     - -1.357
     - met (sign-off)
     - 0
     - 0 router markers; DRC deck not finished
     - 67,945
     - 2,554,423

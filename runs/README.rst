====
Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C) with the functional
constraints, 30 ps setup uncertainty and 5% derates; the SRAMs have a typical view only, so every
figure on a path through a macro is an estimate. Each run has a record beside this table.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 10 8 10 14 8 18

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold (FF)
     - overflow
     - DRC
     - area
   * - `trial-placement <trial-placement.rst>`_
     - 5414d79
     - global and detailed placement
     - +61.7 ps
     - 0
     - not timed
     - not routed (placer estimate: 35 tiles, 0.04%)
     - not run
     - 5,446 um² cells, 7,022 um² macros, 45.9%

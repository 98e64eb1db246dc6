Runs
====

Every run that decided something is listed here, newest last, with a record of
its own. Timing is at ss 100C 1.60 V. Before clock tree synthesis the clocks are
ideal. Area is the standard-cell area without taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core_clk (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells (placed, no taps)
     - Record
   * - size-t4
     - 6fd55cf
     - placement
     - +0.507
     - 0
     - +0.100
     - not routed
     - not routed
     - 47,013
     - size.rst
   * - size-t3
     - 6fd55cf, RESAMPLE_TAPS = 3
     - placement
     - +0.424
     - 0
     - +0.394
     - not routed
     - not routed
     - 43,768
     - size.rst
   * - size-t2
     - 6fd55cf, RESAMPLE_TAPS = 2
     - placement
     - +0.616
     - 0
     - +0.161
     - not routed
     - not routed
     - 42,518
     - size.rst

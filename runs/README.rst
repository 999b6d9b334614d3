Runs
====

Each row is one run of the flow on the commit named, at 8 threads. Timing is
at the slow corner (ss, 1.60 V, 100 C) with the long-life derates and 0.375 ns
setup uncertainty, with ideal clocks, since no clock tree is built yet. Area
is the synthesized standard-cell area. Hold, DRC and the routed figures wait
for the clock tree and detailed routing, so their columns read "not run".

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 12 12 10 12 8 10

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (mm2)
   * - r01
     - 05:30 work tree, 4 lanes
     - global placement
     - -33.07
     - -43,302
     - not run
     - not run
     - not run
     - 0.58
   * - r02
     - 06:20 work tree, 4 lanes
     - global route
     - -9.36
     - -10,622
     - not run
     - 46,014 (first 20,000 gcells)
     - not run
     - 0.60
   * - r03
     - 853de75, 4 lanes
     - global route
     - -7.75
     - -8,567
     - not run
     - 187,473
     - not run
     - 0.60
   * - r04
     - f6b56cc, 3 lanes
     - global route
     - R04_WNS
     - R04_TNS
     - not run
     - R04_OVERFLOW
     - not run
     - 0.50

Records of the runs that decided something: r01_synthesis_adders.rst,
r03_first_placement.rst and r04_three_lanes.rst.

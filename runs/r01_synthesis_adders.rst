r01 to r03: adders and placement time
=====================================

The first run took the RTL of the work tree at 05:30 (four lanes) through
global placement. Synthesis gave 74,173 cells and 0.58 mm2 of standard cells.
Global placement ended with a worst slack of -33.07 ns and a total of
-43,302 ns at the slow corner, and took more than 30 minutes.

::

    [INFO GPL-1014] Final placement area: 961588.85 (+38.83%)
    worst slack max -33.07
    tns max -43301.62

The worst paths ran through the classifier's 64-bit accumulate and the lanes'
moment sums. Yosys had mapped every adder to a ripple carry: the 64-bit
accumulate was a chain of 50 gates, 28 ns at the slow corner, and an 80-bit
add took 22 ns. Placement spent most of its time on the RC trees of
``scan_en`` (7,874 pins) and the resets.

Fixes for the next runs:

- carries mapped to Kogge-Stone (``techmap +/choices/kogge-stone.v``), which
  took that adder from 22.9 to 8.1 ns for 1.9% more cell area;
- the hierarchy kept until the flip-flops are mapped, because flat synthesis
  merged about 220 equal registers across lanes and banks;
- fanout repair and port buffering before global placement, which brought it
  to about 5 minutes;
- supply connections for the buffers that repair adds after the grid stage
  (110,248 unconnected pins were caught by the CI gate).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS (ns)
     - TNS (ns)
   * - r01
     - first run, ripple carries
     - -33.07 (global placement)
     - -43,302
   * - r02
     - fanout repair before placement
     - -16.36
     - -23,910
   * - r03
     - Kogge-Stone carries, hierarchy kept
     - -9.36
     - -10,622

r03 also ran global routing once: 221,313 overflow over all layers. The RTL
changed between these runs as the units were completed, so the figures are
not a controlled comparison of the flow settings alone.

r06: ABC's delay script
=======================

Run r06 took the flow of commit 37ac0ab on the RTL of f6b56cc, so that it differs
from r05 in the synthesis script alone: ABC now maps with a delay script
(flow/lib/abc_delay.script) in place of ``abc -D 12500``. Cells rose from
62,764 to 67,001 and the standard-cell area from 0.50 to 0.53 mm2, which at
46% gives a die of 2509.76 x 1670.08 um, channels of 91.8 um and a band of
267.0 um. ``make placed`` from a clean clone took 9 min 25 s.

.. list-table:: r05 against r06 (placed, slow corner, ideal clocks)
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - WNS
     - -9.35 ns
     - -2.53 ns
   * - TNS
     - -5,826 ns
     - -1,904 ns
   * - Classifier product
     - -9.35 ns
     - met
   * - Lane scale stage
     - 
     - -2.53 ns
   * - Mark-table insert across banks
     - 
     - -2.13 ns
   * - Bank read
     - -3.36 ns
     - -1.94 ns
   * - Queue read (POP)
     - -2.63 ns
     - -2.00 ns
   * - PUSH
     - +0.05 ns
     - -0.44 ns
   * - Hit input, ``hit_ready``
     - +1.14, +1.53 ns
     - +1.19, +1.20 ns
   * - Slew, capacitance, fanout misses
     - 256, 281, 0
     - 250, 301, 1

::

    Startpoint: g_lane[1].u_growth_lane.total_q[0]$_DFFE_PP_
    Endpoint: g_lane[1].u_growth_lane.scale_sx[14]$_DFFE_PP_
                                     -2.53   slack (VIOLATED)

The classifier now meets the period. What is left is spread over the lanes'
scale stage, the pending-mark table's insert and merge across banks, the
bank read, whose compare is still placed away from ``dout1``, and the queue
read, which passes the request stage's cell multiplexers in the half cycle
after the falling edge.

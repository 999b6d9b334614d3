r07: the request stage as a shift register
==========================================

Run r07 took commit bacf25e (the request stage's cell buffer as a shift
register with the oldest cell at entry 0, claim ranks stored with the push
FIFO, the seed head built for each pop count) from a clean clone through
global route in 16 min 9 s. Synthesis gave 70,442 cells and 0.54 mm2; the die
is 2515.74 x 1675.52 um.

.. list-table:: r06 against r07 (placed, slow corner, ideal clocks)
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - WNS
     - -2.53 ns
     - -4.56 ns
   * - TNS
     - -1,904 ns
     - -1,519 ns
   * - Queue read (POP)
     - -2.00 ns
     - -4.56 ns
   * - Bank read
     - -1.94 ns
     - -1.55 ns
   * - PUSH
     - -0.44 ns
     - -0.01 ns
   * - Hit input, ``hit_ready``
     - +1.19, +1.20 ns
     - +0.83, +1.54 ns
   * - Overflow
     - not run
     - 152,095

::

    Startpoint: u_frontier_queue.g_macro[1].u_sram.u_macro
    Endpoint: u_growth_request.cells[0][50]$_DFFE_PP_
                                     -4.56   slack (VIOLATED)

The total fell, but the worst path got worse: each cell-buffer entry now
chooses among every possible advance, and the queue's read data enters that
choice straight from ``dout1`` in the half cycle after the falling edge, with
about 2.9 ns of repeaters from the macro to the band. A shallower choice
cannot close that. The read data has to be registered at the queue first,
which is what the plan's POP stage says, at the cost of a cycle on every pop
from the macro (run r08).

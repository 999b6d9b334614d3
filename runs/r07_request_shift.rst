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

Global routing overflow by region (flow/ondioline_rge/congestion.tcl)::

    region                           gcells   overflow
    band                               1970       5621
    east margin                          18         18
    north channel 1                     171        325
    north channel 2                      48         58
    north channel 3                     149        257
    north channel 4                     421        967
    north margin                         33         57
    north over macro column 1           475        789
    north over macro column 2          1922       4268
    north over macro column 3          1837       4067
    north over macro column 4          1983       3136
    north over macro column 5           827       1147
    south channel 1                     435       1823
    south channel 2                     258        481
    south channel 3                     275        528
    south channel 4                     145        339
    south margin                        136        187
    south over macro column 1          1051       1598
    south over macro column 2          2521       5481
    south over macro column 3          2509       5406
    south over macro column 4          2237       3337
    south over macro column 5           561        700
    west margin                          18         19
    total                             20000      40609
    The router writes its first 20000 overflowing gcells only, so the table covers those.

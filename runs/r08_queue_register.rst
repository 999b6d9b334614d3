r08: queue read data registered beside the macros
=================================================

Run r08 took commit 40c0cf2 (the lanes' moment products registered, the
mark-table compare a cycle early) with the queue's read data registered
beside the macros, as committed next, from a clean clone through detailed
placement in 13 min 21 s. Synthesis gave 70,831 cells and 0.56 mm2; the die
is 2526.78 x 1680.96 um, with channels of 96.0 um and a band of 278.3 um.

.. list-table:: r07 against r08 (placed, slow corner, ideal clocks)
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - WNS
     - -4.56 ns
     - -2.45 ns
   * - TNS
     - -1,519 ns
     - -444 ns
   * - Bank read
     - -1.55 ns
     - -2.45 ns
   * - Queue count into the request stage
     - 
     - -2.37 ns
   * - Queue read (POP)
     - -4.56 ns
     - -0.38 ns
   * - PUSH
     - -0.01 ns
     - -0.18 ns
   * - Hit input, ``hit_ready``
     - +0.83, +1.54 ns
     - +1.35, +1.19 ns

::

    Startpoint: g_bank[7].u_ring_bank.u_sram.u_macro
    Endpoint: g_bank[7].u_ring_bank.flags[3]$_DFFE_PP_
                                     -2.45   slack (VIOLATED)

The cost is a cycle on each pop: the loop through the queue is six cycles,
seven through a second request, against the requirement's seven, and the
bench's ``loop_cycles`` reads 7. The workload goes from 38.80 to 38.92
cycles a tick. Global routing was not run on this database.

What is left for the next pass: the bank read, whose compare logic the placer
puts away from ``dout1`` (a region beside the pins was tried and not kept, see
the runs table), the queue's write count into the request stage's cell
buffer, and the small PUSH misses into the mark tables.

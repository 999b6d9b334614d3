r05: three lanes and the pipelined growth engine
================================================

Run r05 took commit f6b56cc from a clean clone through global route. It has
three lanes, streamed seed checks, no generation fence, and the first round
of pipelining in the lanes and the queue. Synthesis gave 62,764 cells and
0.50 mm2 of standard cells (0.60 mm2 in r04). The die is 2485.84 x
1653.76 um (1.503:1), with channels of 85.8 um and a band of 250 um. The
clean-clone ``make ci-place`` took 5 min 14 s and ``make groute`` 4 min more.

.. list-table:: r04 against r05 (slow corner, ideal clocks)
   :header-rows: 1

   * - Figure
     - r04 (853de75)
     - r05 (f6b56cc)
   * - Synthesized cells
     - 76,561
     - 62,764
   * - Placed WNS
     - -7.75 ns
     - -9.35 ns
   * - Placed TNS
     - -8,567 ns
     - -5,826 ns
   * - Bank read
     - -1.72 ns
     - -3.36 ns
   * - Queue read (POP)
     - -3.24 ns
     - -2.63 ns
   * - PUSH
     - -0.97 ns
     - +0.05 ns
   * - Hit input, ``hit_ready``
     - +1.23, +1.88 ns
     - +1.14, +1.53 ns
   * - Band density
     - 0.755
     - 0.750
   * - Overflow
     - 187,473
     - 136,925

The worst path moved to the classifier: ``upper_carry`` into the 128-bit
``product`` register, -9.35 ns. The unit alone had +2.0 ns with ABC's delay
script and -1.4 ns with plain ``abc -D``, and the flow still used the latter,
which rebuilt the resolve adder as a near ripple. The queue read runs from
``dout1``, after the falling edge, through seven multiplexer levels of the
request stage's cell buffer in the same half cycle. The bank read still has
its compare far from ``dout1``.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            195699        220519          112.68%            10 /  1 / 74261
    met2            206464        207092          100.30%             1 / 11 / 32495
    met3            215668        162630           75.41%             9 /  1 / 23731
    met4            137733         86351           62.69%             1 /  8 / 6438
    Total           755564        676592           89.55%            21 / 21 / 136925

Of the first 20,000 overflowing gcells (all that the router lists), 28,428
overflow units lie over the macro columns, 5,612 in the band and 4,190 in the
channels. Columns 2 to 4, next to the queues, carry the most.

What followed: the flow maps with ABC's delay script (run r06), and the
request stage, compaction and seed head were shortened in commit 23bce7e.

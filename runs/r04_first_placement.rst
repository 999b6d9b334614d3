r04: first placement of the committed RTL on the designed floorplan
===================================================================

Run r04 took commit 853de75 (four lanes) from a clean copy through global
route. Synthesis gave 76,561 cells and 0.60 mm2 of standard cells, against
the plan's 33,000 cells and 0.35 mm2. At 46% of the core less the macros
this sets a die of 2556.68 x 1702.72 um (1.502:1), with channels of
103.4 um and a band of 298.1 um, against the plan's 60 and 180 um.

.. list-table:: Worst placed paths at the slow corner, ideal clocks
   :header-rows: 1

   * - Group
     - Worst path
     - Slack (ns)
   * - Lane moments
     - ``scale_dx`` to ``square_xy`` in a lane
     - -7.75
   * - Queue count
     - ``write_count`` to the request stage's cell buffer
     - -7.71
   * - Queue read (POP)
     - queue macro ``dout1`` to the cell buffer
     - -3.24
   * - Bank read
     - bank ``dout1`` to the bank's flag register
     - -1.72
   * - PUSH
     - bank flag register to a mark-table count
     - -0.97
   * - Hit input
     - ``hit_valid`` to ``hit_ready``
     - +1.23
   * - ``hit_ready``
     - flip-flop to the port
     - +1.88

The bank-read miss comes from the compare logic sitting 1.6 ns of repeaters
away from the ``dout1`` pins, plus an 8-bit compare of about 4.2 ns. The
plan places that logic in the channel beside ``dout1``, but no region holds it
there yet. The lane and queue paths needed pipelining in the RTL.

Band density at global placement was 0.755 against 0.65, and global routing
overflowed by 187,473 (met1 119.7%, met2 100.6%, met3 84.0%, met4 66.4% of
their resources), most of it over macro columns 2 to 4 and in the band.
The excess logic, with the scan flops and the buffers that the fanout limit
of 16 adds (about 0.2 mm2), ends up in the band.

What followed: three lanes (``LANES = 3``), pipelined lanes and queue count,
streamed seed checks and no generation fence (run r05).

r56: the held seed's readiness and the handshake hold-offs in a whole run
=========================================================================

Run r56 took a clean clone of b2afdcd into ``make signoff RECORD=--record
SIGNOFF_JOBS=12 ECO=0`` at the flow's 8 threads and the router's 14. b2afdcd
holds two mends of the RTL and the constraint and waiver text that goes with
them. It has the flow of r53 unchanged.

- A seed that had been checked and held starts its region only while it is
  ready (``start_now`` in seed_control now tests ``ready[0]``). Readiness was
  tested only when the check was issued, with the ``AHEAD`` of that cycle,
  while the window end took the ``AHEAD`` of the start. A seed held behind
  the classifier under ``AHEAD`` 0 then started under a larger ``AHEAD``
  written meanwhile and grew into ticks that had not been written.
- A held handshake copy no longer reloads during its own side's reset or for
  a hold-off after it: the status copy for 16 ``clk`` cycles after
  ``rst_core_n`` (the core's existing count, now ``core_holdoff``), the
  configuration copy for 4 ``pclk`` cycles after ``prst_core_n`` (new
  ``port_holdoff``). ``rst_n`` alone had reloaded ``status_held`` on every
  ``clk`` edge of the reset while the ``pclk`` side could still take it.

The bench runs that fail without the mends came in 2fbf9db
(``make test-ahead-raise``, ``make sim-handshake``). Before the sign-off step
the clone was fast-forwarded to 2fbf9db, which changes no input of the flow's
stages, so that the sign-off's bench, gate-level simulation and mutants ran
the new runs too. That sign-off failed only on the routing and drc rows of
signoff/pending, which had nothing left under them. a229302 removes them and
brings the other rows to r56, and ``signoff run ... --record`` then ran again
on the same database. Its verdict is below.

Flow
----

.. list-table:: Runs r53 and r56
   :header-rows: 1

   * - Figure
     - r53
     - r56
   * - Synthesized cells
     - 56,925
     - 56,779
   * - Worst line at global placement and at global routing
     - 78%, 79%
     - 74%, 75%
   * - Setup after placement, after the clock tree
     - not recorded, -1.50 / -149 ns
     - -2.49 / -429 ns, -1.36 / -146 ns
   * - Setup on the global routes
     - -1.85 / -275 ns
     - -2.03 / -593 ns
   * - Overflowing gcells: all, band
     - 177, 140
     - 31, 10
   * - Detailed routing, passes 1 to 6
     - 57,805, 22,055, 20,895, 2,733, 444, 111
     - 61,908, 23,141, 21,981, 2,387, 473, 234
   * - Detailed routing, end
     - 1 after 17 passes
     - 0 after 13 passes (30 minutes)

The overflow that r53 left in the band over queue 0's column is gone: 10
gcells remain in the band, and 21 lie at the macros' edges
(doc/images/congestion_r56.png). The router's last marker of r53, at an SRAM
pin on the south row's margin side, did not recur. These are effects of the
new synthesis and placement, since the flow did not change.

.. image:: ../doc/images/congestion_r56.png

The routed block, with its cells colored by unit:

.. image:: ../doc/images/units_r56_routed.png

Sign-off
--------

.. list-table:: Sign-off of r53 and r56, both on the routed database
   :header-rows: 1

   * - Check
     - r53
     - r56
   * - Verdict
     - SIGNOFF OPEN, 24 checks pass
     - SIGNOFF OPEN, 25 checks pass
   * - Setup, func, ss (WNS / endpoints / TNS)
     - -1.78 ns / 534 / -294 ns
     - -2.25 ns / 1,368 / -688 ns
   * - Setup at tt and ff, shift mode
     - pass (tt +2.52 ns, ff +3.09 ns)
     - pass (tt +2.39 ns, ff +3.14 ns)
   * - Hold at ss / tt / ff, both modes
     - +0.375 / +0.123 / +0.043 ns
     - +0.326 / +0.103 / +0.020 ns
   * - Router's checker, DRC on the GDS outside the SRAMs
     - 1, 1
     - 0, 0
   * - LVS, equivalence, crossings, macros, IR drop
     - pass (VPWR 0.34%)
     - pass (VPWR 0.337%, VGND 0.318%)
   * - Antennas
     - 273 nets
     - 274 nets
   * - Slew over 0.75 ns (ss / tt / ff), capacitance
     - 1,786 / 94 / 16 pins, worst 2.47 ns; 3 pins
     - 1,706 / 67 / 3 pins, worst 2.10 ns at ``_68411_/A2``; 3 pins
   * - Power, workload at tt
     - 196.4 mW
     - 197.8 mW
   * - Placed cells, cell area, wire length
     - 80,040, 766,703 um2, 5.45 m
     - 80,388, 771,925 um2, 5.48 m

The second sign-off took 54 minutes with 12 jobs and ended::

    SIGNOFF OPEN ondioline_rge (not signed off): 25 passed; open: antenna, slack,
    electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The worst setup path again runs from the push FIFO's totals
(``u_push_compact.fifo_total[0][15]``) into the request stage's address
register. From the same flow, this placement ended 0.47 ns worse than r53's
at ss, and the endpoints that miss more than doubled.

Own checks
----------

The clock report fails at ss: 3.524 ns of insertion against 3.50 (bank 4's
table registers are the latest sinks), 0.542 ns of skew, and 0.458 ns of slew
against 0.35 at the inputs of two core taps in the band's west part::

    clock_report:   0.458 ns  clock_core_tap_band0eastbbbb/A
    clock_report:   0.453 ns  clock_core_tap_band0eastbba/A
    clock_report:   0.448 ns  clock_core_feed41_relay1/A
    clock_report:   0.427 ns  clock_core_driver46/X

tt (1.971, 0.310, 0.291 ns) and ff (1.326, 0.208, 0.210 ns) pass. r53 gave
3.234, 0.381 and 0.356 ns at ss. The tree builder groups the taps by where
the sinks were placed, so this placement gave other taps and hubs. The clock
trunk check reads 87.92% of 155,074 um on 763 nets (r53: 90.66%). xprop, the
scan shift through all eight chains (1,003 and 1,004 flops) and the
floorplan check pass, the last with 45.9% utilization and 28.3% band
density.

What failed or went unchecked: the ECO stage was not run (``ECO=0``), since
its database in r53 opened clock trunk nets and that cause was not traced.
The clock report and the setup misses above were not analysed beyond their
worst pins and paths. DRC density is not checked by the sign-off. The rtl
check compares the RTL with the netlist with ``scan_en`` at 0, leaves out the
scan outputs, and rests 32 of its 25,035 compare points (push compaction's
``cells``) on 20,000 random cycles rather than a proof. LVS treats the SRAMs
as black boxes.

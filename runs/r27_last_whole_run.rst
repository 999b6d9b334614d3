r27: the whole run of main with hold repaired on the global routes
==================================================================

Run r27 is ``make signoff THREADS=8 SIGNOFF_JOBS=14 RECORD=--record`` and
then ``make handoff THREADS=8`` on a clean clone of 3b385be. Against release
1.0 (run r18) it adds the frontier's registered queue limit, the hold repair
on the global routes and the crossing report of the global route stage. It
took 2 h 18 min to the verdict (00:15 to 02:33): 10 min to detailed
placement, 10 min for the clock tree, 11 min of global routing with the
repair and the second route, 67 min of detailed routing and 37 min of
sign-off.

Sign-off gave::

    SIGNOFF OPEN ondioline_rge (not signed off): 21 passed; open: routing,
    antenna, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen,
    rebuilt, levels, faults, record

The lock check was not applicable only because the run's folder had a broken
link to the locked limits. ``signoff run --only lock`` on the same clone, with
the link mended, passed (2 of 2 items), so 22 checks pass, as in r18.

Results
-------

.. list-table:: r18 against r27 (sign-off at ss unless stated)
   :header-rows: 1

   * - Figure
     - r18
     - r27
   * - Synthesized cells
     - 56,761
     - 56,919
   * - Placed cells, cell area
     - 73,260, 0.72 mm2
     - 73,577, 0.73 mm2
   * - Global route overflow
     - 224,756 (108.65%)
     - 251,262 (112.24%)
   * - Detailed router violations after two passes
     - 1,477,227
     - 1,653,949
   * - Setup, func ss / tt / ff
     - -6.095 / +1.558 / +2.944 ns
     - -3.181 / +1.433 / +2.936 ns
   * - Setup TNS at ss, endpoints
     - -4,412 ns, 3,316
     - -1,680 ns, 1,811
   * - Hold, func and shift, ss / tt / ff
     - -0.410 / -0.382 / -0.281 ns
     - +0.265 / +0.074 / +0.018 ns
   * - Port register skew at ss (limit 0.5 ns)
     - 0.88 ns
     - 0.45 ns
   * - Clock-pin slew at tt (limit 150 ps)
     - 240 ps on 21 pins
     - 347 ps on 79 pins
   * - Clock insertion, skew, slew at ss (clock_report)
     - 4.44 / 1.37 / 1.02 ns
     - 4.22 / 1.08 / 0.82 ns
   * - Trunk on met3/met4 at double width
     - 80.76% of 109,206 um
     - 84.82% of 102,061 um
   * - Data slew, capacitance, fanout misses at ss
     - 3,795, 21, 37
     - 4,144, 27, 35
   * - DRC markers, router-checker violations
     - 217,122, 45,863
     - 247,029, 50,776
   * - LVS shorts, wires at the macros' edges
     - 1,141, 182,924
     - 1,102, 211,352
   * - Antenna nets
     - 930
     - 979
   * - IR drop VPWR / VGND
     - 0.36% / 0.32%
     - 0.36% / 0.31%

Hold now passes in both modes at every corner: the misses of r18 were the
routed tree's detours, which the repair on the global routes sees. The
worst setup path is no longer the ingest's drop counter but a bank's read,
``g_bank[3]`` ``dout1[28]`` into its flag register, a path that rests on the
macro's typical-only view. The routing figures and the clock-pin slew at tt are a
little worse than r18's, because the overflow rose from 108.65% to 112.24% with the
frontier change: the crossing report gives 1,469, 1,659 and 1,170 nets across
the three middle columns, against 813 derated tracks (runs r20 to r26).

The own checks: clock_report and clock_trunk fail, xprop, scan_shift and
floorplan pass (band density 0.753 on the routed block, listed as open).
``make handoff`` built the 20 views from r27's final database in 9 minutes.
Every row of its port-timing table is within the port budgets at every
corner, by the Liberty models and by the flat slack of the session that
wrote them, so r18's flat miss of the APB inputs' hold (-0.20 ns at ss) is
gone (+0.89 ns). The LEF read-back passes on all 228 pins. The views are
not a release: release 1.0 stays at 3767064.

.. image:: ../doc/images/units_r27.png

The moment accumulator (gold) lies in two parts, at the band's west end with
two north channels and beside the classifier (cyan) in the east, and the
nets between them cross columns 2 to 4.

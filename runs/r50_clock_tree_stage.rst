r50: the clock tree rebuilt at the clock stage
==============================================

Run r50 took run r47's placed database through the clock stage alone
(flow/lib/cts.tcl) at 4 threads, once for each change to
flow/ondioline_rge/clock.tcl. Each change was judged by the stage's balancing
line, by scripts/clock_report.tcl with ``CLOCK_ESTIMATE=1`` on the stage's
database (ss, placement estimate), by the stage's worst slack and by the
fanout of the clock buffers. Nothing of it was routed or extracted.

In r47's clock database the latest branch before balancing (4.105 ns) ran
from the root over two relays to a hub at the centre of its taps, 1,789 um
away in the north-west of the band, where the taps at the north end of
channel 0 had drawn it, and then 513 um back east to its tap. Along it the
port buffer took 0.47 ns, the core head 0.46, the hub driver 0.45, each relay
0.48, the hub 0.42, the tap driver 0.42, the tap 0.37 and the leaf 0.32 ns.
The worst slew, 0.396 ns (0.402 ns extracted in r47), was at the lane gate's
output, which drove eight hub drivers. 28 leaf buffers drove 17 to 21 sinks,
also after the tree builder's clusters were set to 16, since the builder
does not hold to that size under these taps.

.. list-table:: Clock stage on r47's placement, ss, placement estimate
   :header-rows: 1

   * - Run
     - Change
     - Insertion / skew / slew (ns)
     - Setup WNS / TNS (ns), hold
     - Leaf buffers over 16
   * - r50a
     - the tree of r47
     - 4.181 / 0.293 / 0.396
     - -1.48 / -284.6, 0.05
     - 28
   * - r50d
     - hubs on the way to their taps and pulled back to a whole segment,
       fewest hubs, inverting hubs, taps and relay pairs, 100 um more for a
       run to an inverter, no dummy loads, leaf nets over 16 split, delay
       cells no longer than the lead
     - 3.320 / 0.297 / 0.321
     - -1.39 / -228.1, 0.05
     - 0
   * - r50e
     - delay cells within the lead at all
     - 3.262 / 0.293 / 0.321
     - -1.28 / -171.2, 0.05
     - 0
   * - r50f
     - taps on either side of the middle column's centre line in separate
       hubs
     - 3.344 / 0.381 / 0.321
     - -1.28 / -185.4, 0.05
     - 0
   * - r50g (kept)
     - the delay cells' table set to their median delays in r50
     - 3.268 / 0.293 / 0.321
     - -1.28 / -192.8, 0.05
     - 0
   * - r50h (not kept)
     - 150 um more for a run to an inverter
     - 3.357 / 0.310 / 0.311
     - -1.42 / -212.5, 0.05
     - 0

Runs r50b and r50c ran the clock script alone, without repair, and gave a
latest branch of 3.50 and 3.27 ns before balancing. At tt r50g gives 1.912 /
0.225 / 0.216 ns and at ff 1.346 / 0.197 / 0.168 ns. With the hubs grouped
apart, 22 clock nets cross the middle column's centre line against 30 in r47,
and 50 in r50e without that grouping. The worst setup path after the tree is
now a register path into the request stage's cells (-1.28 ns), no longer a
clock gate's enable.

Still open: the worst slews, 0.32 ns, lie at hub and tap inputs at the end of
runs of about 750 um, and extraction raised a like net from 0.305 to
0.344 ns in r47, so the 0.35 ns limit may be missed once routed. Global
routing of the new tree, with its hubs nearer the root and longer tap feeds,
was not run, and neither was the sign-off's equivalence check with inverters
in the tree.

r51: the rebuilt tree to global routing on r49's placement
----------------------------------------------------------

Run r51 took run r49's placed database through the clock and global route
stages of 19609c7 (flow/lib/cts.tcl and flow/lib/groute.tcl at 8 threads, run
by hand in a clone). The clock report on the clock stage's database gives
3.305 ns of insertion, 0.299 ns of skew and 0.324 ns of slew at ss (placement
estimate), within all three limits.

.. list-table:: r49 against r51, same placement
   :header-rows: 1

   * - Figure
     - r49
     - r51
   * - Latest clock branch at the clock stage
     - 4.223 ns
     - 3.321 ns
   * - Setup after the clock tree (WNS / TNS)
     - -1.42 / -144 ns
     - -1.13 / -125 ns
   * - Setup on the global routes
     - -2.36 / -401 ns
     - -1.67 / -256 ns
   * - Hold on the global routes
     - 0.00 ns
     - +0.06 ns
   * - Overflowing gcells: all, band
     - 205, 188
     - 169, 152
   * - Overflow by layer (met1 to met4)
     - 32, 48, 280, 19
     - 37, 46, 258, 19

Detailed routing, extraction and the sign-off were not run on r51.

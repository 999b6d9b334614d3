r42 to r46: channels 2 and 3 blocked, unit regions, the gates' test enable and clock hubs
==========================================================================================

Run r39 ended global routing with 2,541 gcells of overflow in three places: a
strip of the band above queue 0's column, rows across queue 0 itself, and
channel 3's south mouth. These runs took the parts in turn. r42, r43 and r46
ran at 6 threads on clones of main, r44 at 4 threads on r39's placed
database, and r45 was ``make signoff`` on a clean clone of 7e3f5e7 at the
flow's 8 threads.

Channels 2 and 3 blocked (r42, r45)
-----------------------------------

r39 traced the rows across queue 0 to ten repair-buffer nets that joined
logic placed deep in channel 2 to logic placed deep in channel 3. Neither
channel holds bank read logic, so r41 had put soft blockages over both, which
cleared the rows but took setup TNS from -1,137 to -7,852 ns. Of the 8,709
endpoints that r41 failed, 6,483 start at ``scan_en``: with channel 3 blocked
to its south edge, the buffers of the pins there were placed up to 700 um
from their pins. r42 leaves a strip 60 um deep along the south edge open for
them.

.. list-table:: Global routing
   :header-rows: 1

   * - Figure
     - r39
     - r41
     - r42
   * - Overflow, all layers (gcells)
     - 2,541
     - 1,829
     - 2,097
   * - Band
     - 655
     - 611
     - 615
   * - Over queue 0's column
     - 626
     - 39
     - 66
   * - Channel 3, south end
     - 35
     - 6
     - 25
   * - Setup WNS / TNS (ns)
     - -2.47 / -1,137
     - -2.53 / -7,852
     - -2.14 / -1,209
   * - Hold WNS (ns)
     - +0.04
     - +0.02
     - -0.01

The rows across queue 0 are gone and the timing is back near r39's. The band
strip is not changed by the blockages: its overflow is horizontal, on met3
(1,472 of r42's 2,097 gcells), in every gcell row of the band above the west
half of queue 0's column. The cells there are not the cause: at global
placement that area is at 20% to 50% density in 60 um bins. The densest spot
of the routed database (above 90%) is the clock root at channel 3's mouth,
with 227 branch drivers on its grid.

r45 took the same flow, with the gates' test enable of r44 below, through
``make signoff`` from a clean clone of 7e3f5e7. Global routing ended with
2,153 gcells of overflow, setup -2.04 ns (TNS -1,152 ns) and hold +0.03 ns.
The detailed router went from 100,647 violations to 44,232 in two passes,
25,438 of them met1 shorts, the same course as r39 (97,511 and 43,782), and
the run was stopped for the clock hubs.

The crossing report's count
---------------------------

The global router gives each 6.9 um gcell of the band 15 horizontal tracks,
about 1,800 over the band's height, while the crossing report counted 2,430
derated tracks there: it counted every met1 track, and the rails block about
a quarter of them. From aeabcf9 the report leaves out the tracks under the
supply shapes that cross each line. On r42's placed database the middle
column then reads 1,657 nets against 2,208 derated tracks (75%, not 65%).
The router's own count of about 1,800 is lower still, since the grid's vias
also take met3 tracks near every strap.

The gates' test enable (r44)
----------------------------

The clock gates stand at the root and sample ``scan_en`` about 3 ns ahead of
the registers. In r39 the ingest gate's enable came from the end of the tree
that repair builds for the 8,028 scan flops and missed setup by 1.23 ns. The
clock script now feeds the four gates' ``SCE`` pins from a ``buf_8`` 24 um
above the ``scan_en`` pin. On r39's placed database the clock stage then
ended at -1.60 ns and -202 ns TNS, against -1.70 and -374 ns.

Clock hubs (r46)
----------------

With a branch for each tap, 227 nets left the clock root, one from each
driver, and the 97 that run to taps west of the middle column crossed it on
met3 and met4. r46 groups each domain's taps into hubs of at most 16. A driver at
the root feeds each hub over relays, and the hub feeds one driver for each
of its taps, so 23 runs leave the root (19 hub drivers and the APB
mux's four tap drivers). The other stages are unchanged, and
the branches are balanced at the root as before.

.. list-table:: The two trees on r42's placed database
   :header-rows: 1

   * - Figure
     - r42, a branch for each tap
     - r46, hubs
   * - Overflow, all layers (gcells)
     - 2,097
     - 250
   * - Band
     - 615
     - 79
   * - met3 overflow
     - 1,472
     - 178
   * - Setup WNS / TNS on the global routes (ns)
     - -2.14 / -1,209
     - -2.04 / -1,154
   * - Hold WNS on the global routes (ns)
     - -0.01
     - +0.03
   * - Latest branch before balancing, ss (placement estimate)
     - 4.04 ns
     - 4.11 ns

The hubs take the band strip almost whole. Insertion stays near 4.1 ns at ss,
over the 3.5 ns limit, since the hubs add a stage where the spreading
buffers stood.

Unit regions (r43)
------------------

Review row N-4 asks for each unit as one compact group, never as a strip. At
r39's placement the moment accumulator spread 521 um wide (standard
deviation of its cells' x) and 160 um tall, and push compaction 369 by 72 um.
Of the 1,870 nets across a line at x 1560, through the band strip, 219 were
the accumulator's own, 165 push compaction's and 234 the lanes'. Inclusive regions of about twice
each unit's cell area were set for the accumulator, push compaction and the
ingest, with the cells given their units by the same rule as the unit
picture. None placed:

#. With the regions and the soft blockages, the global placer counted the
   blockages' whole area (475,706 um2) as fixed inside every region, found
   each region overfull (GPL-0302, utilization -150%) and diverged
   (GPL-0305).
#. With the blockages held by 30,448 fixed cells for the global placement
   and restored after it, the regions read their true fill (45%), but the
   timing-driven placer stopped in its first repair (RSZ-2008, "wire step
   options empty").
#. The same without timing-driven placement, with regions of three times the
   area, stalled at an overflow of 0.34 and diverged (GPL-0305).

The accumulator and push compaction moved into their boxes after a free
placement, by detailed placement alone, gave 153% more wire length and put
the column at x 2241 at 326% of its tracks. No region is used, and the
accumulator still lies as a strip.

Not run
-------

None of r42 to r46 reached detailed routing except r45, and none was signed
off.

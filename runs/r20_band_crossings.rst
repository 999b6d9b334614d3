r20 to r26 and r28: the wires across the macro columns, hold on the global routes and the tree alone
====================================================================================================

Run r20 took main at 1177174 (r18's flow with the frontier's registered queue
limit) from a clean clone to global routing. Runs r21 to r26 start from its
databases and each change one thing. All ran at the flow's 8 threads, two or
three side by side, and none reached detailed routing.

r20: where global routing runs out
----------------------------------

The router's own report gives the whole block at once::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            182485        270179          148.06%            10 /  2 / 124380
    met2            196281        231478          117.93%             2 / 14 / 61701
    met3            204167        196410           96.20%            10 /  2 / 47470
    met4            130336        100647           77.22%             1 / 13 / 16205
    Total           713269        798714          111.98%            23 / 31 / 249756

Setup on the global routes was -2.51 ns (TNS -840 ns), against -4.01 ns in
r18: the frontier's registered queue limit holds after routing.

A total over 100% does not say whether a better placement would fit. The
global route stage now also counts, for a line through the middle of each
macro column and along each edge of the band, the nets that have pins on
both sides of it and the tracks that cross it (flow/ondioline_rge/congestion.tcl).
A column is crossed only in the band and the two margins, and the band's
edge only in the channels and the two margins, since the macros obstruct
met1 to met4. A net with pins on both sides needs at least one track across
the line, so the count is a lower bound of the demand there.

.. list-table:: Nets across each line against its tracks (derated by route.tcl)
   :header-rows: 1

   * - Line
     - Tracks, raw / derated
     - r18 routed
     - r20
     - r26 (30% utilization)
   * - Column 1
     - 1,220 / 813
     - 463 (57%)
     - 527 (65%)
     - 315 (28%)
   * - Column 2
     - 1,220 / 813
     - 1,400 (172%)
     - 1,469 (181%)
     - 1,209 (106%)
   * - Column 3
     - 1,220 / 813
     - 1,366 (168%)
     - 1,659 (204%)
     - 1,533 (134%)
   * - Column 4
     - 1,220 / 813
     - 1,190 (146%)
     - 1,170 (144%)
     - 1,049 (92%)
   * - Column 5
     - 1,220 / 813
     - 532 (65%)
     - 501 (62%)
     - 635 (56%)
   * - South band edge
     - 1,257 / 922
     - 1,549 (168%)
     - 1,606 (174%)
     - 1,597 (121%)
   * - North band edge
     - 1,257 / 922
     - 1,495 (162%)
     - 1,502 (163%)
     - 1,524 (116%)

(r26's tracks are 1,712 / 1,141 across a column and 1,795 / 1,316 along the
band, and its percentages are of those.) The three middle columns need more
nets across them than they have raw tracks, so no placement of this kind,
derate or router setting can route them. Most of the nets that cross a
column join cells of one unit that the band spreads along its length. On
r18's routed database, by the unit of each pin (flow/lib/units.tcl):

.. list-table:: Largest groups of nets across the middle of columns 2 and 3, r18
   :header-rows: 1

   * - Pins on the two sides
     - Column 2
     - Column 3
   * - bank logic and bank logic
     - 210
     - 352
   * - moment accumulator
     - 141
     - 171
   * - push compaction
     - 119
     - 21
   * - lanes
     - 98
     - 29
   * - frontier queue
     - 51
     - 162
   * - seed control
     - 13
     - 72

The data flow itself needs far fewer. By the plan's widths, the charges,
flags, read addresses and mark writes of the four banks whose logic lies west
of column 2 come to about 250 nets. A band 240 um high
at 71% holds a unit of 17,000 cells (the accumulator) as a strip over 1,000
um long, and a line through any such unit cuts several hundred of its own
nets. The 46% outline, the 1.5:1 aspect and the ten macros in two rows fix
the band at 240 um, since the macros take 74% of the core (specification,
"Floorplan").

r21: no gain buffering before placement
---------------------------------------

``repair_design -pre_placement`` buffers by gain and put 6,509 buffers on
10,270 nets before placement, where only 50 slew misses were found. r21 ran
plain ``repair_design`` there instead, which split only the nets over the
fanout limit (657 buffers on 356 nets).

.. list-table::
   :header-rows: 1

   * - Figure
     - r20
     - r21
   * - Buffers before placement
     - 6,509
     - 657
   * - Area added by timing-driven placement
     - 31,639 um2
     - 110,750 um2
   * - Standard-cell area after detailed placement
     - 701,907 um2
     - 697,020 um2
   * - Setup after detailed placement, WNS / TNS
     - -2.31 / -494 ns
     - -2.75 / -540 ns

The placer's own repair put the buffers back on the long nets, so the growth
after synthesis is the repair of long wires, as r13 found. The change was
not kept.

r22: hold repair on the global routes
-------------------------------------

The clock stage repairs hold on placement estimates, and r18's sign-off read
-0.41 ns. r22 repaired hold on r20's global routes in func and with
``test_mode`` free, legalized and routed the block again:

.. list-table::
   :header-rows: 1

   * - Figure
     - r20
     - r22
   * - Hold on the global routes, func
     - -0.18 ns (72 endpoints at the start of repair, -0.21 ns)
     - +0.02 ns (44 buffers, one resize)
   * - Setup on the global routes, WNS / TNS
     - -2.51 / -840 ns
     - -2.22 / -817 ns
   * - Overflow
     - 249,756 (111.98%)
     - 251,262 (112.24%)

A first try with ``global_route -start_incremental`` ran over 15 minutes on
the first endpoint and was stopped. The repair is in the flow from 3b385be.

r23: the raw tracks
-------------------

r23 routed r20's clock-stage database with every layer derate at zero, as a
diagnostic only. Overflow stayed at 146,926 with 81.5% of the raw tracks in
use (met1 96%, met2 91%), and the wire grew to 7,870,395 um. The overflow
is not an artifact of the derates.

r24 and r25: the clock nets routed alone
----------------------------------------

r24 routed only the clock nets of r20's clock-stage database (global and
detailed routing, 20 iterations, 13 violations left), with the trunk rule
set before global routing, and ran scripts/clock_report.tcl (func) and
scripts/clock_trunk.tcl on it. This shows what the tree gives when the band
does not detour it.

.. list-table:: The tree routed alone against r18's routed block (func)
   :header-rows: 1

   * - Corner
     - r18 insertion / skew / slew (ns)
     - r24 insertion / skew / slew (ns)
   * - ss
     - 4.44 / 1.37 / 1.02
     - 2.86 / 0.71 / 0.375 (FAIL)
   * - tt
     - 2.51 / 0.83 / 0.68
     - 1.62 / 0.40 / 0.249 (PASS)
   * - ff
     - 1.64 / 0.54 / 0.49
     - 1.10 / 0.28 / 0.174 (PASS)

At ss the earliest sinks are four SRAM clock pins (2.15 to 2.36 ns), which
join a leaf net straight, and the latest are classifier registers (2.86 ns)
on leaf nets that span up to 491 x 212 um, because the classifier's
registers lie scattered over the band and a channel; 25 of their clock pins
are over 0.35 ns of slew. The trunk rule covers 78,173 um of 86,015 um of
trunk wire (90.9%); the detailed router left 3,974 um on met1 and 3,868 um
on met2 outside the pins' access, with nothing else in the way. Four trunk
nets whose signal type is not CLOCK were not routed in this run, so the
check itself failed on them.

r25 put a ``clkbuf_4`` ahead of each SRAM clock pin. The pins then spread
from 2.14 to 3.04 ns at ss and the skew rose to 0.91 ns (tt 0.51, ff 0.35),
since each pin's wire and load differ. It was not kept. Balancing the macro
pins one by one and tighter leaf clusters in the classifier are still open.

r26: 30% utilization, as a diagnostic
-------------------------------------

r26 sized the outline at 30% instead of 46% (die 2634.42 x 1754.40 um,
4.62 mm2, over the 4.25 mm2 goal), which gives a band of 350 um and channels
of 123 um. Global routing still overflowed by 110,631 (74.4% of the derated
tracks in use), and the middle column carried 1,533 nets across 1,141
derated tracks. The extra room spread the units further along the band. The
specification's outline is unchanged.

r28: the moment accumulator held in one region
-----------------------------------------------

The picture of r27 shows the accumulator in two parts, more than 1,000 um
apart. r28 put its 15,557 cells (165,665 um2, given their unit by
flow/lib/units.tcl) in an INCLUSIVE region of the band from x = 800 to 1900
um (262,878 um2), ahead of global placement on r20's database. Global
placement finished (setup -3.74 ns against -4.74 ns), but detailed placement
stopped with DPL-0036 on the repair buffers that the region left no room
for. The crossing report on the two global placements:

.. list-table:: Nets across each line after global placement
   :header-rows: 1

   * - Line
     - r20
     - r28
   * - Column 2
     - 1,161
     - 1,401
   * - Column 3
     - 1,307
     - 1,174
   * - Column 4
     - 824
     - 1,193
   * - South band edge
     - 1,392
     - 1,401
   * - North band edge
     - 1,222
     - 1,902

The region moved other units out of the band into the north channels, and
the crossings rose. It was not kept. The counts after global placement are
lower than after the repair of detailed placement (r20: 1,469, 1,659 and
1,170 on the global routes), because the repair buffers split long nets.

What was not done
-----------------

No run here reached detailed routing. A placement that orders the units
along the band by the data flow and keeps each one short, or a plan with
fewer wide buses between the units, is what the crossing counts call for;
both are architecture changes that need their own review. The tree's two
open items (the SRAM pins and the classifier's scattered leaves) were seen
only with the clock routed alone.

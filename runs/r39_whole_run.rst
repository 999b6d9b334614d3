r39: the whole run of the outline at 46% of cells and macros
=============================================================

Run r39 took a clean clone of 6193fdc into ``make signoff`` at the flow's 8
threads, with the detailed router at 14. Its global route stage was stopped
in the antenna repair, where the router dropped the clock trunk rule net by
net (GRT-0273 on 183 clock nets) and rerouted single-threaded each time.
The clone was brought to ce1da84, which sets the rule after the antenna
repair, and ``make signoff RECORD=--record SIGNOFF_JOBS=14`` went on from the
global route stage. make redid only the stages whose inputs had changed, so
every database of the run follows from ce1da84's committed files. During
detailed routing the clone was brought to 68edbc9, which changes only the ECO
stage, and the run never reached that stage.

Floorplan and placement
-----------------------

The floorplan check passes every item on the placed database. At global
placement every line but channel 3's south mouth stays below 70% of its
derated tracks, and that one reads 73% (75% by the corrected count given
below the table):

.. list-table:: Nets across each line, against the derated tracks
   :header-rows: 1

   * - Line
     - r27 (old outline)
     - r39, global placement
     - r39, global routing
   * - Middle macro column
     - 1,659 (204%)
     - 1,650 (65%)
     - 1,758 (69%)
   * - South band edge
     - 1,606
     - 487 (16%)
     - 867 (29%)
   * - Channel 1, south mouth
     - not counted
     - 203 (30%)
     - 441 (66%)
   * - Channel 2, south mouth
     - not counted
     - 200 (56%)
     - 218 (61%)
   * - Channel 3, south mouth
     - not counted
     - 262 (73%)
     - 402 (112%)
   * - Channel 4, south mouth
     - not counted
     - 207 (31%)
     - 440 (66%)

The mouth counts in this table come from the report's first version, which
took a macro pin on a channel's side for a point outside the channel, just
inside the macro. A net from such a pin to the band was then missed, and one
from such a pin to a cell in the channel was counted. From run r41 the report
counts a pin within 2 um of a channel as in it. Counted that way, r39's
placed database gives 228, 181, 268 and 223 nets across the four south mouths
(34%, 50%, 75% and 33%), and its global route database, after the antenna
diodes, 392, 193, 440 and 388 (59%, 54%, 123% and 58%).

Channel 3's south mouth is the one line over its derated tracks. It carries
the clock trunk and the clock, reset and scan pins since 6193fdc, queue 0's
read data and bank 2's port 0, and at global routing also the clock branches
to the SRAM pins at the channel's far end.

Clock stage
-----------

The tree has 110 taps in the core, 69 under the lane gate, 24 under the
classifier's, 7 under the ingest's and 7 APB taps, with two relays on every
register branch and three on every SRAM branch. Delay cells at the root took
the branches from 2.78 to 4.00 ns to 3.81 to 4.07 ns on the placement
estimate. Setup after the stage's repairs was -1.70 ns (TNS -374 ns), hold
+0.03 ns.

Global routing
--------------

::

    met1    746268   238065   31.90%    3 / 0 /  772
    met2    768325   262492   34.16%    1 / 4 /  133
    met3    809932   218058   26.92%    6 / 0 / 1369
    met4    521904    88083   16.88%    0 / 7 /  267
    Total  2846429   806698   28.34%   10 / 11 / 2541

against 251,262 in r27. The region table puts 655 overflowing gcells in the
band, in one strip above the west half of queue 0's column, and 626 in the
gcells that the table counts over queue 0's column. Only 7 route guides of 5
nets lie inside queue 0's outline, so that overflow sits on gcells that
straddle the macro's edges, which were not traced further. Setup on the
global routes was -2.47 ns (TNS -1,137 ns) and hold +0.04 ns. The antenna
repair took 1,784 nets to 9 on the global routes.

.. image:: ../doc/images/congestion_r39.png

The congestion map of the global route stage (flow/lib/congestion_picture.py).

Detailed routing
----------------

The router ran at 14 threads with its limit of 64 passes:

.. list-table:: Violations after each pass of detailed routing
   :header-rows: 1

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations
     - 97,511
     - 43,782
     - 41,858
     - 19,339
     - 15,606
     - 14,501

After the sixth pass 6,992 of them were met1 shorts, 3,422 met2 shorts,
3,167 metal spacing on met1 to met4 and 371 minimum-area (NS Metal) on met4.
Each pass took 8 to 14 minutes, and the count fell by 7% in the sixth.

At that rate the router would not have converged within the session, so the
run was stopped after the sixth pass, and the ECO stage, the final database,
the GDS, the sign-off command and the own checks did not run on the new
outline.

The overflow strip above queue 0's column holds 4,235 cells of 37,589 um2 in
180 x 598 um (35% of its area, so it is wires, not cells, that crowd it):
push compaction and the frontier queue's logic, 2,258 cells that the unit map
gives to no unit, and 1,354 repair buffers. Both queue macros have their
port-0 side on channel 2, the south one at the band's south edge and the north
one at its north edge, so the queue's write data and addresses from push
compaction could run up and down the band there, across the east-west traffic
of the middle column (1,758 nets, 69% of its derated tracks).

Run r40 tested that reading. It took ce1da84's flow with queue 1 turned so
that its port 0 faces channel 3 (and its ``dout1`` channel 2), from a clean
tree to global routing. Channel 3's south mouth rose to 81% at global
placement, the global route ended with 2,696 gcells over (r39: 2,541), and the
strip stayed where it was, with the overflow counted over queue 0's column at
699 gcells. The turn was not kept.

The congestion maps of both runs also show rows of overflowing gcells across
queue 0 itself. The router's congestion report of r39 gives 614 gcells there
with no capacity and one net each, and ten nets take 59 gcells each, the
whole width of the macro. Each joins a repair buffer in channel 2 (x about
1400 to 1450 um) to one in channel 3 (x about 1885 to 2005 um) at the same
height, 250 to 350 um below the band, for example ``net41760`` from
``place41760`` at (1397, 384) to ``place41759`` and an ``and2_4`` at (2005,
384) and (1996, 386). Global placement had put logic deep inside channels 2
and 3, which hold no bank read logic, and the repair buffers of its nets
stand on the straight line across the macro. Run r41 put soft blockages over the whole of channels 2 and 3, from a clean
tree of ce1da84's flow with the crossing report's correction, to global
routing:

.. list-table::
   :header-rows: 1

   * - Figure
     - r39
     - r41
   * - Channel 3's south mouth at global placement (corrected count)
     - 268 (75%)
     - 89 (25%)
   * - Worst line at global placement (corrected count)
     - 75%
     - 63% (the middle column)
   * - Global route overflow (gcells)
     - 2,541
     - 1,829
   * - Counted over queue 0's column
     - 626
     - 39
   * - In the band
     - 655
     - 611
   * - Setup on the global routes, WNS / TNS (ns)
     - -2.47 / -1,137
     - -2.53 / -7,852

The rows across queue 0 are gone and the channel mouth is clear, but the
strip in the band stays, and the setup TNS rose almost sevenfold on the same
worst paths. The cause of that rise was not traced, so the blockages were not
kept, and runs/README.rst lists r41 as an attempt.

Not checked
-----------

- No sign-off verdict, DRC, LVS, antenna, IR drop, power or extracted timing
  exists for the new outline. The README and signoff/pending give r27's
  figures for those checks, marked as the old outline's.
- The ECO stage (flow/lib/eco.tcl) has run only up to its detailed routing,
  on r27's routed database (old outline), where it extracted both corners,
  read -3.25 ns of setup against the sign-off's -3.18 ns, resized 2,871
  cells on 1,797 failing endpoints and took the wires off 7,148 nets. That
  version also swapped pins, which its wire check cannot see, so setup repair
  now only sizes up and adds buffers, on the worst fifth of the failing
  endpoints (68edbc9). Neither its reroute nor the current version has been
  run.
- The moment accumulator still lies as a strip along the top of the logic,
  about 1,000 um long, with a second part beside the classifier (picture in
  the README), although each unit should be one compact group.

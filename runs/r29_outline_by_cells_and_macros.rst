r29 to r38: the outline at 46% of cells and macros, its channels and its clock tree
====================================================================================

The outline of r18 to r28 counted 46% as the cells over the core less the
macros, which is about 86% by the count of ``initialize_floorplan`` and of
the sign-off, and no placement in its 240 um band could route (runs r20 to
r28). From r30 on the core is sized from the synthesized cells and the macros
together: 471,599 um2 of cells and 2,845,385 um2 of macros at 46% give a core
of 3289 x 2193 um and a die of 3348.80 x 2230.40 um (7,469,180 um2), with a
band of 826.3 um between the macro rows. Runs r30 to r35 took the work tree
of main after fb83332 with the changes named below, each in a folder of its
own, at the flow's 8 threads. Runs r32 and r33 were judged by a global route
straight from the placed database, before the clock tree (the same router
settings as the flow's global route stage).

r29: the bench against the control mutants
-------------------------------------------

``make function`` on the tree of fb83332 at 4 threads. The ``track`` run
now holds the loop figures exactly and times band copies in every bank, and
the ``config`` run ends with a live section of ``WINDOW`` writes::

    all draw:     100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
    control draw: 100 % (at least 70), 20 of 20 caught (3 others proved equivalent)

No mutant survives. The project's own mutant of review row R2-3 (the window
hold without its pending-mark term) still passes every run, so
``make mutant-r23`` fails; design review row C-7 gives the reason.

r30: the new outline, channels of 250, 100, 100 and 250 um
-----------------------------------------------------------

Channels 1 and 4 carry two banks' ``dout1`` sides and were given 250 um, the
others 100 um. The crossing report, new at the end of global placement, counts
each channel mouth on its own:

.. list-table:: Nets across each line at global placement
   :header-rows: 1

   * - Line
     - r30 (250/100/100/250)
     - r31 (250/150/100/250)
     - r32 (280/150/150/280, routability)
     - r33 (280/150/150/280, density 0.50)
   * - Middle column (queue)
     - 1,583 (62%)
     - 1,471 (58%)
     - 1,672 (66%)
     - 1,682 (66%)
   * - South and north band edges
     - 435 and 363 (14%, 12%)
     - 438 and 360 (14%, 12%)
     - 476 and 395 (16%, 13%)
     - 478 and 368 (16%, 12%)
   * - Channel 2 south mouth
     - 209 (87%)
     - 201 (56%)
     - 169 (47%)
     - 217 (61%)
   * - Channel 3 south mouth
     - 140 (58%)
     - 157 (65%)
     - 250 (70%)
     - 276 (77%)
   * - Channel 1 and 4 south mouths
     - 157 and 221 (26%, 37%)
     - 168 and 191 (28%, 32%)
     - 209 and 201 (31%, 30%)
     - 162 and 146 (24%, 22%)

The percentages are of the derated tracks across each line. The mouth counts
of r30 to r33 come from the report's first version, which placed the macros'
own pins outside the channels that they face (runs/r39_whole_run.rst gives
the correction). Channel 2's south
mouth carried 87%: it meets the port-0 sides of bank 1 and queue 0, the clock,
reset and scan pins and the clock trunk. The placed picture showed every unit
as one compact group in the middle and east of the band, the classifier at the
east end, with the moment accumulator in two parts on either side of the
lanes. Setup on placement was -1.80 ns (queue count into the request stage).

The first clock tree for this die (the r27 tree with hubs unclamped and
relays added where a feed passed 850 um) gave, on the placement estimate::

    func_ss_100C_1v60: insertion 4.527 ns, skew 1.915 ns, slew 0.496 ns
    func_tt_025C_1v80: insertion 2.663 ns, skew 1.174 ns, slew 0.353 ns

The latest hubs took two relays and the nearest none, 2.6 to 4.6 ns, and one
tap drove bank 4's ``clk0`` and ``clk1`` 1.3 mm apart (0.50 ns of slew).

r31: channel 2 at 150 um, to global routing
-------------------------------------------

All lines were below 70% at global placement (worst channel 3's south mouth,
65%). The flow's global route, after the tree and hold repair, ended with
overflow::

    met1    743249   208843   28.10%    3 / 1 / 448
    met2    770108   241954   31.42%    1 / 3 / 239
    met3    808145   196400   24.30%    5 / 1 / 801
    met4    522540    88963   17.03%    1 / 2 / 157
    Total  2844042   736160   25.88%   10 / 7 / 1645

against 251,262 in r27. Nearly all of it (1,343 of the 1,398 gcells that the
region table counts) lies in one spot of the band where the lanes meet the
moment accumulator, at about 60% cell density. After the bank read cells moved
into the channels, the south mouths of channels 1, 3 and 4 carried 68%, 100%
and 74%.

r32 and r33: wider channels 1, 3 and 4, and the hot spot
---------------------------------------------------------

Both took channels of 280, 150, 150 and 280 um. r32 made global placement
routability-driven at a density of 0.60, and r33 lowered the density to 0.50
instead. Global route on the placed databases:

.. list-table::
   :header-rows: 1

   * - Run
     - Placement (min)
     - Overflow
     - Worst line at global routing
     - Setup on placement (ns)
   * - r31 (for comparison, flow's stage after the tree)
     - 9.5
     - 1,645
     - channel 3 south mouth, 100%
     - -1.80
   * - r32, routability-driven
     - 17.5
     - 156
     - channel 3 south mouth, 89%
     - -1.99
   * - r33, density 0.50
     - 11.0
     - 249
     - channel 3 south mouth, 96%
     - -2.16

r32's settings were kept. The wider channel 3 let the placer fill it (250
nets across its south mouth at placement against 140 at 100 um), so its mouth
stays the worst line. Ten gcells over each south macro, at the macros' south
edge, overflow in every run.

r34 and r35: a tree with one branch a tap
-----------------------------------------

Both rebuilt the tree on r30's placed database.

r34 gave every tap its own driver at the root and the same number of relays
on every branch (two on register branches, three on SRAM branches), split taps
wider than 200 um, and shared an SRAM tap only between pins within 100 um.
Sizing the early branches' drivers and relays down balanced them only
coarsely::

    func_ss_100C_1v60: insertion 4.226 ns, skew 1.335 ns, slew 0.349 ns

Stepping relays of early branches to delay cells in place diverged: cells on
long nets passed the slew limit, went back, and the latest branch moved from
4.4 to 8.6 ns over eight rounds. Moving the root to the registers' mean
position (2050, 1115 um) needed a trunk of three buffers and left the
branches at 3.39 to 5.07 ns before balancing, which was worse, and was not
kept.

r35 puts delay cells at the root ahead of the driver of each early branch,
chosen from a ``clkbuf_4`` and three ``clkdlybuf4s`` cells by the branch's
lead, and balances the APB branches with ``test_mode`` at 1 against the same
target. With a ``clkbuf_16`` core head (a ``clkbuf_4`` there gave 0.57 ns of
slew at the spreading buffers)::

    func_ss_100C_1v60:  insertion 4.280 ns, skew 0.529 ns, slew 0.334 ns
    func_tt_025C_1v80:  insertion 2.460 ns, skew 0.337 ns, slew 0.206 ns
    func_ff_n40C_1v95:  insertion 1.705 ns, skew 0.260 ns, slew 0.159 ns

and the same in shift. Skew and slew meet their limits at every corner on the
placement estimate. Insertion does not: the latest branch, to a classifier tap
at the east end, takes 4.00 ns, of which the head, the spreading buffer, the
tap and the leaf take 1.82 ns without covering distance (specification, "Clock
tree").

r36 to r38: the first whole run, and the root's congestion
----------------------------------------------------------

Run r36 took a clean clone of 4da1b8c (r32's placement with r35's tree) into
``make signoff`` and stopped at the first global route::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (297, 105) usage=3214 limit=3000

The gcell lies at the root. All 190 branch drivers and their delay cells
stood at one point there, and every branch ran along the root's row first.
Run r37 rebuilt the tree on r36's placed database with the drivers on a grid
of 20 columns at 8 um around the root and the relays on the straight line to
each tap, and ran the global route stage:

- With the trunk rule set before the first global route, the router
  disabled it net by net to relieve overflow (GRT-0273 on 269 clock nets in
  15 minutes) and rerouted each time. The run was stopped and the rule went
  back to after global routing.
- With the rule after global routing, the stage ended with 3,187 gcells over
  (met3 2,143, met1 762), against 156 for r32's placement without a tree.
  The overflow lay in one strip of the band about 185 um wide above the
  queue column, and in three rows over queue 0 (550 gcells "over macro
  column 3"), with the middle column crossed by 1,820 nets (72% of its
  derated tracks). From the root at channel 2's mouth, every branch to the
  eastern two thirds of the logic crossed the queue column there.

Run r38 continued r36's build at b30dd19 (make redid the stages from the
clock tree on, which gave r37's global route) into detailed routing. Its
first two passes left 98,450 and 46,369 violations, and it was stopped there
to give run r39 the machine.

``clk`` therefore moved to channel 3, whose mouth lies about 100 um from the
registers' mean position, and the APB control pins to channel 2 (commit
6193fdc, run r39, runs/r39_whole_run.rst).

Not checked
-----------

Runs r30 to r37 stopped at global routing or before, and r38 after two passes of detailed routing, so none of them gives
routed timing, DRC, LVS or antenna figures. r32 and r33 were judged on a
global route without the clock tree. The location of r37's overflow was read
from its congestion map and its region table, not from a net-by-net count.

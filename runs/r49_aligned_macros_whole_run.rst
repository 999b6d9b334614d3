r49: the whole run with the macros aligned to the tracks and gcells
===================================================================

Run r49 took a clean clone of cc8dc01 into ``make signoff RECORD=--record
SIGNOFF_JOBS=12`` at the flow's 8 threads, with the detailed router at 14.
cc8dc01 puts the met4 tracks 0.58 um inside every SRAM's west edge (run r48),
places each macro edge just deeper than its pins into its gcell, repairs setup
on the global routes, holds the SRAM pins' nets out of the ECO stage's repairs
and keeps ``and2_0`` out of synthesis. The ECO stage stopped twice (below), and
the sign-off ran on the routed database with ``make signoff ECO=0``, after
21bd76c had been cherry-picked into the clone for the second ECO attempt.
Commits 67a3e09 and dc1aaf1 on main change only comments, documents and
formal/r23, and were not in the clone.

Floorplan and placement
-----------------------

The floorplan moved the south row 2.72 um north, the north row 5.44 um north
and the columns by up to 2.76 um, so that the south row's band edge lies
1.06 um into its gcells (5.24 um in r47) and the north row's 1.7 um (3.16 um).
The die grew to 3348.80 x 2238.56 um and the core to 45.9% of cells and
macros. Synthesis without ``and2_0`` gave 471,694 um2 of cells (471,599 in
r47).

.. list-table:: Placement, clock tree and global routing
   :header-rows: 1

   * - Figure
     - r47
     - r49
   * - Worst line at global placement
     - 75% (middle column)
     - 79% (middle column)
   * - Setup after placement (WNS / TNS)
     - -2.60 / -758 ns
     - -2.61 / -504 ns
   * - Setup after the clock tree
     - -1.48 / -285 ns
     - -1.42 / -144 ns
   * - Latest clock branch at the tree stage
     - 4.105 ns
     - 4.223 ns
   * - Setup on the global routes
     - -2.04 / -1,154 ns
     - -2.36 / -401 ns
   * - Global route overflow by layer (met1 to met4)
     - 13, 49, 204, 6
     - 32, 48, 280, 19
   * - Overflowing gcells: band, over the south row, over the north row
     - 79, 51, 0
     - 188, 0, 17

The setup repair on the global routes worked on half of the 1,434 failing
endpoints. It removed 211 buffers, sized 1,835 cells up, added 565 buffers
and swapped pins on 765 cells, which took TNS from -736 to -385 ns but WNS
from -2.25 to -2.39 ns in its own estimate. The gcells over the south row no
longer overflow. The band overflows in more gcells than in r47, which the
added and resized cells in the band explain at least in part. This was not
separated from the other changes.

Detailed routing
----------------

.. list-table:: Violations after each pass
   :header-rows: 1

   * - Passes
     - r47
     - r49
   * - 1 to 4
     - 56,905, 21,620, 19,951, 3,384
     - 54,827, 23,430, 21,357, 3,281
   * - 5 to 8
     - 1,292, 1,050, 961, 934
     - 809, 490, 381, 341
   * - 9 to 12
     - 933, 928, 907, 899
     - 308, 285, 272, 270
   * - 13 to 17
     - 899, 899, 899, 897, 897
     - 270, 267, 267, 267, 267

After pass 13, 260 of the 267 markers lie on the macros' long sides, spread
over all ten macros and both sides (7 to 20 each). All are met4 spacings of
0.35 um between a wire on the met4 track or half-track 0.12 um inside the
edge and the macro's obstruction 0.62 um inside it, which as a wide shape
needs 0.4 um. The NS Metal markers (374 in r47) are gone but one. The router
used the track 0.12 um inside the edge for a vertical wire here, which it did
not do on the macro routed alone (run r48). Whether the real metal under the
obstruction is wide there was not checked.

ECO stage
---------

The first ECO attempt stopped in its timing repair with RSZ-3006:
``repair_design`` tried to buffer ahead of a cell on an SRAM net, which the
stage had set ``dont_touch``. 21bd76c holds only the nets. The second attempt
then repaired on the extracted routes (setup -2.41 ns and hold -0.14 ns
before the repairs): ``repair_design`` resized 319 cells and added 57
buffers, setup repair sized 246 cells up (-2.37 to -2.28 ns in its estimate),
and hold repair added 52 buffers. It rerouted 1,685 nets, and the detailed
router stopped in its first pass with DRT-1010, non-orthogonal wires on 117
nets on all four layers: new buffers' nets, port nets (``rec_data``), a clock
net and logic nets. Three of those nets, read back from the routed database,
hold only orthogonal wires there, so the ECO stage made the others. Whether
the incremental global route or the repairs make them was not traced.

Global routing of r49, overflow by gcell (the rows over the south macros of
r47 are gone, and the strip across the band lies over queue 0's column):

.. image:: ../doc/images/congestion_r49.png

The routed block of r49, with its cells colored by unit:

.. image:: ../doc/images/units_r49_routed.png

Sign-off
--------

``signoff run`` on the final database built from the routed one gave SIGNOFF
OPEN in 32 minutes with 12 jobs: 24 checks passed, and every failing item
lies under a row of signoff/pending. LVS is clean, with the SRAMs as black
boxes, and the equivalence check, the clock checks, IR drop, power and the
constraints pass.

.. list-table:: Sign-off of r47 and r49
   :header-rows: 1

   * - Check
     - r47
     - r49
   * - Verdict
     - SIGNOFF FAIL (two stale pending rows)
     - SIGNOFF OPEN
   * - Setup, func, ss (WNS / endpoints / TNS)
     - -2.35 ns / 1,352 / -1,042 ns
     - -2.42 ns / 634 / -414 ns
   * - Setup at tt and ff, and in shift mode
     - pass
     - pass (tt +2.49 ns, ff +3.08 ns)
   * - Hold, both modes (ss / tt / ff)
     - pass
     - +0.112 / +0.022 / -0.015 ns, one scan path in the ingest at ff
   * - Router's checker on the final database
     - 881
     - 267 (260 met4 spacings to the SRAMs' obstructions, 5 met4 shorts, 2
       met3 spacings)
   * - DRC on the GDS, outside the SRAMs
     - 837 (744 m4.1, 72 m4.2, 6 m3.2, 15 npc.2)
     - 3 (2 m3.2 near the south edge, 1 m4.2 at bank 1's east side)
   * - Antennas
     - 276 nets
     - 259 nets
   * - Slew over 0.75 ns (ss / tt)
     - 1,588 / 106 pins, worst 2.20 ns
     - 2,074 / 90 pins, worst 1.83 ns
   * - Capacitance, fanout
     - 1 pin; 28 leaf buffers at 20 or 21
     - 3 pins at ss and 1 at tt (queue 1's ``dout1[30]``); 32 leaf buffers
       at 17 to 20
   * - IR drop, VPWR / VGND
     - 0.34% / 0.32%
     - 0.31% / 0.31%
   * - Power, cell area, wire length
     - 198.5 mW, 763,905 um2, 5.39 m
     - 197.8 mW, 768,483 um2, 5.28 m

The 260 met4 spacings that the router's checker counts are the same markers
as at the end of the route. The DRC deck on the GDS finds none of them, since
the metal under the macro's obstruction is not a wide shape there, and it
finds none of the 744 m4.1 markers of r47, which the NS Metal wires had left.
With ``and2_0`` out of the netlist, no npc.2 marker is left. The hold miss at
ff is a scan path from ``buffer_data[12]`` into ``buffer_data[35]``'s scan
input, -0.015 ns, which the ECO stage's hold repair was to mend.

The own checks: the clock report fails at ss with 4.249 ns of insertion,
0.580 ns of skew and 0.384 ns of slew (r47: 4.123, 0.444, 0.402), and the
clock trunk with 88.88% of 104,896 um at double width on 744 nets (r47:
89.68%). xprop, the scan shift through all eight chains and the floorplan
check pass. The clock tree of run r50 came after this run's clone.

What failed or went unchecked: the ECO stage (both attempts, above), DRC
density (the sign-off does not check it), the real SRAM metal under the
obstructions where the router's checker counts its 260 spacings, and the
cause of the overflow across the band.

r48: the SRAM side pins against the met4 tracks
===============================================

Run r47 ended its detailed route with 897 violations, nearly all at the
rotated SRAMs' long sides, where every pin is a met4 stub 0.38 um wide that
reaches 1.06 um into the macro across met4's direction. The macro's
obstructions on met4 and met3 start 0.62 um inside its edge and leave a pocket
0.6 um wide around each pin. They are wide shapes, so the router keeps 0.4 um
from them, not 0.3. A via onto a pin therefore cannot keep that spacing and
still overlap the pin by a wire's width, and the router's pin access found
planar access points only. In r47 it ended vertical met4 wires on a track
half a pitch outside the west edges, overlapping the pins by 0.15 um (NS
Metal), and on the east edges it used the track 0.24 um inside the edge, too
close to the obstructions.

Two guards were tried first, from scratch scripts that were not kept. met3
and met4 obstructions in the block along each long side, open only at the
pins, left the router's wires where they were on r47's global routes and
turned the markers into spacings to the new obstructions: 3,359 markers at the
long sides after two passes, against 918 in r47 after four. The same
obstructions added to the macro's own view cut NS Metal but not the rest. On
one macro routed alone they left 109 to 596 violations after 8 passes,
against 133 without them.

``make pin-access-sweep`` routes one SRAM alone (scripts/pin_access): its 141
signal pins each get a buffer and a port, the macro is placed at a given
offset from the met4 tracks in a given orientation, and the router's markers
are counted by side after 20 passes. The offset is the distance from the
macro's west edge to the next met4 track inside it. The east edge then lies
0.70 um past a whole number of pitches, so the two sides see different
tracks.

.. list-table:: Violations after 20 passes, one macro routed alone
   :header-rows: 1

   * - Offset (um)
     - Orientation
     - West side
     - East side
   * - 0.46 (r47)
     - R90
     - 35
     - 95
   * - 0.46 (r47)
     - MYR90
     - 35
     - 106
   * - 0.58
     - R90
     - 0
     - 2
   * - 0.58
     - MYR90
     - 0
     - 0
   * - 0.58
     - R270
     - 1
     - 2
   * - 0.58
     - MXR90
     - 0
     - 4
   * - 0.56
     - R90
     - 51
     - 103
   * - 0.60
     - R90
     - 47
     - 1

An earlier pass of 8 routes at each offset from 0 to 0.85 um in steps of
0.05 um, and 0.01 um near the best, found two narrow windows: the east side
was nearly clean with a track or half-track 0.10 to 0.13 um inside it, and
the west side at 0.57 to 0.59 um. The offset 0.58 um puts the east side's
half-track 0.12 um inside the edge, so both sides lie in their windows. A
change of 0.02 um either way brings the violations back, so the offset is
set exactly: the met4 tracks start at 0.58 um instead of half a pitch
(flow settings), and each column stands on a whole number of met4 pitches
(cc8dc01). The sweep took 15 minutes with 4 threads.

What the router does at the other offsets was read from the markers only, by
their position relative to the edge. Why the windows are this narrow was not
traced in the router. The sweep routes one macro with a buffer per pin and no
other traffic, so the whole run r49 shows what is left at the macros in the
block.

r53: the corrected SRAM abstract and the ECO stage in a whole run
=================================================================

Run r53 took a clean clone of f6cb63e into ``make signoff RECORD=--record
SIGNOFF_JOBS=12`` at the flow's 8 threads and the router's 14. f6cb63e holds
the clock tree of run r50 and the SRAM abstract of run r55. Before the ECO
stage began, flow/lib/eco.tcl, flow/lib/extract.tcl and
flow/lib/wire_reading.tcl of b8e8569 were copied into the clone, so that the
stage extracted in a session of its own (run r54). The sign-off then failed
its macros check on the abstract (below), and 0c6ccc5 names the run-time LEF
under the sign-off's macro entry. With that file copied in, the sign-off ran
again on the routed database with ``make signoff ECO=0``, and that run gives
the figures of the README.

Floorplan, placement and global routing
---------------------------------------

With the ports 1.66 um deep, the floorplan's alignment of each macro edge to
its gcell moved the columns 3.68 um west and the south row 2.72 um north. The
die and core are unchanged.

.. list-table:: Runs r52 and r53
   :header-rows: 1

   * - Figure
     - r52
     - r53
   * - Worst line at global placement and at global routing
     - 79%, 81%
     - 78%, 79%
   * - Setup after the clock tree (WNS / TNS)
     - -1.13 / -125 ns
     - -1.50 / -149 ns
   * - Setup on the global routes
     - -1.67 / -256 ns
     - -1.85 / -275 ns
   * - Overflowing gcells: all, band
     - 169, 152
     - 177, 140
   * - Detailed routing, passes 1 to 6
     - 58,773, 23,646, 22,831, 3,402, 833, 479
     - 57,805, 22,055, 20,895, 2,733, 444, 111
   * - Detailed routing, end (17 passes)
     - 277
     - 1

The one marker left is a met3 spacing of one net (``net33920``) at
(2748.37, 24.39), where a wire reaches an SRAM pin on the south row's margin
side. The 265 met4 spacings and 4 met4 shorts at the macros' long sides of
r52 are gone.

Global routing of r53, overflow by gcell (the strip across the band over
queue 0's column), and the routed block with its cells colored by unit:

.. image:: ../doc/images/congestion_r53.png

.. image:: ../doc/images/units_r53_routed.png

ECO stage
---------

The stage extracted in its own session, repaired on the extracted routes
(setup -1.76 ns and TNS -282 ns before; 455 slew and 9 fanout misses found,
302 cells resized and 83 buffers added by ``repair_design``, 333 cells sized
up for setup, 7 hold buffers), rerouted 1,815 nets and found every routed
wire readable. The router went from 16,773 markers to none in nine passes.
Antenna repair found 409 violations, inserted 2,131 diodes and 23 jumpers,
and left 9 that it could not repair on nets that already had diodes. The
reroute after it went from 13,507 markers to none in nine passes.

The sign-off of the ECO stage's database gave SIGNOFF FAIL in the part that
ran before it was stopped (about 20 minutes, before DRC and LVS):

- routing: 238 clock trunk nets open (a leaf buffer's input not reached from
  the tap) and 578 minimum-area markers on met3 and met4 of clock nets,
  neither of which the stage's router reported;
- parasitics: the same 238 nets without complete parasitics;
- setup at ss -3.07 ns (1,049 endpoints, TNS -1,368 ns), worst from the
  request stage's address register into bank 2's ``din0[22]``;
- slew: 756 pins over 0.75 ns at ss, worst 5.49 ns on ``_75474_/A``, whose
  net the stage's ``repair_design`` had given a small buffer (``wire49879``)
  driving 300 fF, with two diodes; 18 capacitance misses;
- antennas: 15 nets (273 without the stage);
- macros: 108 differences between the layout's SRAM LEF and the kit's, the
  check that 0c6ccc5 points at the run-time LEF.

The clock nets keep their routing rule through the stage, and the stage
changed their wires (``clock_core_band2eastbbb`` went from 309 to 337 wire
codes) while keeping nearly all of the router's patches (611 on clock nets
before, 579 after). Which step opened them was not traced.

Sign-off on the routed database
-------------------------------

``signoff run`` gave SIGNOFF OPEN in 45 minutes with 12 jobs: 24 checks
passed, among them LVS, equivalence, the macros check, parasitics, IR drop
(0.34% on VPWR, 0.32% on VGND), power (196.4 mW) and the clock checks, and
every failing item lies under a row of signoff/pending.

.. list-table:: Sign-off of r52 and r53, both on the routed database
   :header-rows: 1

   * - Check
     - r52
     - r53
   * - Setup, func, ss (WNS / endpoints / TNS)
     - -1.59 ns / 499 / -301 ns
     - -1.78 ns / 534 / -294 ns
   * - Setup at tt and ff, shift mode
     - pass
     - pass (tt +2.52 ns, ff +3.09 ns)
   * - Hold at ss / tt / ff, both modes
     - +0.326 / +0.135 / +0.041 ns
     - +0.375 / +0.123 / +0.043 ns
   * - Router's checker
     - 277
     - 1 (the met3 spacing above)
   * - DRC on the GDS, outside the SRAMs
     - 8
     - 1 (m3.2 at (2748.10, 24.38), the same place)
   * - Antennas
     - 260 nets
     - 273 nets
   * - Slew over 0.75 ns (ss / tt / ff)
     - 2,009 / 66 / 6 pins
     - 1,786 / 94 / 16 pins, worst 2.47 ns at ``place39373/A``, a net
       with a diode
   * - Capacitance, fanout
     - 1 pin; none over 16
     - 3 pins at ss (worst 251.1 fF for 198.7); none over 16
   * - Placed cells, cell area, wire length
     - 79,362, 759,775 um2, 5.33 m
     - 80,040, 766,703 um2, 5.45 m

The worst setup path runs from the push FIFO's totals
(``u_push_compact.fifo_total[0][16]``) into the request stage's address
register, as in r52. The clock report fails at ss by 6 ps of slew: 0.356 and
0.352 ns at the inputs of the ingest's and a core hub, against 0.35 ns, with
3.234 ns of insertion and 0.381 ns of skew (r52: 3.206, 0.378 and 0.346 ns).
tt (1.828, 0.237, 0.228 ns) and ff (1.236, 0.166, 0.163 ns) pass. The clock
trunk check reads 90.66% of 156,139 um on 723 nets. xprop, the scan shift
through all eight chains and the floorplan check pass.

What failed or went unchecked: the ECO stage's database (above), whose opens
were not traced; DRC and LVS of that database, whose sign-off was stopped;
DRC density, which the sign-off does not check.

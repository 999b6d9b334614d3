# Ondioline-RGE

Ondioline-RGE is the shower-versus-track discriminator of a liquid-argon TPC
trigger ASIC. It keeps the hits of 128 collection-wire channels over the last
128 sample ticks in a channel-time ring of eight SRAM banks, grows connected
regions of charge breadth-first from seed hits, and sends a 96-bit record for
each region that says whether it looks like a shower or a track. It is one flat
block, `ondioline_rge`, in sky130 with the high-density cells and ten
`sky130_sram_2kbyte_1rw1r_32x512_8` macros, to be closed at 80 MHz at the
long-life grade.

![Routed block of run r27, cells colored by unit](doc/images/units_r27.png)

The picture is the routed block of run r27, written by `make unit-pictures`
(flow/lib/unit_map.tcl and flow/lib/unit_picture.py) from the final
database: the ten macros in grey in two rows, the logic band between them and
the four channels. Each unit has its color: the lanes red, the moment
accumulator gold, the banks blue, the request stage orange, push compaction
purple, the frontier queue green, seed control brown, the ingest pink, the
classifier cyan and the APB registers olive. Grey cells belong to no unit
(clock tree and long repair chains).

**Status: not signed off.** Release 1.0 is commit 3767064 (run r18,
runs/r18_release.rst). The last whole run is r27 (`make signoff` and
`make handoff` on a clean clone of 3b385be, runs/r27_last_whole_run.rst),
which gives SIGNOFF OPEN: 22 checks pass, and routing, antenna, drc, lvs,
slack, clocks and electrical fail, each listed with its figure and cause in
signoff/pending. Of the own checks, xprop, scan_shift and floorplan pass, and
clock_report and clock_trunk fail. Since r18, hold passes in both modes at
every corner, the port registers' skew passes, and the worst setup path went
from -6.10 to -3.18 ns. What is open has one cause. The band and the
margins give 1,220 tracks (813 after the router's derates) across each of the
three middle macro columns, and the placed netlist needs 1,170 to 1,659 nets
across them (runs r20 to r28). No placement of this kind can route that, and
neither a 30% outline nor the raw tracks removed the overflow. Closing the
block needs an architecture change that keeps each unit short along the
band or cuts the buses between units, with its own review.

**RTL freeze** was declared at 5cf8af8. Every RTL change since gives its
reason from a report, a review finding or a failing test in its commit
message: the shared moment accumulator (e5dfa83, with its review in
doc/design_review.rst, rows A-2 to A-7), the registered record output and
request path (32811bb), the accumulator's chosen-record register (82066c3),
the ingest's hold decode (f4c5e87) and the FIFO depth (1fe65c3). Main has
since moved past the release with the frontier's registered queue limit
(b836408, held back for the release and brought back in 9b0c3e6, first
routed in run r27, not in release 1.0).

## Targets and results

All figures come from run r27 (commit 3b385be, a clean clone) unless the
last column says otherwise. Timing is at the long-life grade: 5% OCV and 7%
ageing on every cell, 0.375 ns setup uncertainty, extracted parasitics.
Paths through the SRAMs rest on their typical-only view scaled by the grade's
derate, so those figures and the power and IR drop are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: routing, antenna, drc, lvs, slack, clocks, electrical | r27 |
| Workload cycles a tick (`tick_cycles`) | at most 40 | 39.15 | r27 (bench) |
| Growth loop without conflicts (`loop_cycles`) | at most 7 | 7 on `track`; longer behind a stall (design review, row A-5) | r27 (bench) |
| 25 tracks five channels apart (`track25_cycles`) | recorded, a known limit | 71.88 cycles a tick | r27 (bench) |
| Stress map, every hit seed-level | recorded | 202.24 cycles a tick | r27 (bench) |
| Bench runs, RTL and both netlists | all pass | 12 of 12 on the RTL, 24 of 24 gate-level | r27 |
| Coverage | 90% of lines and branches | 99.8% lines, 99.0% branches | r27 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 (survivors listed in the specification, "Verification") | r27 |
| Comparison with the RTL | every register | 7 of 7 items; 16 of 25,153 points rest on random cycles | r27 |
| Setup, func (WNS / TNS) | 0 | ss -3.181 / -1,680 ns (1,811 endpoints); tt +1.433; ff +2.936 | r27 |
| Setup, shift | 0 | ss +15.57; tt +20.18; ff +21.90 ns | r27 |
| Hold, func and shift | 0 | ss +0.265; tt +0.074; ff +0.018 ns | r27 |
| Port register skew | 0.5 ns (clk, func) | 0.45 (ss), 0.28 (tt), 0.19 (ff) ns | r27 |
| Clock insertion delay | at most 3.5 ns | func 4.22 (ss), 2.35 (tt), 1.54 (ff); shift 4.20, 2.33, 1.52 ns | r27 (clock_report) |
| Clock skew | at most 0.6 ns | func 0.90 (ss), 0.57 (tt), 0.39 (ff); shift 1.08, 0.64, 0.41 ns | r27 (clock_report) |
| Clock slew, every tree pin | at most 0.35 ns | 0.82 (ss), 0.55 (tt), 0.39 (ff) ns in both modes | r27 (clock_report) |
| Clock-pin slew at tt | at most 150 ps | 347 ps, 79 of 8,028 pins over | r27 |
| Clock trunk on met3/met4 at double width | 100% | 84.8% of 102,061 um | r27 (clock_trunk) |
| Data transition and fanout | 0.75 ns, 16 | 4,144 slew, 27 capacitance, 35 fanout misses at ss | r27 |
| Outline | 1.5:1, at most 4,250,000 um2 | 2469.74 x 1642.88 um, 1.503:1, 4,057,486 um2 (core 3,867,296 um2) | r27 |
| Utilization at the floorplan | 46% | 46.1% | r27 (floorplan check) |
| Band density | at most 65% | 70.7% placed (CI on c94cab0), 75.3% routed | r27 |
| Global route overflow | 0 | 251,262 (112.24% of the derated tracks) | r27 |
| Nets across the middle macro columns | recorded | 1,469, 1,659 and 1,170 against 1,220 raw and 813 derated tracks | r27 (global route) |
| Signals on met1 to met4 | met1 to met4 | met1 to met4, nothing on met5 | r27 |
| Static IR drop | 3% per rail | VPWR 0.36% (6.57 mV), VGND 0.31% (5.61 mV) | r27 |
| DRC | clean | 247,029 markers; 50,776 router-checker violations | r27 |
| LVS | clean | 1,102 shorts, 211,352 wires touching the macros' inner metal | r27 |
| Antennas | none | 979 nets | r27 |
| Scan chains | 8, shift through | 8 chains of up to 1,004 flops, shift passes | r27 (scan_shift) |
| Control outputs after reset | none unknown | none unknown | r27 (xprop) |
| Power (workload) | recorded | 189.1 mW, 124.5 mW of it the SRAM estimate | r27 |
| Standard cells | about 38,000 placed | 56,919 synthesized (0.47 mm2), 73,577 placed (0.73 mm2) | r27 |

The misses have one cause, described in runs/r20_band_crossings.rst and
signoff/pending. The macros take 74% of the core and obstruct met1 to met4,
so every net that crosses a macro column must use the 240 um band or the
margins, and every net between the band and a channel must use the channels
or the margins. The placed netlist needs up to twice the derated tracks
there, because the band spreads its units along its length (the moment
accumulator lies in two parts, more than 1,000 um apart). The detailed router then
ends with violations, the detours add about 2 ns to the paths, and the clock
tree, which passes at tt and ff when its nets are routed alone (run r24),
detours in the same band. Hold was closed by a repair on the global routes
(run r22).

## Using the repository

The project needs the installed tools of this machine: Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Magic and Netgen (through `signoff`), rumur for the protocol models, the
sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros` in `$PDK_ROOT`,
and the `signoff` command, which is the project's sign-off and is not part of
this repository.

The test command, which `.ci/run` calls, is

    make ci

It regenerates the test cases and checks them against the reference model,
runs `signoff run signoff/ondioline_rge.toml --only lock,design,bench,coverage,mutants`,
takes the flow through global placement and fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply, runs `signoff run --early` on the placed database, and
holds the placed design to the floorplan and scan targets. On a clean clone of
c94cab0 with 8 threads it took 13 minutes.

| Command | What it does |
|---|---|
| `make bench` | The twelve bench runs on the RTL through `signoff` |
| `make function` | The bench, coverage and the mutants through `signoff` |
| `make cases-check` | Regenerate tests/cases and compare, then run the model on each case |
| `make model` | The two Murphi models of the marking protocol (outside CI, a few minutes) |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `placed`, `cts`, `groute`, `route`, `final` | Flow stages, each rebuilt when the content of its inputs changes |
| `make gds`, `make views`, `make handoff` | GDS and the hand-off views (netlists, LEF, Liberty and SPEF for each corner, SDC of both modes, grade scripts, clock-trunk report, port timing) from the final database; `make handoff` fails on a missing or empty view |
| `make lef-check`, `make test-lef-check` | Read the LEF abstract back and compare its pins with the final database, and the same on a deliberately wrong abstract, which must fail |
| `make unit-pictures` | Pictures of the placed and the routed block with the cells colored by unit |
| `make signoff` | Every stage to GDS, `signoff run` on every check in both modes at all three corners, then the own checks (`RECORD=--record` renews runs/signoff.csv) |
| `make own-checks`, `make test-own-checks` | The project's own checks on the final views, and each of them on a bad input |
| `make ci-place` | Flow through global placement, early sign-off and the floorplan check |

`make signoff` takes hours and runs outside CI. The project's own checks
cover what `signoff` does not measure:

| Script | Target |
|---|---|
| scripts/clock_report.tcl | Insertion delay (3.5 ns), skew (0.6 ns) and slew at every clock-tree pin (0.35 ns), at every corner and mode |
| scripts/clock_trunk.tcl | Every clock net above the final buffer stage on met3 and met4 at double width |
| scripts/xprop/run.sh | Four-state Icarus run of the final netlist: no control output unknown after reset |
| scripts/scan_shift/run.sh | Shift through all eight chains of the final netlist |
| scripts/check_floorplan.tcl | Utilization, outline, macros, keep-outs, pin sides, routing layers and scan chains (in CI on the placed database) |
| scripts/check_lef.tcl | The LEF abstract read back with the kit's technology LEF: every pin on its planned edge and layer, and every layer closed but at the pins (`make lef-check`) |
| scripts/port_timing.py | The Liberty models' port timing at each corner against the port budgets of the interface (in `make handoff`) |

Make `build/` a link to a folder of your own outside the checkout if you want
the results kept apart from it; a clean checkout creates it as a folder.

## Documents

- doc/specification.rst: the specification, with the floorplan, clocking and the derived sizes
- doc/interface.rst: ports, record, registers, resets and the outcome where requests meet
- doc/integration.rst: what the chip must provide and which views come with the block
- doc/design_review.rst: the faults found in the plan, their fixes and what covers each
- doc/protocol_models.rst: the Murphi models and what they found
- runs/README.rst: the table of runs, with a record of each run that decided something

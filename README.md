# Ondioline-RGE

Ondioline-RGE is the shower-versus-track discriminator of a liquid-argon TPC
trigger ASIC. It keeps the hits of 128 collection-wire channels over the last
128 sample ticks in a channel-time ring of eight SRAM banks, grows connected
regions of charge breadth-first from seed hits, and sends a 96-bit record for
each region that says whether it looks like a shower or a track. It is one flat
block, `ondioline_rge`, in sky130 with the high-density cells and ten
`sky130_sram_2kbyte_1rw1r_32x512_8` macros, to be closed at 80 MHz at the
long-life grade.

![Placed block, run r08](doc/images/placed_r08.png)

The picture is the block after detailed placement in run r08 (written by
`make placed` through flow/lib/picture.py): ten macros in two rows, the
logic band between them and the four channels.

**Status: not signed off.** The RTL, the testbench, the reference model,
the protocol models, the constraints and the flow through global route are
in place. The block is placed on its designed floorplan, but it misses
timing, its band is denser than the floorplan allows, and global routing
overflows. No clock tree, detailed routing or GDS exists yet, so most
sign-off checks have not been run. RTL freeze is not declared.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Workload cycles a tick (`tick_cycles`) | at most 40 | 38.92 | bench `+test=workload`, 5cf8af8 |
| Growth loop without conflicts (`loop_cycles`) | at most 7 | 7 | bench `+test=track`, 5cf8af8 |
| Stress map, every hit seed-level | recorded | 202.21 cycles a tick | bench `+test=stress`, 5cf8af8 |
| Bench runs | all pass | 12 of 12 | `make bench`, 5cf8af8 |
| Mutants | 26 of 30, 14 of 20 | 23 of 30 (open), 16 of 20 | `make ci`, 571b8dd |
| Setup at ss with OCV and ageing | WNS 0 | -2.45 ns placed, TNS -444 ns, ideal clocks (open) | r08 |
| Hold at ss and ff | 0 | not run (no clock tree) | |
| Clock skew, insertion, slew | 0.6 ns, 3.5 ns, 0.35 ns | not run (no clock tree) | |
| Clock trunk on met3/met4 at double width | all trunk nets | not run (no clock tree) | |
| Transition and fanout | 0.75 ns data, 16 | 348 slew and 282 capacitance misses placed | r08 |
| Outline | 1.5:1 | 2526.78 x 1680.96 um, 1.503:1 | r08 |
| Utilization at the floorplan | 46% | 46.2% | r09 (`make ci`, 571b8dd) |
| Band density | at most 65% | 70.8% (open) | r09 (`make ci`, 571b8dd) |
| Global route overflow | 0 | 152,095 (open) | r07 |
| Signals on met1 to met4 | met1 to met4 | set in the flow, not routed yet | |
| Static IR drop | 3% per rail | not run | |
| DRC and LVS | clean | not run | |
| Standard cells | about 38,000 | 70,831 synthesized, 0.56 mm2 (3 lanes); 86,918 placed with taps, scan and buffers | r08, r09 |

The figures of r08 rest on the SRAMs' typical-only timing view scaled by the
grade scripts' derate, so they are estimates. The bank read, the queue's write
count into the request stage and the mark-table inserts are the paths still
short; runs/ gives each with its cause.

runs/ holds the table of runs and a record of each run that decided
something. signoff/pending lists every open item with its figure.

## Using the repository

The project needs the installed tools of this machine: Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
rumur for the protocol models, the sky130A PDK with `sky130_fd_sc_hd` and
`sky130_sram_macros` in `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off and is not part of this repository.

The test command, which `.ci/run` calls, is

    make ci

It regenerates the test cases and checks them against the reference model,
runs `signoff run signoff/ondioline_rge.toml --only lock,design,bench,mutants`,
takes the flow through global placement and fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply, runs `signoff run --early` on the placed database, and
holds the placed design to the floorplan and scan targets. On a clean clone
with 8 threads it took 17 min 36 s (run r09).

| Command | What it does |
|---|---|
| `make bench` | The twelve bench runs on the RTL through `signoff` |
| `make function` | The bench and the mutants through `signoff` |
| `make cases-check` | Regenerate tests/cases and compare, then run the model on each case |
| `make model` | The two Murphi models of the marking protocol (outside CI, a few minutes) |
| `make synth`, `floorplan`, `pdn`, `place`, `placed`, `groute` | Flow stages, each rebuilt when the content of its inputs changes |
| `make ci-place` | Flow through global placement, early sign-off and the floorplan check |

Make `build/` a link to a folder of your own outside the checkout if you want
the results kept apart from it; a clean checkout creates it as a folder.

## Documents

- doc/specification.rst: the specification, with the floorplan, clocking and the derived sizes
- doc/interface.rst: ports, record, registers, resets and the outcome where requests meet
- doc/integration.rst: what the chip must provide and which views come with the block
- doc/design_review.rst: the faults found in the plan, their fixes and what covers each
- doc/protocol_models.rst: the Murphi models and what they found

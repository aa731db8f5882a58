# raccoon-salu

raccoon-salu is the register file, uniform-operand detection and scalar
execution block of a GPU shader core. It holds the vector registers of one
quarter of a compute unit (four banks of 256 rows by 512 bits in 16 SRAMs),
collects up to three 512-bit operands per instruction for the 16 vector lanes,
detects operands that hold one value in every active lane, and runs instructions
whose operands are all uniform once on a 32-bit scalar datapath. It is
implemented flat as one level, `salu`, on ASAP7 at 1.35 GHz, with scan, March C-
memory BIST on all 20 SRAMs and an IEEE 1149.1 TAP.

| Placement, SRAMs and power grid | Global routing congestion |
|---|---|
| ![Placement of salu](doc/placement.png) | ![Congestion after global routing](doc/congestion.png) |

The left picture shows the 20 SRAMs (green) along the south edge, the standard
cells above and between them, and the M3/M6 straps of the grid, without signal
routing; the right one marks the gcell edges that global routing left over its
derated capacity (1 track, over the top corner of an SRAM in the left third).
Both are from run 12, the layout of commit a5ad040.

**Status: release 1.2, run 12. SIGNOFF PASS with the release bars, but not
signed off at the throughput target for masks that split a lane group, and
global routing ends 1 track over the derated capacity.** One `make signoff
SIGNOFF_FLAGS=--record` run from a clean clone of commit a5ad040, with an empty
build folder and HOME, built the layout of run 12 and ended in SIGNOFF PASS with
27 checks, including the outline goal, and `make release` on the same build
passed the release bars with 28 checks, including the comparison with the
recorded figures. Every own check of what the command does not measure passed
on the same build (floorplan, equivalence, clocks, cell mix, scan, port
buffers, scan flush, unknown outputs, BIST, idle power, views and fault
coverage). Every mode closes at the slow, typical and fast corners, the GDS is
DRC- and LVS-clean, the final netlist is proved equal to the RTL, and the IR
check passes at every alignment of the bump array. Run 12 differs from run 11 in
the order of the scan chains, which now step north and south along strips two
flops wide instead of running back and forth across strips of 29 um, and in a
route-stage hook that moves apart the cells under any violation that the router
leaves. The netlist, floorplan, grid and global placement are run 11's. Two own
items stay open in [signoff/pending](signoff/pending): the issue rate with masks
that split a lane group is 0.5 against the required 1.0, and global routing ends
1 track over the derated capacity, with the detailed router clean. The figures
below come from run 12 ([record](runs/r12_scan_order.rst));
[runs/](runs/index.rst) has every run and [tools/](tools/README.rst) the tools.
`.ci/run` passed 13 of 13 steps on a clean clone of commit 5564880 with an empty
HOME, in 47 minutes at 8 threads (`CI_THREADS=8`); the later commits change
documents only.

## Release 1.2

| Item | Value |
|---|---|
| commit | a5ad040 (later commits change documents only) |
| build | clean clone, empty build folder and HOME, `make signoff SIGNOFF_FLAGS=--record` with every own check, then `make release` on the same build ([record](runs/release_1_2.rst)) |
| layout | run 12 ([record](runs/r12_scan_order.rst)) |
| sign-off | SIGNOFF PASS, 27 checks; release bars SIGNOFF PASS, 28 checks |
| own checks | all passed |
| hand-off views | `make views`: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, one SDC per mode, 12 of 12 checks passed; scan chain definitions from `make scan`; BIST and scan simulation results in the [run 12 record](runs/r12_scan_order.rst) |
| not signed off at | the throughput target with masks that split a lane group: 0.5 instruction a cycle into one bank against 1.0 |
| open | global routing 1 track over the derated capacity (router DRC clean); `aclk` +21.0 ps (SS) and -7.6 ps (FF) off its `clk` partners; 3 of 30 mutants and 1 of 20 in control survive |

Closed at this release: every mode's timing at all three corners, port budgets
and skew, clock slew, electrical limits, DRC, LVS, equivalence, IR drop at all
eight bump alignments, the outline goal, pin sides and lane order, the Vt mix,
idle power, the scan chains, the scan flush, BIST on all 20 SRAMs, the
unknown-output check, coverage and mutant scores. The
[release notes](doc/release_notes.rst) list the known limitations. Release 1.1
was run 11's layout ([record](runs/release_1_1.rst)), and release 1.0 run 9's
([record](runs/release_1_0.rst)).

## RTL freeze

The RTL of commit a4fc490 (83,204 synthesized cells) is frozen, and the outline
was fixed then: 58% utilization of its cells and SRAMs gives a die of
464.13 x 154.71 um (71,806 um2), which the flow takes as given and the limits
hold as the goal on `die_area_um2`. One RTL change came after the freeze:

| Commit | Change | Reason |
|---|---|---|
| 46c67a7 | The SRAM collars' scan bypass captures the macro's pins (enables and address after the BIST multiplexers, the write word after the merge) and feeds the merge and the BIST compare in scan mode | run 8's fault-coverage report: 47,752 stuck-at faults blocked in the collars, so a stuck bit in a BIST multiplexer, the merge or the compare passed scan (design review R14) |

It grew synthesis to 86,556 cells (37,897 um2 with the SRAMs), added no cycle to
the read path or the operand latency, and keeps the die within the goal. A
detector that sends each group's AND and one agree bit to the centre, instead
of its AND and OR, was tried against the routing overflow in run 11. It did not
lower the overflow over three placement seeds, so it was not taken and the RTL
is unchanged since 46c67a7.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 740.7 ps | setup +28.5 ps, hold +9.4 ps (sign-off, every mode and corner) | 12 |
| modes closed | func, capture, shift, bist | slack 84 of 84 items, electrical 25 of 25, clocks 44 of 44 | 12 |
| issue rate, full masks | 1.0 | 1.000 (bench workload) | bench |
| issue rate, split masks | 1.0 | 0.500 into one bank (open, see the specification) | bench |
| operand latency | at most 6 cycles | 6 | bench |
| synthesized cells | about 85,000 | 86,556 (105,275 after layout, 2,841 of them hold buffers) | 12 |
| outline | 3:1, long side north, at 58% at the freeze | 464.13 x 154.71 um die (71,806 um2, the goal), 58.8% at the floorplan | 12 |
| pin sides and lane order | as planned | pass (own floorplan check) | 12 |
| port register skew | within 37 ps of the mean | lane -16.7 to +11.5 ps, sched -11.6 to +6.4, axi -0.8 to +0.4 (SS) | 12 |
| clock skew and slew | slew at most 60 ps at typical | `clk` skew 37.5 / 30.0 / 27.3 ps, slew 32.5 / 24.2 / 20.6 ps at SS / TT / FF | 12 |
| SLVT share | at most 28% | 7.0% | 12 |
| scan chains | 16, lengths within 1%, lockups between clocks | 1,687 to 1,688 flops, one lockup latch | 12 |
| scan shift simulation | every chain | 16 of 16 chains flushed on the final netlist, no mismatch in 59,400 bits | 12 |
| scan fault coverage | none stated | 96.82% of the testable stuck-at faults, 86.64% of all 796,344 (own fault simulator) | 12 |
| BIST on the final netlist | March C- on all 20 SRAMs | passes; a stuck cell planted in each SRAM in turn is reported on its own macro alone (21 of 21 cases) | 12 |
| control outputs after reset | never unknown | none unknown on the RTL or the final netlist (four-state simulation) | 12 |
| global routing | no overflow | 1 track over the derated capacity (open); router DRC clean after the route stage's hook | 12 |
| DRC, LVS | clean | clean (sign-off) | 12 |
| equivalence, final netlist against RTL | proved | proved (sign-off equiv and rtl, and the own equivalence step) | 12 |
| coverage | 90% lines and branches | 99.5% lines, 93.9% branches | 12 |
| mutants | 85% of all, 70% of control | 90% (27 of 30), 95% (19 of 20) | 12 |
| IR drop | 2.4% at the workload | 1.83% (12.8 mV) on VDD at the worst of eight bump alignments, each judged by sign-off (estimate) | 12 |
| power at the workload | none | 224.4 mW (estimate, SRAMs at their assumed power) | 12 |
| idle power | standard cells within 15% of full load | 5.83 mW against 93.49 mW, 6.2% (own measurement) | 12 |

## Open items

| Item | Figure | Cause |
|---|---|---|
| issue rate with masks that split a lane group | 0.500 into one bank against 1.0 | single-port SRAMs without bit masks need a read and a write for each such write (specification, Throughput) |
| global routing overflow | 1 track over the derated capacity (run 12; run 11: 1, run 9: 3, run 8: 705) | over the top corner of group 1's bank 2 SRAM beside its read pins, where only M6 runs horizontally and the read data to the crossbar cells above cross the macro's corner; the edge has free tracks and detailed routing is clean. The router ends its rounds once every edge over the derated capacity has free tracks, and no setting of its own made it go on. Five changes each took a share (M3 straps, placement density and screens, delay cells for hold, single M6 straps north of the SRAMs with denser M7, and scan chains that step north and south, which took 10% off the horizontal demand and left 1, 1, 0 and 1 tracks over four placement seeds against 1, 5, 5 and 12); of the other trials, the grids that reached 0 failed the IR limit, and a detector with half the wires to the centre, cell padding, rerouting the nets through the edge, straps centred on the router's gcell boundaries and smaller via stacks did not help ([run 10](runs/r10_overflow_trials.rst), [run 11](runs/r11_final_grid.rst), [run 12](runs/r12_scan_order.rst)). The flow keeps its placement seed |
| surviving mutants | 3 of 30 in all, 1 of 20 in control | two keep an SRAM pair's clock gate open and are caught by `make bench`'s probes only; one differs only within a reset, one only in the first edge after a power-up in scan mode (run 9 record) |
| `aclk` against its `clk` partners | +21.0 ps at SS, -7.6 ps at FF (run 12; run 11: +12.8, -11.1) | the delay buffers that balance `aclk` scale with the corner more than the wire of the `clk` tree, and run 12's `clk` tree came out 16 ps later at SS from the same placement; crossing paths meet timing with 136 hold buffers |
| hold repair's padding | run 11 had 1,692 of its 4,178 hold buffers on lane outputs; run 12 has 2,841 and none there | besides mending ends under its margin, the repair after global routing pads ends that meet hold narrowly, as an allowance for coupling and variation, which sign-off's timing does not model. In run 12 it found 74 ends under its margin instead of 244 and added 737 buffers instead of 2,203; without the padding run 11's flow gave 2,803 hold buffers and 7 tracks over the derated capacity ([run 11](runs/r11_final_grid.rst)) |

## Building

The flow needs the installed sign-off command `signoff`, OpenROAD-flow-scripts
at `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Verilator, KLayout, g++,
Python 3 with its venv module (`make fault-coverage` installs the packages in
`requirements.txt` into `build/python`), and
the team's synthesis, layout, simulation and equivalence tools, whose versions
and roles are listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `.ci/run` | the landing checks: sign-off of the sources (lock, design, bench, mutants, coverage), the flow at full size with the post-route ECO, the early sign-off of the placed design, the sign-off checks of the layout, equivalence and the own checks below except idle power, views and fault coverage; it ends with a line `N passed, M failed` |
| `make signoff` | the layout from a clean checkout, the whole sign-off run, then every own check; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make release` | the sign-off command's release bars on the build that `make signoff` left, into `build/signoff/release/`; every open item fails them |
| `make synth` | synthesis into `build/salu/synth/` |
| `make floorplan`, `make place` | floorplan with pins, macros, taps, grid and scan flops; placement with the scan chains stitched |
| `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make picture` | clock tree, global routing with a congestion map, detailed routing (cells under any violation that the router leaves are moved apart and their nets routed again), the post-route ECO on extracted parasitics (report in `5_4_eco.rpt`), fill and GDS, the layout picture |
| `make views` | the hand-off views (GDS, netlist, LEF, Liberty and SPEF at three corners, the four mode SDCs) in `build/salu/views/`, each checked against the netlist |
| `make check` | holds the floorplan and the placed design to the outline, pin, macro and tap targets |
| `make equiv` | proves the final netlist equal to the RTL |
| `make clocks`, `make cells`, `make scan`, `make ports` | insertion and skew per clock and port group, utilization and Vt mix, scan chains, lockups and clock-gate test enables (also writes the chain definitions), port buffers |
| `make scan-flush`, `make xcheck`, `make bist-netlist` | gate-level shift through every chain, unknown control outputs after reset, BIST with planted SRAM faults |
| `make idle-power`, `make fault-coverage`, `make ir`, `make ir-alignments` | idle against full-load power, stuck-at fault coverage of the scan test, the IR estimate at eight bump alignments, sign-off's IR check at each of them |
| `make hold-classes`, `make paths`, `make placement-picture` | hold buffers by path class, the worst setup and hold paths of each mode, the picture of placement, SRAMs and grid |
| `make bench` | the testbench's twelve runs in the simulator, with the white-box probes that the sign-off bench leaves out |

Each own check has a target that runs it on a bad input from `tests/cases/` and
must fail (`scan-flush-bad`, `xcheck-bad`, `bist-netlist-bad`,
`idle-power-cases`, `views-cases`, `checks-cases` for the floorplan,
utilization, cell-mix, port-buffer, scan and clock checks, and
`fault-coverage-cases`).

Build results go to `build/`, which may be a link to a cache folder. A stage is
redone when the content of its inputs changes.

## Documents

- [Specification](doc/specification.rst): function, pipeline, writeback, BIST, TAP, resets
- [Interface](doc/interface.rst): ports, timing, register map, what happens when requests meet
- [Floorplan and clocking plan](doc/plan.rst): outline, SRAM columns, budgets, clock tree, power grid
- [Integration notes](doc/integration.rst)
- [Release notes](doc/release_notes.rst)
- [Design review](doc/design_review.rst): cases that broke the plan, fixes and the tests that cover them
- [Runs](runs/index.rst): the table of implementation runs and a record of each run that decided something

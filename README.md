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
routing; the right one would mark every gcell edge that global routing left over
its derated capacity, and shows none. Both are from run 14, the layout of commit
6b39e89.

**Status: release 1.4 (run 14), SIGNOFF PASS with every own check and the
release bars, but not signed off at the throughput target for masks that split
a lane group.**
One `make signoff SIGNOFF_FLAGS=--record` run on a clean clone of commit
6b39e89, with an empty build folder and HOME, built the layout of run 14 and
ended in SIGNOFF PASS with 27 checks, including the outline goal. Every own
check of what the command does not measure passed on the same build
(floorplan, equivalence, clocks, cell mix, scan, port buffers, scan flush,
unknown outputs, BIST, idle power, views and fault coverage), and `make
release` then passed the release bars with 28 checks. Every mode closes
at the slow, typical and fast corners, shift mode now timing `scan_en` to every
scan flop and clock gate, global routing leaves no gcell edge over its derated
capacity, the GDS passes DRC on the windows that sign-off samples and LVS, and
the final netlist is proved equal to the RTL at its outputs and SRAM pins. The
IR check passes at the bump alignment that sign-off judges, the worst of eight
in run 13; the eight were not judged again on run 14. One own item stays open
in [signoff/pending](signoff/pending): the issue rate with masks that split a
lane group is 0.5 against the required 1.0. The figures below come from run 14
([record](runs/r14_tap_scan_enable.rst)); [runs/](runs/index.rst) has every run
and [tools/](tools/README.rst) the tools. `.ci/run` passed 13 of 13 steps on a
clean clone of commit 03f345d with an empty HOME, in 26 minutes at its default
thread count, and gave the same final DEF as the sign-off run. The later
commits change documents only.

## Release 1.4

Release 1.4 is run 14's layout. It differs from release 1.3 (run 13) in the
TAP, which updates the start bit and the instruction register on the falling
edge of `tck` and clears its copy of BIST done with `rst_n` (commit 4706bcd),
and in shift mode's constraints, which time `scan_en` with 40% of the shift
period outside. The netlist, placement, clock tree and routing are new, and the
outline, pins, floorplan, grid and flow are release 1.3's.

| Item | Value |
|---|---|
| commit | 6b39e89 (later commits change documents and the recorded figures) |
| build | clean clone, empty build folder and HOME, `make signoff SIGNOFF_FLAGS=--record` with every own check, then `make release` on the same build ([record](runs/release_1_4.rst)) |
| layout | run 14 ([record](runs/r14_tap_scan_enable.rst)) |
| sign-off | SIGNOFF PASS, 27 checks; release bars SIGNOFF PASS, 28 checks |
| own checks | all passed; `make ir-alignments` was not run on this layout, whose grid is run 13's |
| hand-off views | `make views`: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, one SDC per mode, 12 of 12 checks passed; scan chain definitions from `make scan`; BIST and scan simulation results in the [run 14 record](runs/r14_tap_scan_enable.rst) |
| not signed off at | the throughput target with masks that split a lane group: 0.5 instruction a cycle into one bank against 1.0 |
| open | `aclk` +7.2 ps (SS) and -14.8 ps (FF) off its `clk` partners; 3 of 30 mutants and 1 of 20 in control survive; sign-off's rtl check leaves one register bit to random simulation; 1,170 hold buffers on lane outputs |

The [release notes](doc/release_notes.rst) list the known limitations. Release
1.3 was run 13's layout ([record](runs/release_1_3.rst)), release 1.2 run 12's
([record](runs/release_1_2.rst)), release 1.1 run 11's
([record](runs/release_1_1.rst)) and release 1.0 run 9's
([record](runs/release_1_0.rst)).

## RTL freeze

The RTL of commit a4fc490 (83,204 synthesized cells) is frozen, and the outline
was fixed then: 58% utilization of its cells and SRAMs gives a die of
464.13 x 154.71 um (71,806 um2), which the flow takes as given and the limits
hold as the goal on `die_area_um2`. Two RTL changes came after the freeze:

| Commit | Change | Reason |
|---|---|---|
| 46c67a7 | The SRAM collars' scan bypass captures the macro's pins (enables and address after the BIST multiplexers, the write word after the merge) and feeds the merge and the BIST compare in scan mode | run 8's fault-coverage report: 47,752 stuck-at faults blocked in the collars, so a stuck bit in a BIST multiplexer, the merge or the compare passed scan (design review R14) |
| 4706bcd | The TAP loads the start bit and the instruction register on the falling edge of `tck` in Update-DR and Update-IR, and `rst_n` clears the TAP's copy of BIST done at once | IEEE 1149.1's update edge, and a `BIST_STATUS` capture just after a core reset of the minimum length, which read done with no fails ([run 14](runs/r14_tap_scan_enable.rst)) |

The first grew synthesis to 86,556 cells (37,897 um2 with the SRAMs), added no
cycle to the read path or the operand latency, and keeps the die within the
goal. With the second and run 14's constraints, synthesis gives 86,472 cells
(37,880 um2). A detector that sends each group's AND and one agree bit to the
centre, instead of its AND and OR, was tried against the routing overflow in run
11. It did not lower the overflow over three placement seeds, so it was not
taken.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 740.7 ps | setup +29.3 ps, hold +9.6 ps (sign-off, every mode and corner) | 14 |
| modes closed | func, capture, shift, bist | slack 84 of 84 items, electrical 25 of 25, clocks 44 of 44; shift times `scan_en` with 40% of its period outside (worst +4.94 ns setup at SS, +40 ps hold at FF) | 14 |
| issue rate, full masks | 1.0 | 1.000 (bench workload) | bench |
| issue rate, split masks | 1.0 | 0.500 into one bank (open, see the specification) | bench |
| operand latency | at most 6 cycles | 6 | bench |
| synthesized cells | about 85,000 | 86,452 (106,948 after layout, 4,134 of them hold buffers) | 14 |
| outline | 3:1, long side north, at 58% at the freeze | 464.13 x 154.71 um die (71,806 um2, the goal), 58.8% at the floorplan | 14 |
| pin sides and lane order | as planned | pass (own floorplan check) | 14 |
| port register skew | within 37 ps of the mean | lane -13.8 to +9.7 ps, sched -12.4 to +6.8, axi -4.1 to +3.0 (SS) | 14 |
| clock skew and slew | slew at most 60 ps at typical | `clk` skew 42.1 / 39.8 / 39.8 ps, slew 33.2 / 24.8 / 21.4 ps at SS / TT / FF | 14 |
| SLVT share | at most 28% | 7.0% | 14 |
| scan chains | 16, lengths within 1%, lockups between clocks | 1,687 to 1,688 flops, one lockup latch | 14 |
| scan shift simulation | every chain | 16 of 16 chains flushed on the final netlist, no mismatch in 59,400 bits | 14 |
| scan fault coverage | none stated | 96.90% of the testable stuck-at faults, 86.79% of all 802,946 (own fault simulator) | 14 |
| BIST on the final netlist | March C- on all 20 SRAMs | passes; a stuck cell planted in each SRAM in turn is reported on its own macro alone (21 of 21 cases) | 14 |
| control outputs after reset | never unknown | none unknown on the RTL or the final netlist (four-state simulation) | 14 |
| global routing | no overflow | no gcell edge over its derated capacity, after the hook that follows global routing moved a net off each of the last two such edges; router DRC clean | 14 |
| DRC, LVS | clean | clean (sign-off; the DRC deck on the 151 of 752 windows of 10 um that it samples) | 14 |
| equivalence, final netlist against RTL | proved | proved at the outputs and SRAM pins by the own equivalence step (exit 0); sign-off proves the final netlist equal to the synthesized one at every point (equiv), and the synthesized netlist equal to the RTL at 85,177 of 85,178 points, leaving the next state of `u_scalar.part_row[31]` to 64 random runs of 20,000 cycles with no difference (rtl) | 14 |
| coverage | 90% lines and branches | 99.7% lines, 96.0% branches | 14 |
| mutants | 85% of all, 70% of control | 90% (27 of 30), 95% (19 of 20) | 14 |
| IR drop | 2.4% at the workload | 1.84% (12.9 mV) on VDD, 1.38% on VSS, at the alignment that sign-off judges (estimate); at all eight alignments 1.83% at worst in run 13 | 14 |
| power at the workload | none | 223.9 mW (estimate, SRAMs at their assumed power) | 14 |
| idle power | standard cells within 15% of full load | 5.40 mW against 92.81 mW, 5.8% (own measurement) | 14 |

## Open items

| Item | Figure | Cause |
|---|---|---|
| issue rate with masks that split a lane group | 0.500 into one bank against 1.0 | single-port SRAMs without bit masks need a read and a write for each such write (specification, Throughput) |
| surviving mutants | 3 of 30 in all, 1 of 20 in control | two keep an SRAM pair's clock gate open and are caught by `make bench`'s probes only; one differs only within a reset, one only in the first edge after a power-up in scan mode (run 9 record) |
| `aclk` against its `clk` partners | +7.2 ps at SS, -14.8 ps at FF (run 14; runs 12 and 13: +21.0, -7.6) | the flow balances `aclk` at SS on the clock tree stage's estimate (-2.7 ps there, -22.3 at FF). Extracted, the long `clk` tree arrives 9.1 ps earlier at SS, while the delay cells at the `aclk` port, with little wire, stay where they were. They also scale with the corner more than the `clk` tree (1.79 against 1.64 from SS to FF), so a balance at SS leaves `aclk` early at FF, and one BUFx2 step (18.8 ps at SS, 10.4 at FF) is too coarse to split the two evenly at about 11 ps either way ([plan](doc/plan.rst), `aclk`, `tck` and scan). Crossing paths meet timing with 146 hold buffers |
| hold repair's padding | run 14 has 1,170 of its 4,134 hold buffers on lane outputs, as run 11 had 1,692 of 4,178; runs 12 and 13 had 2,841 and 2,830 and none there | besides mending ends under its margin, the repair after global routing pads ends that meet hold narrowly, as an allowance for coupling and variation, which sign-off's timing does not model. It found 347 ends under its margin in run 14 and added 2,014 buffers, against 74 and 737 in run 12; why this placement puts more ends under the margin was not traced. Without the padding run 11's flow gave 2,803 hold buffers and 7 tracks over the derated capacity ([run 11](runs/r11_final_grid.rst)) |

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
| `make release` | the sign-off command's release bars on the build that `make signoff` left, into `build/signoff/release/`; any open sign-off item fails them, listed or not, while the project's own rows in `signoff/pending` stay open beside the verdict |
| `make synth` | synthesis into `build/salu/synth/` |
| `make floorplan`, `make place` | floorplan with pins, macros, taps, grid and scan flops; placement with the scan chains stitched |
| `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make picture` | clock tree, global routing (nets moved off any gcell edge that the router leaves over its derated capacity) with a congestion map, detailed routing (cells under any violation that the router leaves are moved apart and their nets routed again), the post-route ECO on extracted parasitics (report in `5_4_eco.rpt`), fill and GDS, the layout picture |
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

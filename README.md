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
derated capacity (3 tracks). Both are from run 9, the layout of commit
cf84421.

**Status: release 1.0, commit d55a906. SIGNOFF PASS, with the release bars,
but not signed off at the throughput target for masks that split a lane group.**
One `make signoff SIGNOFF_FLAGS=--record` run from a clean clone of commit
d55a906, with an empty build folder and HOME, rebuilt the layout of run 9 and
ended in SIGNOFF PASS with 27 checks, including the outline goal. Every own
check of what the command does not measure passed after it (floorplan,
equivalence, clocks, cell mix, scan, port buffers, scan flush, unknown outputs,
BIST, idle power, views and fault coverage; exit 0). `make release` then ran the
sign-off command's release bars on the same build: SIGNOFF PASS with 28 checks.
Every mode closes at the slow, typical and fast corners, the GDS is DRC- and
LVS-clean, the final netlist is proved equal to the RTL, and the IR check
passes at every alignment of the bump array. Two own items stay open in
[signoff/pending](signoff/pending): the issue rate with masks that split a lane
group is 0.5 against the required 1.0, and global routing ends 3 tracks over
the derated capacity. The figures below come from run 9, whose layout the
release rebuilt exactly; [runs/](runs/index.rst) has every run and
[tools/](tools/README.rst) the tools. `.ci/run` passed 13 of 13 steps on a
clean clone of commit 1b46ce0 with an empty HOME, in 34 minutes at 8 threads
(`CI_THREADS=8`); later commits change documents only. The flow of that commit
still builds run 9's layout (3 tracks over the derated capacity, setup +20.5 ps
in the flow's final report).

## Release 1.0

| Item | Value |
|---|---|
| commit | d55a906 (later commits change documents only) |
| build | clean clone, empty build folder and HOME, `make signoff SIGNOFF_FLAGS=--record` then `make release` ([record](runs/release_1_0.rst)) |
| layout | run 9 ([record](runs/r09_final_layout.rst)), rebuilt with the same results |
| sign-off | SIGNOFF PASS, 27 checks; release bars SIGNOFF PASS, 28 checks |
| own checks | all passed |
| hand-off views | `make views`: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, one SDC per mode, 12 of 12 checks passed; scan chain definitions from `make scan`; BIST and scan simulation results in the [test simulation record](runs/r09_test_simulation.rst) |
| not signed off at | the throughput target with masks that split a lane group: 0.5 instruction a cycle into one bank against 1.0 |
| open | global routing 3 tracks over the derated capacity (router DRC clean); `aclk` +23.3 ps (SS) and -8.2 ps (FF) off its `clk` partners; 3 of 30 mutants and 1 of 20 in control survive |

Closed at this release: every mode's timing at all three corners, port budgets
and skew, clock slew, electrical limits, DRC, LVS, equivalence, IR drop at all
eight bump alignments, the outline goal, pin sides and lane order, the Vt mix,
idle power, the scan chains, the scan flush, BIST on all 20 SRAMs, the
unknown-output check, coverage and mutant scores. The
[release notes](doc/release_notes.rst) list the known limitations.

## RTL freeze

The RTL of commit a4fc490 (83,204 synthesized cells) is frozen, and the outline
was fixed then: 58% utilization of its cells and SRAMs gives a die of
464.13 x 154.71 um (71,806 um2), which the flow takes as given and the limits
hold as the goal on `die_area_um2`. One RTL change came after the freeze:

| Commit | Change | Reason |
|---|---|---|
| 46c67a7 | The SRAM collars' scan bypass captures the macro's pins (enables and address after the BIST multiplexers, the write word after the merge) and feeds the merge and the BIST compare in scan mode | run 8's fault-coverage report: 47,752 stuck-at faults blocked in the collars, so a stuck bit in a BIST multiplexer, the merge or the compare passed scan (design review R14) |

It grew synthesis to 86,556 cells (37,897 um2 with the SRAMs), added no cycle to
the read path or the operand latency, and keeps the die within the goal.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 740.7 ps | setup +24.3 ps, hold +9.0 ps (sign-off, every mode and corner) | 9 |
| modes closed | func, capture, shift, bist | slack 84 of 84 items, electrical 25 of 25, clocks 44 of 44 | 9 |
| issue rate, full masks | 1.0 | 1.000 (bench workload) | bench |
| issue rate, split masks | 1.0 | 0.500 into one bank (open, see the specification) | bench |
| operand latency | at most 6 cycles | 6 | bench |
| synthesized cells | about 85,000 | 86,556 (105,903 after layout, 3,081 of them hold buffers) | 9 |
| outline | 3:1, long side north, at 58% at the freeze | 464.13 x 154.71 um die (71,806 um2, the goal), 58.8% at the floorplan | 9 |
| pin sides and lane order | as planned | pass (own floorplan check) | 9 |
| port register skew | within 37 ps of the mean | lane -21.4 to +14.3 ps, sched -11.5 to +13.6, axi -2.4 to +2.2 (SS) | 9 |
| clock skew and slew | slew at most 60 ps at typical | `clk` skew 43.3 / 38.3 / 34.5 ps, slew 32.8 / 24.3 / 20.3 ps at SS / TT / FF | 9 |
| SLVT share | at most 28% | 6.7% | 9 |
| scan chains | 16, lengths within 1%, lockups between clocks | 1,687 to 1,688 flops, one lockup latch | 9 |
| scan shift simulation | every chain | 16 of 16 chains flushed on the final netlist, no mismatch in 59,400 bits | 9 |
| scan fault coverage | none stated | 96.81% of the testable stuck-at faults, 86.80% of all 796,324 (own fault simulator) | 9 |
| BIST on the final netlist | March C- on all 20 SRAMs | passes; a stuck cell planted in each SRAM in turn is reported on its own macro alone (21 of 21 cases) | 9 |
| control outputs after reset | never unknown | none unknown on the RTL or the final netlist (four-state simulation) | 9 |
| global routing | no overflow | 3 tracks over the derated capacity (open); router DRC clean | 9 |
| DRC, LVS | clean | clean (sign-off) | 9 |
| equivalence, final netlist against RTL | proved | proved (sign-off equiv and rtl, and the own equivalence step) | 9 |
| coverage | 90% lines and branches | 99.5% lines, 93.9% branches | 9 |
| mutants | 85% of all, 70% of control | 90% (27 of 30), 95% (19 of 20) | 9 |
| IR drop | 2.4% at the workload | 2.13% (14.9 mV) on VSS at the worst of eight bump alignments, each judged by sign-off (estimate) | 9 |
| power at the workload | none | 226.5 mW (estimate, SRAMs at their assumed power) | 9 |
| idle power | standard cells within 15% of full load | 5.14 mW against 95.38 mW, 5.4% (own measurement) | 9 |

## Open items

| Item | Figure | Cause |
|---|---|---|
| issue rate with masks that split a lane group | 0.500 into one bank against 1.0 | single-port SRAMs without bit masks need a read and a write for each such write (specification, Throughput) |
| global routing overflow | 3 tracks over the derated capacity (run 8: 705) | single tracks in the band where the detector registers of every group and their combine logic in the centre sit, so that the detector's nets fill M4 and M6 there; each edge has free tracks and detailed routing is clean. Three changes (grid straps on M3, placement density and screens, delay cells for hold) took it down from 187 on this netlist; of 41 later trials, the four that reached 0 all had half of the M6 straps, and the one taken to sign-off's ir check read 2.81% against the 2.4% limit. The best grid that keeps the limit (M6 pairs over the SRAMs only, denser M7) leaves 1 track and passes sign-off's ir, slack and electrical checks, but has had no whole sign-off run. Other placement seeds of run 9's settings give 10 and 24 tracks ([run 10](runs/r10_overflow_trials.rst)) |
| surviving mutants | 3 of 30 in all, 1 of 20 in control | two keep an SRAM pair's clock gate open and are caught by `make bench`'s probes only; one differs only within a reset, one only in the first edge after a power-up in scan mode (run 9 record) |
| `aclk` against its `clk` partners | +23.3 ps at SS, -8.2 ps at FF | the delay buffers that balance `aclk` scale with the corner more than the wire of the `clk` tree; crossing paths meet timing with 121 hold buffers |

## Building

The flow needs the installed sign-off command `signoff`, OpenROAD-flow-scripts
at `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Verilator, KLayout, g++,
Python 3 with the packages in `requirements.txt` (for the fault coverage), and
the team's synthesis, layout, simulation and equivalence tools, whose versions
and roles are listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `.ci/run` | the landing checks: sign-off of the sources (lock, design, bench, mutants, coverage), the flow at full size with the post-route ECO, the early sign-off of the placed design, the sign-off checks of the layout, equivalence and the own checks below except idle power, views and fault coverage; it ends with a line `N passed, M failed` |
| `make signoff` | the layout from a clean checkout, the whole sign-off run, then every own check; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make release` | the sign-off command's release bars on the build that `make signoff` left, into `build/signoff/release/`; every open item fails them |
| `make synth` | synthesis into `build/salu/synth/` |
| `make floorplan`, `make place` | floorplan with pins, macros, taps, grid and scan flops; placement with the scan chains stitched |
| `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make picture` | clock tree, global routing with a congestion map, detailed routing, the post-route ECO on extracted parasitics (report in `5_4_eco.rpt`), fill and GDS, the layout picture |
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
`scripts/fault_coverage_test`).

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

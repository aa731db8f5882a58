# raccoon-salu

raccoon-salu is the register file, uniform-operand detection and scalar
execution block of a GPU shader core. It holds the vector registers of one
quarter of a compute unit (four banks of 256 rows by 512 bits in 16 SRAMs),
collects up to three 512-bit operands per instruction for the 16 vector lanes,
detects operands that hold one value in every active lane, and runs instructions
whose operands are all uniform once on a 32-bit scalar datapath. It is
implemented flat as one level, `salu`, on ASAP7 at 1.35 GHz, with scan, March C-
memory BIST on all 20 SRAMs and an IEEE 1149.1 TAP.

![Layout of salu](doc/layout.png)

**Status: SIGNOFF PASS on the current layout, with two own items open.** One
`make signoff` run on commit 1a09d19 (run 8's layout) ended in SIGNOFF PASS
with 29 checks passed, the recorded figures among them, and every own check of
what the command does not measure passed after it. Every mode closes at the
slow, typical and fast corners, the GDS is DRC- and LVS-clean, the final netlist
is proved equal to the RTL, and the bench, coverage, mutant, power and IR checks
pass. Two items stay open in [signoff/pending](signoff/pending): the issue rate
with masks that split a lane group is 0.5 against 1.0, and scan does not reach
the gates between the SRAM collars' capture point and the macros. Four mutants
survive, none of which changes an output (run 8 record). The figures below come
from run 8 unless a row says otherwise; [runs/](runs/index.rst) has every run.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 740.7 ps | setup +20.8 ps, hold +8.9 ps (sign-off, every mode and corner) | 8 |
| modes closed | func, capture, shift, bist | slack 84 of 84 items, electrical 25 of 25, clocks 44 of 44 | 8 |
| issue rate, full masks | 1.0 | 1.000 (bench workload, 1,200 cycles) | bench |
| issue rate, split masks | 1.0 | 0.500 into one bank (open, see the specification) | bench |
| operand latency | at most 6 cycles | 6 | bench |
| synthesized cells | about 85,000 | 83,204 (103,436 after layout, 6,216 of them hold buffers) | 8 |
| utilization at the floorplan | 58% | 58.0% (61.5% after routing) | 8 |
| outline | 3:1, long side north | 464.1 x 154.7 um die | 8 |
| pin sides and lane order | as planned | pass (own floorplan check) | 8 |
| port register skew | within 37 ps of the mean | lane -17.7 to +13.0 ps, sched -9.0 to +4.6, axi -6.3 to +6.7 | 8 |
| clock slew at typical | at most 60 ps | 26.2 ps | 8 |
| SLVT share | at most 28% | 4.4% | 8 |
| scan chains | 16, lengths within 1%, lockups between clocks | 1,687 to 1,688 flops, one lockup latch, 675 of 675 clock gates open with `scan_en` | 8 |
| scan shift simulation | every chain | 16 of 16 chains flushed on the final netlist, no mismatch in 59,400 bits | 8 |
| scan fault coverage | none stated | 81.5% of 779,532 stuck-at faults, 91.3% of the testable ones (own fault simulator) | 8 |
| BIST on the final netlist | March C- on all 20 SRAMs | passes; a stuck cell planted in each SRAM in turn is reported on its own macro alone (21 of 21 cases) | 8 |
| control outputs after reset | never unknown | none unknown on the RTL or the final netlist (four-state simulation) | 8 |
| router DRC, LVS, DRC deck | clean | clean | 8 |
| equivalence, final netlist against RTL | proved | proved (own equivalence step, 24 s; sign-off equiv and rtl pass) | 8 |
| coverage | 90% lines and branches | 99.2% lines, 93.5% branches | 8 |
| mutants | 85% of all, 70% of control | 93.3% (28 of 30), 90.0% (18 of 20) | 8 |
| IR drop | 2.4% at the workload | 2.05% (14.3 mV), bumps 50 um apart alternating VDD and VSS at the worst of eight alignments (estimate) | 8 |
| power at the workload | none | 222.8 mW, 134.4 mW of it SRAMs at the assumed figures (estimate) | 8 |
| idle power | standard cells within 15% of full load | 4.77 mW against 89.24 mW, 5.3% (own measurement) | 8 |

## Proposed RTL freeze

The RTL of commit a4fc490 (unchanged since) is proposed for freeze. It
synthesizes to 83,204 cells (37,627 um2 with the SRAMs), and 58% utilization of
cells and SRAMs at the floorplan gives a die of 464.1 x 154.7 um (71,806 um2)
and a core of 69,151 um2, which can join the limits as the goal on
`die_area_um2`.

## Building

The flow needs the installed sign-off command `signoff`, OpenROAD-flow-scripts
at `$FLOW_HOME` with its ASAP7 platform, OpenROAD, Verilator, KLayout, g++,
Python 3 with the packages in `requirements.txt` (for the fault coverage), and
the team's synthesis, layout, simulation and equivalence tools, whose versions
and roles are listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `.ci/run` | the landing checks: sign-off of the sources (lock, design, bench, mutants), the flow at full size, the early sign-off of the placed design, the sign-off checks of the layout, equivalence and the own checks below except idle power, views and fault coverage; it ends with a line `N passed, M failed` |
| `make signoff` | the layout from a clean checkout, the whole sign-off run, then every own check; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make synth` | synthesis into `build/salu/synth/` |
| `make floorplan`, `make place` | floorplan with pins, macros, taps, grid and scan flops; placement with the scan chains stitched |
| `make cts`, `make grt`, `make route`, `make final`, `make picture` | clock tree, global routing with a congestion map, detailed routing, fill and GDS, the layout picture |
| `make views` | the hand-off views (LEF, Liberty and SPEF at three corners, the four mode SDCs, GDS, netlist) in `build/salu/views/`, each checked against the netlist |
| `make check` | holds the floorplan and the placed design to the outline, pin, macro and tap targets |
| `make equiv` | proves the final netlist equal to the RTL |
| `make clocks`, `make cells`, `make scan`, `make ports` | insertion and skew per clock and port group, utilization and Vt mix, scan chains, lockups and clock-gate test enables (also writes the chain definitions), port buffers |
| `make scan-flush`, `make xcheck`, `make bist-netlist` | gate-level shift through every chain, unknown control outputs after reset, BIST with planted SRAM faults |
| `make idle-power`, `make fault-coverage`, `make ir` | idle against full-load power, stuck-at fault coverage of the scan test, the IR estimate at eight bump alignments |
| `make bench` | the testbench's twelve runs in the simulator |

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
- [Design review](doc/design_review.rst): cases that broke the plan, fixes and the tests that cover them
- [Runs](runs/index.rst): the table of implementation runs and a record of each run that decided something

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

**Status: not signed off.** The full-size design reaches a routed, DRC- and
LVS-clean GDS whose netlist is proved equal to the RTL, timing passes in all four
modes at the slow, typical and fast corners, and the bench, coverage and mutant
checks pass. No whole run of the sign-off command has ended in SIGNOFF PASS yet:
the last whole run (run 4, commit efdeb17) failed on items that later commits
mended (run 5). On run 5, structure, crossings, gate simulation, power, IR drop,
electrical and slack pass, each run alone rather than in one whole run. Open items stand in [signoff/pending](signoff/pending) with their
figures and causes. The RTL is not frozen yet. The figures below come from run 5
(commit b1a5ba1) unless a row says otherwise; [runs/](runs/index.rst) has every
run.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 740.7 ps | setup +38.5 ps, hold +4.9 ps (sign-off, every mode and corner) | 5 |
| modes closed | func, capture, shift, bist | slack 84 of 84 items, electrical 25 of 25 | 5 |
| issue rate, full masks | 1.0 | 1.000 (bench workload, 1,200 cycles) | bench |
| issue rate, split masks | 1.0 | 0.500 into one bank (open, see the specification) | bench |
| operand latency | at most 6 cycles | 6 | bench |
| synthesized cells | about 85,000 | 83,204 | 3 |
| utilization at the floorplan | 58% | 58.0% (64% after routing) | 5 |
| outline | 3:1, long side north | 464.1 x 154.7 um die | 5 |
| pin sides and lane order | as planned | pass (own floorplan check) | 5 |
| port register skew | within 37 ps of the mean | lane -19.3 to +13.8 ps, sched -10.1 to +4.2, axi -5.0 to +4.0 | 5 |
| clock slew at typical | at most 60 ps | 35.7 ps | 5 |
| SLVT share | at most 28% | 3.8% | 5 |
| scan chains | 16, lengths within 1% | 1,687 to 1,688 flops, one lockup latch | 5 |
| router DRC, LVS, DRC deck | clean | clean | 4 |
| equivalence, final netlist against RTL | proved | proved (own equivalence step, about 30 s; sign-off equiv and rtl pass) | 4, 5 |
| coverage | 90% lines and branches | 99.1% lines, 93.5% branches | bench |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | bench |
| IR drop | 2.4% at the workload | 1.31% (9.2 mV) fed from the grid's 36 M9 pin shapes per rail; the bump model of the requirement is not built yet | 5 |
| power at the workload | none | 226.7 mW, 134.4 mW of it SRAMs at the assumed figures (estimate) | 5 |
| idle power | within 15% of full load | not measured yet | - |

## Proposed RTL freeze

The RTL of commit a4fc490 (unchanged since) is proposed for freeze. It
synthesizes to 83,204 cells (37,627 um2 with the SRAMs), and 58% utilization of
cells and SRAMs at the floorplan gives a die of 464.1 x 154.7 um (71,806 um2)
and a core of 69,151 um2, which can join the limits as the goal on
`die_area_um2`.

## Building

The flow needs the installed sign-off command `signoff`, OpenROAD-flow-scripts
at `$FLOW_HOME` with its ASAP7 platform, Verilator, Python 3, and the team's
synthesis, layout, simulation and equivalence tools, whose versions and roles
are listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `.ci/run` | the landing checks: sign-off of the sources (lock, design, bench, mutants), the flow at full size, the early sign-off of the placed design and the floorplan check; it ends with a line `N passed, M failed` |
| `make synth` | synthesis into `build/salu/synth/` |
| `make floorplan`, `make place` | floorplan with pins, macros, taps, grid and scan flops; placement at the slow corner |
| `make cts`, `make grt`, `make route`, `make final`, `make picture` | clock tree, global routing with a congestion map, detailed routing, fill and GDS, the layout picture |
| `make check` | holds the floorplan and the placed design to the outline, pin, macro and tap targets |
| `make equiv` | proves the final netlist equal to the RTL |
| `make clocks`, `make cells`, `make scan`, `make ports` | own checks of the routed design: insertion and skew per clock and port group, utilization and Vt mix, scan chains and lockups (also writes the chain definitions), port buffers |
| `make bench` | the testbench runs in the simulator (see `tools/sim.mk`) |

Build results go to `build/`, which may be a link to a cache folder. A stage is
redone when the content of its inputs changes.

## Documents

- [Specification](doc/specification.rst): function, pipeline, writeback, BIST, TAP, resets
- [Interface](doc/interface.rst): ports, timing, register map, what happens when requests meet
- [Floorplan and clocking plan](doc/plan.rst): outline, SRAM columns, budgets, clock tree, power grid
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst): cases that broke the plan, fixes and the tests that cover them
- [Runs](runs/index.rst): the table of implementation runs and a record of each run that decided something

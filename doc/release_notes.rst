=============================
Release notes for salu 1.4
=============================

``salu`` is the register file, uniform-operand detection and scalar execution
block of one quarter of a GPU compute unit. It holds four banks of 256 rows by
512 bits in 16 SRAMs, collects up to three operands per instruction for 16
vector lanes, and runs instructions whose operands hold one value in every
active lane once on a 32-bit scalar datapath. It is laid out flat on ASAP7 at
1.35 GHz, with scan, March C- memory BIST on all 20 SRAMs and an IEEE 1149.1
TAP. Release 1.4 replaces release 1.3 (run 13) at compute-unit integration. Its
layout is run 14, which changes the block at its ports in two ways:

* The TAP updates the start bit and the instruction register on the falling
  edge of ``tck`` in Update-DR and Update-IR, as IEEE 1149.1 requires. In
  release 1.3 they moved half a ``tck`` period later, so a start bit updated
  shortly before the end of a core reset started BIST, and a ``trst_n`` half a
  period after the update cancelled the start.
* ``rst_n`` clears the TAP's copy of BIST done at once. In release 1.3 a
  ``BIST_STATUS`` capture just after a core reset of the minimum length could
  read done with no fails, also after a failing BIST.

Shift mode now times ``scan_en`` with 40% of the shift period outside, so the
hand-off shift SDC times the scan enable tree too. The netlist, placement,
clock tree and routing are new, and the outline, pins, floorplan, grid and flow
are release 1.3's.

Release run
===========

=================================== ==========================================================
Item                                Value
=================================== ==========================================================
commit                              6b39e89 (later commits change documents and the recorded
                                    figures)
layout                              run 14, built from a clean clone
sign-off verdict                    SIGNOFF PASS, 27 checks, with every own check passed
release bars                        SIGNOFF PASS, 28 checks, on the same build
worst setup and hold slack          setup +29.3 ps, hold +9.6 ps
scan fault and test coverage        96.90% of testable faults, 86.79% of all
=================================== ==========================================================

These figures come from ``make signoff SIGNOFF_FLAGS=--record`` on a clean
clone with an empty build folder and HOME, and from ``make release`` on the same
build (runs record, Release 1.4). The block is not signed off at the throughput
target for write masks that split a lane group (see Known limitations). The
clock insertion delays, the ``aclk`` offset, power and IR drop of the layout are
given in the `Integration notes <integration.rst>`_.

Contents
========

============================= =====================================================================
Part                          Contents
============================= =====================================================================
RTL                           ``rtl/``, with the SRAM models for simulation in ``sim/``
testbench                     ``tb/`` and the reference model in ``model/``, twelve bench runs
constraints                   ``constraints/``, one SDC for each mode (``func``, ``capture``,
                              ``shift``, ``bist``) over shared clock and interface files, and one
                              for synthesis and layout
flow scripts                  ``flow/`` (floorplan, pins, macros, grid, scan, clock tree, ECO,
                              views) and the own checks in ``scripts/``
sign-off configuration        ``signoff/``, with the limits, the bump feed points and the pending
                              list
documents                     the specification, the interface specification, the floorplan and
                              clocking plan, the integration notes, the design review and the
                              run records
============================= =====================================================================

The hand-off views are built from the routed database and checked against the
routed netlist.

============================= ======================================= =============================
View                          Files                                   Built by
============================= ======================================= =============================
routed GDS                    ``salu.gds``                            ``make views``
LEF abstract                  ``salu.lef``                            ``make views``
Liberty at SS, TT and FF      ``salu_slow.lib``,                      ``make views``
                              ``salu_typical.lib``,
                              ``salu_fast.lib``
netlist                       ``salu.v``                              ``make views``
SPEF at three corners         ``salu_slow.spef``,                     ``make views``
                              ``salu_typical.spef``,
                              ``salu_fast.spef``
SDC, one for each mode        ``salu_func.sdc``,                      ``make views``
                              ``salu_capture.sdc``,
                              ``salu_shift.sdc``,
                              ``salu_bist.sdc``
scan chain definitions        ``scan_chains.txt``                     ``make scan``
BIST simulation record        the BIST run through the TAP with a     ``make bist-netlist``
                              fault planted in each SRAM in turn
scan simulation record        the shift through all 16 chains         ``make scan-flush``
simulation results            the release record: BIST and scan       ``make signoff``
                              simulation of the final netlist
============================= ======================================= =============================

``make views`` writes into ``build/salu/views/``. The format of the chain
definitions and the limits of each view are described in the
`Integration notes <integration.rst>`_ (sections Test and Hand-off views).

Tools
=====

The team's synthesis, layout, simulation and equivalence tools, their versions
and the step that each of them runs are listed in `Tools <../tools/README.rst>`_.
The release also uses these open tools:

=============================== ==================================================================
Tool                            Used for
=============================== ==================================================================
OpenROAD-flow-scripts           the layout stages, with its ASAP7 platform
OpenROAD                        the layout pictures
KLayout                         the GDS merge and the congestion map
Verilator                       the testbench, as the sign-off command runs it
``signoff`` 1.6d                the project's sign-off
=============================== ==================================================================

The release machine had OpenROAD 26Q2, KLayout 0.30.8 and Verilator 5.046, and
the OpenROAD-flow-scripts installed at ``$FLOW_HOME``, which carry no version
number of their own.

Building
========

The flow needs the installed ``signoff`` command, OpenROAD-flow-scripts at
``$FLOW_HOME`` with its ASAP7 platform, the tools above, g++, and Python 3 with
its venv module; ``make fault-coverage`` installs the packages in
``requirements.txt`` into a virtual environment under ``build/``.

``make signoff`` builds the layout from a clean checkout, runs the whole sign-off,
and then every own check of what the sign-off command does not measure (the scan
chains, the shift and BIST simulations and the views among them). Every part runs
even when an earlier one fails, and the command fails if any part did. ``make
views`` then rebuilds any view whose inputs changed and checks them all again.
The other targets are listed in the project's README.

Known limitations
=================

* A stream of writes whose mask splits a lane group commits at one write every
  two cycles into one bank, so the issue rate with such masks is 0.5 against the
  required 1.0 (specification, Throughput). Masks that leave every lane group full
  or empty issue at the full rate. The block is not signed off at the throughput
  target for split masks.
* Scan covers 96.90% of the testable stuck-at faults in the capture cycle
  (86.79% of all, run 14). The macros' read data and the logic fed only from it
  are left to BIST, and the TAP and the reset synchronizers are not scanned.
  No scan coverage target is stated.
* The sign-off command's bench leaves three of the thirty mutants of the whole
  design and one of the twenty in control logic alive (runs 9 and 11 to 14). Two keep an SRAM
  pair's clock gate open, which only the own bench build (``make bench``) sees
  through its probes. The other two differ only within a reset or in the first
  clock edge after a power-up in scan mode.
* The hold repair after global routing pads ends that meet hold narrowly, an
  allowance for coupling and variation that sign-off's timing does not model.
  In run 14 it inserted 2,014 of the 4,134 hold buffers, and 1,170 of all of
  them sit on lane outputs.
* ``aclk`` arrives 7.2 ps after the mean of its ``clk`` partners at SS and
  14.8 ps before it at FF (run 14). The delay cells that balance ``aclk`` scale
  with the corner more than the ``clk`` tree, so no number of them balances
  both corners. The crossing paths are signed off with that offset, so the chip
  must keep any offset of its own between the two pins within their slack.
* March C- with uniform words does not find coupling between bits of one word.
* Sign-off's IR check passed at each of the eight bump alignments on run 13
  (worst 1.83% on VDD). On run 14, whose grid is the same, it judged the worst
  of them alone (1.84% on VDD). Like the power, it rests on the SRAMs' assumed
  power.
* The kit's SRAMs have a typical-only Liberty view and no layout. Their timing
  carries a 10% derate, their power is assumed (4 mW for each
  ``fakeram_256x128``, 1.5 mW for each ``fakeram7_256x32``), and their cells in
  the GDS are empty. Power, IR drop and every timing figure that involves an SRAM
  are therefore estimates, and the chip's GDS merge must supply the real memories.
* The kit has no DRC sign-off deck. Sign-off runs the flow's KLayout deck on a
  sample of the die, 151 of its 752 windows of 10 um (run 14), and does not
  judge the 15 rules that stock blocks also break, so part of the die is
  unchecked.
* The kit has no LVS deck. Sign-off traces the GDS's metal and vias to the cells'
  pins and extracts no device.
* The kit's extraction rules hold one model at nominal RC, so the three SPEF files
  are the same extraction.
* The gate-level simulations run at zero delay and show connectivity, order,
  polarity and resets, not timing.

=================
Integration notes
=================

A compute unit holds four ``salu`` blocks, each serving a quarter of its warps.
Each block abuts its 16 vector lanes on the north edge and takes instructions from
the warp scheduler on the west. Control, JTAG and scan come in on the east edge,
and the core clock and reset at the middle of the south edge. The ports, their
timing and the register map are given in the interface specification. These
notes cover what the compute unit has to provide around the block.

Clocks
======

========= =============== ==================================================================
Clock     Period          Source and relation
========= =============== ==================================================================
``clk``   740.7 ps        the core clock, 1.35 GHz
``aclk``  1,481.4 ps      ``clk`` divided by two in the chip's divider, with each rising edge
                          on a rising edge of ``clk``
``tck``   20 ns or longer asynchronous to both
========= =============== ==================================================================

The block is timed with ``aclk`` as a clock generated from ``clk`` at the ``aclk`` pin,
with no offset between the two pins beyond the clock uncertainty of 22 ps for
setup and 8 ps for hold. Paths between the two clocks are single-cycle paths of
740.7 ps inside the block. The chip must deliver ``aclk`` within that offset of
``clk``, or the block must be timed again with the real offset.

In scan shift the tester drives ``clk`` and ``aclk`` in phase with a 10 ns period,
and ``tck`` at 20 ns.

``clk`` and ``aclk`` must run while their resets are asserted, because all flops
except the reset synchronizers and the TAP are reset synchronously.

Resets
======

Each reset can be asserted at any time, alone or with the others, and the
order of release is free. The minimum lengths are:

=========== =================== ===========================================================
Reset       Minimum low         Note
=========== =================== ===========================================================
``rst_n``   40 ``clk`` cycles   covers the longest lane latency, the synchronizer and the
                                pipeline
``aresetn`` 4 ``aclk`` cycles   the core keeps running
``trst_n``  1 ``tck`` cycle     ``tap_tms`` must be high while ``trst_n`` rises
=========== =================== ===========================================================

At power-up, hold all three resets low until the clocks are stable and then
release them. Register contents are undefined until written. A memory BIST run
from the TAP leaves all registers zero, so it can double as a clear. What each
reset does alone is given in the specification (Resets).

The scheduler must treat a core reset as the end of all instructions in flight.
Instructions accepted before it are never reported on the retire port, so the
scheduler's scoreboard must be cleared with ``rst_n``.

What the lanes must guarantee
=============================

* One result for each instruction they accept, in acceptance order, between 1
  and 32 cycles after acceptance. Results may come back to back.
* A result mask that stays within the dispatched mask. A wider one is masked and
  flagged in ``ERROR`` bit 1, and a result with nothing pending is dropped and
  flagged in ``ERROR`` bit 0. Both point to a fault in the lanes.
* Results for instructions accepted before a core reset keep coming during the
  reset. The block drops them, which is safe only because of the latency bound
  and the minimum length of ``rst_n``.
* No results beyond those owed. The block keeps ``lane_op_valid`` low through a
  core reset, so the lanes accept nothing then and owe nothing for that time.
* Pins that match the block's abstract. The plan gives each lane a slice of
  27.9 um along the north edge (Floorplan and clocking plan, Pins), and the
  slices are final when the outline is frozen.

What the scheduler must guarantee
=================================

* No instruction that reads or writes a register with a write still pending. A
  write stops being pending at the end of the cycle in which it is reported on
  the retire port.
* Acceptance of a retire report in any cycle. The retire port has no ready.
* A scoreboard that is cleared by the core reset, as above.

Control, JTAG and scan
======================

The AXI4-Lite port has a 12-bit address and no ``AWPROT`` or ``ARPROT``, so the
chip's interconnect decodes the block's window and drops the protection bits.

The TAP is a standard 1149.1 TAP with a 4-bit instruction register, meant to be
chained at chip level. ``tap_tdo`` has no output enable, so the chip provides any
tri-state. The IDCODE carries manufacturer code 0, which is assigned at chip
level.

``scan_mode`` must be held low in functional use and high for the whole of a scan
test. The 16 chains and their order are in the chain definitions that come with
the hand-off views.

Power
=====

The block's grid ends in a full M8/M9 mesh and is fed straight from the chip's
bumps. It is designed for a bump array at 50 um pitch in which neighbouring bumps
alternate between VDD and VSS, at any alignment to the block. The block's static
IR limit of 3% at 1.25 times peak load covers the drop from the bumps down to the
cells. Drop above the bumps (package and bump resistance) belongs to the chip's
budget. The mesh has 2 um straps every 3 um on both M8 (horizontal) and M9
(vertical), VDD and VSS alternating, and each bump is modelled as a 16 um pad
that touches the M9 straps of its rail. At the worst alignment that the
estimate found, sign-off reads a drop of 2.05% of 0.7 V at the workload's power,
against 2.4%. The SRAM powers used for the
grid are estimates (4 mW for each ``fakeram_256x128`` and 1.5 mW for each
``fakeram7_256x32``). A chip whose bump
array differs from this needs the IR check of the block run again with its bump
positions.

Hand-off views
==============

``make views`` writes the block's views from the routed database into
``build/salu/views/`` and then checks each of them against the routed netlist.
The scan chain definitions come from ``make scan`` and the simulation results
from their own targets.

================================ ======================= ==================================================
View                             File                    Contents
================================ ======================= ==================================================
GDS                              ``salu.gds``            the routed block merged with the kit's cell layouts
LEF                              ``salu.lef``            abstract of 464.13 x 154.71 um with the signal pins on
                                                         M4 to M7, the M9 straps as ``VDD`` and ``VSS`` pins,
                                                         and obstructions over the whole outline
Liberty                          ``salu_slow.lib``,      timing views of the block at SS (0.63 V, 100 C),
                                 ``salu_typical.lib``,   TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each with
                                 ``salu_fast.lib``       one cell ``salu`` in a library of the file's name
netlist                          ``salu.v``              the routed Verilog netlist with scan chains and
                                                         lockup latches
SPEF                             ``salu_slow.spef``,     extracted parasitics, one file for each corner
                                 ``salu_typical.spef``,
                                 ``salu_fast.spef``
SDC                              ``salu_func.sdc``,      constraints for the functional, scan capture,
                                 ``salu_capture.sdc``,   scan shift and BIST modes, flattened so that each
                                 ``salu_shift.sdc``,     stands alone
                                 ``salu_bist.sdc``
scan chain definitions           ``scan_chains.txt``     the 16 chains with their order, scan inputs and
                                                         outputs
BIST and scan simulation results                         the gate-level BIST run and the scan shift run
                                                         through all 16 chains
================================ ======================= ==================================================

The SRAM cells in the GDS are empty, because the kit's ``fakeram_256x128`` and
``fakeram7_256x32`` come without a layout. The chip's GDS merge must supply the
layouts of the real memories.

The LEF obstructs every layer from M1 to M9 (and the Vt implant layers) over the
whole outline, so the chip routes nothing across the block. The M8 mesh lies under
that obstruction, and the chip's bumps connect to the 2 um ``VDD`` and ``VSS``
straps on M9, which alternate every 3 um.

The Liberty views are written from the functional mode with the clocks
propagated through the built tree, so each arc includes the block's clock
insertion. The driving cells of the inputs are left out, and the 5% derates and
the 10% SRAM derate are included. No arcs are given for ``scan_en`` and
``scan_mode``, which that mode holds at 0, for ``scan_in``, which it sets false,
or for bit 0 of ``axi_bresp`` and ``axi_rresp``, which is tied low. The
``scan_out`` ports do carry clock-to-output arcs, because the model cannot keep
an exception that ends at a port. Test modes must be timed flat, with the
netlist, the SPEF and the mode's SDC.

The kit's extraction rules hold a single model at nominal RC, so the three SPEF
files hold the same extraction, and the corners differ in their Liberty alone.
Nets with a single pin (17 unused carry outputs of adder cells) have no wire
and no entry.

Each SDC was flattened on the routed block, so it needs no other file. The port
delays count from the clock pin of one register of each clock, the register
whose arrival lies nearest the mean of its clock's registers at all three
corners. That pin changes with every layout, so the SDC files belong to the
layout that they came with.

Simulations of the netlist must use the project's plain-overwrite models of the
SRAMs. The kit's behavioural models OR a write into the old word and make BIST
fail. The SRAM timing in all views rests on the kit's typical-only SRAM Liberty
with a 10% derate, so figures that involve the SRAMs are estimates. Whether the
delivered block is signed off, and against which targets, is stated in the
project's README.

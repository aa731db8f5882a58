=================
Integration notes
=================

A compute unit holds four ``salu`` blocks, each serving a quarter of its warps.
Each block abuts its 16 vector lanes on the north edge and takes instructions from
the warp scheduler on the west. Control, JTAG and scan come in on the east edge,
and the core clock and reset at the middle of the south edge. The ports, their
timing and the register map are given in the interface specification. These
notes cover what the compute unit has to provide around the block, and what it
can expect from the delivered views.

Clocks
======

========= =============== ==================================================================
Clock     Period          Source and relation
========= =============== ==================================================================
``clk``   740.7 ps        the core clock, 1.35 GHz
``aclk``  1,481.4 ps      ``clk`` divided by two in the chip's divider, each rising edge on a
                          rising edge of ``clk``
``tck``   20 ns or longer asynchronous to both
========= =============== ==================================================================

``clk`` and ``aclk`` must run while their resets are asserted, because every flop
except the reset synchronizers and the TAP is reset synchronously.

Insertion delay
---------------

The block's clock trees start at the ``clk``, ``aclk`` and ``tck`` pins. The
insertion delay below is the mean arrival at the registers of each clock (SRAMs,
clock gates and lockup latches left out), as ``make clocks`` reports it on the
routed layout with its extracted parasitics.

============================================== ======================= ======================= =======================
Figure (run 14)                                SS (ps)                 TT (ps)                 FF (ps)
============================================== ======================= ======================= =======================
``clk`` mean insertion delay                   379.1                   279.9                   224.9
``clk`` earliest to latest register            362.9 to 405.0          265.9 to 305.7          211.3 to 251.1
``aclk`` mean insertion delay                  385.5                   278.6                   215.9
``aclk`` less ``clk``, crossing registers      +7.2                    -4.7                    -14.8
============================================== ======================= ======================= =======================

The SRAM clocks are built to arrive ahead of the register tree (Floorplan and
clocking plan, Core clock tree), so they are not part of these figures. The
Liberty views carry the insertion delay inside every arc, so a compute unit that
times the block through them sees it without further work.

Port budgets
------------

Every port budget counts from the mean clock arrival at the block's registers,
not from the clock pin. The constraints take, for each clock, the one register
whose arrival stays nearest its clock's mean at all three corners and use its
clock pin as the reference of the port delays (``-reference_pin``). Before the
tree is built the port delays count from the ideal clock. The registers on the
port paths are held within 37 ps of the mean (5% of the period), and the budgets
below already include that window.

======================================= ========= ================ =============
Ports                                   Clock     Outside (max)    Outside (min)
======================================= ========= ================ =============
lanes, inputs and outputs               ``clk``   260 ps           0 ps
scheduler, inputs and outputs           ``clk``   330 ps           0 ps
AXI4-Lite, inputs and outputs           ``aclk``  740 ps           0 ps
``tap_tms``, ``tap_tdi``, ``tap_tdo``   ``tck``   8 ns (40%)       0 ps
scan ports                              ``clk``   4 ns in shift    0 ps
======================================= ========= ================ =============

In scan shift every port gets 40% of the 10 ns period, ``scan_en`` among them,
and only ``scan_mode`` is held. In the other modes ``scan_en`` and
``scan_mode`` are held by the mode, and ``scan_in`` and ``scan_out`` are not
timed.

As an example, a lane result must be valid at its pin no later than 260 ps after
the clock edge reaches the block's registers on average. An operand output is at
its pin at least 260 ps before the next such edge, and the lanes have those
260 ps to take it in. The compute unit therefore balances the clock of the
lanes' and the scheduler's registers to the ``clk`` pin plus the block's mean
insertion delay. Any difference between the two comes out of the budget on one
side of the port and adds to it on the other.

The reset pins are the exception. Their input delays (40% of the domain's period)
count from the clock source, because their paths are bounded with the clock
latency ignored.

``aclk`` at its pin
-------------------

``aclk`` is timed as a clock generated from ``clk`` at the ``aclk`` pin, so a
rising edge of ``aclk`` at its pin coincides with every second rising edge of
``clk`` at the ``clk`` pin. Paths between the two clocks are single-cycle paths
of 740.7 ps inside the block, and the ``aclk`` tree is balanced against the
``clk`` registers that exchange data with it. The remaining offset is the last
row of the insertion table. Any offset that the chip adds between the two pins
adds to it directly and must fit in the slack of the crossing paths. The chip
should therefore take ``aclk`` and ``clk`` from one point of its divider with
matched routes to the pins, or have the block timed again with the real offset.

Resets
======

Each reset is asserted asynchronously and can be asserted at any time, alone or
with the others. The order of release is free. ``rst_n`` and ``aresetn`` are
released through two-stage synchronizers, and ``trst_n`` resets the TAP
directly.

=========== =================== ==================================================================
Reset       Minimum low         Open again
=========== =================== ==================================================================
``rst_n``   40 ``clk`` cycles   an instruction offered from the release on is taken on the fourth
                                ``clk`` edge after it, or on the fifth where the release meets the
                                synchronizer's setup window
``aresetn`` 4 ``aclk`` cycles   the AXI port samples requests by the fifth ``aclk`` edge after the
                                later of ``aresetn`` and ``rst_n`` rising
``trst_n``  1 ``tck`` cycle     the TAP follows ``tap_tms`` from the first ``tck`` edge after the
                                release, and ``tap_tms`` must be high while ``trst_n`` rises
=========== =================== ==================================================================

The 40 cycles of ``rst_n`` cover the longest lane latency (32 cycles), the
synchronizer and the pipeline, so every result owed for an instruction dispatched
before the reset arrives while the core is still in reset and is dropped. An
``aresetn`` alone resets the AXI port and ``CTRL`` while the core keeps running.

At power-up, hold all three resets low until the clocks are stable and then
release them. Register contents are undefined until written. A memory BIST run
from the TAP leaves every register zero, so it can double as a clear. What each
reset does alone is given in the specification (Resets).

The scheduler must treat a core reset as the end of every instruction in flight.
Instructions accepted before it are never reported on the retire port, so the
scheduler's scoreboard must be cleared with ``rst_n``.

What the lanes must guarantee
=============================

The lane latency is the number of cycles from the edge on which the lanes take an
instruction to the edge on which its result is sampled. It must lie between 1 and
32 cycles. The bound sizes the result buffer and the minimum length of ``rst_n``,
so a lane implementation that can exceed it is not supported. The 16 result slots
sustain one instruction a cycle while the lane latency is at most 11 cycles.
Longer latencies are correct but hold back issue.

* One result for each instruction they accept, in acceptance order, within the
  latency bound. Results may come back to back.
* A result mask that stays within the dispatched mask. A wider one is masked and
  flagged in ``ERROR`` bit 1, and a result with nothing pending is dropped and
  flagged in ``ERROR`` bit 0. Both point to a fault in the lanes.
* Results owed for instructions accepted before a core reset may keep coming
  during the reset. The block drops them, which is safe only because of the
  latency bound and the minimum length of ``rst_n``.
* No results beyond those owed. The block keeps ``lane_op_valid`` low through a
  core reset, so the lanes accept nothing then and owe nothing for that time.

What the scheduler must guarantee
=================================

* No instruction that reads or writes a register with a write still pending. A
  write stops being pending at the end of the cycle in which it is reported on
  the retire port. An instruction with a zero mask counts as a write of its
  destination. The block does not check this rule.
* Acceptance of a retire report in any cycle. The retire port has no ready.
* A scoreboard that is cleared by the core reset, as above.

``sched_ready`` is low from a BIST start request until BIST is done, so the
scheduler needs no rule of its own for BIST.

Pins
====

The pins are placed by the floorplan and are final with the frozen outline of
464.13 x 154.71 um. The LEF view gives their exact shapes, and positions below
are along the edge from the die's lower left corner.

============ ============== ========================================================================
Edge         Layers         Order
============ ============== ========================================================================
north        M5 and M7,     lanes 0 to 3 over group column 0 (x 2.2 to 98.7 um), lanes 4 to 7 over
             alternating    group column 1 (98.7 to 195.3 um), the 11 shared pins over the centre
                            column (227.5 to 236.6 um), lanes 8 to 11 over group column 2 (268.9 to
                            365.4 um) and lanes 12 to 15 over group column 3 (365.4 to 462.0 um)
west         M4 and M6,     south to north from y 88.6 to 150.1 um: ``sched_valid``,
             alternating    ``sched_opcode``, ``sched_src0``, ``sched_src1``, ``sched_src2``,
                            ``sched_dst``, ``sched_mask``, ``sched_warp``, ``sched_ready``,
                            ``sched_wb_valid``, ``sched_wb_warp``, ``sched_wb_dst``
east         M4 and M6,     north to south from y 150.3 to 88.4 um: ``aclk``, ``aresetn``,
             alternating    ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``, ``axi_wvalid``,
                            ``axi_wready``, ``axi_wdata``, ``axi_wstrb``, ``axi_bvalid``,
                            ``axi_bready``, ``axi_bresp``, ``axi_arvalid``, ``axi_arready``,
                            ``axi_araddr``, ``axi_rvalid``, ``axi_rready``, ``axi_rdata``,
                            ``axi_rresp``, ``tck``, ``trst_n``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``,
                            ``scan_en``, ``scan_mode``, ``scan_in[0]`` to ``[15]``,
                            ``scan_out[0]`` to ``[15]``
south        M5             ``rst_n`` at x 231.1 um and ``clk`` at 233.1 um, at the middle
============ ============== ========================================================================

Buses run from bit 0 upwards in the direction of the order. The west and east pins
sit above the SRAMs only, between 2 um above their top edge and 2 um below the core's
top edge.

A lane's 130 pins sit together in a slice of about 24 um, the four lanes of a group
sharing their column evenly. A slice starts with ``lane_op_mask[l]`` and
``lane_res_mask[l]`` and then gives, for each bit ``i`` from ``32l`` up,
``lane_op_src0[i]``, ``lane_op_src1[i]``, ``lane_op_src2[i]`` and
``lane_res_data[i]``. Neighbouring pins are 0.186 um apart and alternate between
M5 and M7, so each layer has a pin every 0.371 um. The shared pins are, west to
east, ``lane_op_valid``, ``lane_op_ready``, ``lane_op_code[0]`` to ``[7]`` and
``lane_res_valid``. For example, lane 0 runs from x 2.27 to 26.19 um and lane 8
from 268.96 to 292.88 um (runs 9 and 11).

Power
=====

Grid and bumps
--------------

The block's grid ends in a full M8/M9 mesh and is fed straight from the chip's
bumps. Both layers carry 2 um straps every 3 um, VDD and VSS alternating, M8
horizontal and M9 vertical. Together they are the ``VDD`` and ``VSS`` pins of the
LEF view. Signals are routed on M2 to M7.

The grid is designed for a bump array at 50 um pitch in which neighbouring bumps
alternate between VDD and VSS. Each bump is modelled as a 16 um pad that touches
the M9 straps of its own rail, and only bumps whose centre lies over the die are
counted. The array's alignment to the block is given by the position of a VDD
bump relative to the die's lower left corner. The grid is checked at these eight
alignments:

=========================== ==================
First VDD bump, x (um)      y (um)
=========================== ==================
0, 25, 50 or 75             0 or 25
=========================== ==================

A shift of 50 um in y equals one of 50 um in x with the rails swapped, so the
eight cover every alignment on a 25 um step. ``make ir`` runs the estimate at all
eight after the clock tree. ``make ir-alignments`` runs the sign-off IR check at
each of the eight, and a whole sign-off run judges the worst of them, with its
bumps written by ``scripts/bump_sources``. A chip whose array differs in pitch,
pattern or pad, or sits off the 25 um step, needs the IR check of the block run
again with its own bump positions.

IR drop
-------

The limit is a static drop of 3% at 1.25 times peak load, which is 2.4% at the
workload (16.8 mV of 0.7 V at the typical corner). The limit is shared with the
chip's own levels. The block's figure counts from ideal supplies at its bumps
down to the cells, so the chip's package, bumps and grid above them must fit in
what the block leaves of the 2.4%.

============================================ ====================================================
Figure                                       Value
============================================ ====================================================
estimate at the clock tree stage, worst of   2.07% on VSS, first VDD bump at (25, 25) um (run
the eight alignments                         12)
sign-off, each of the eight alignments       1.48% to 1.83% on VDD, 1.43% to 1.53% on VSS (run
                                             13)
sign-off, alignment in the bump file         1.84% (12.9 mV) on VDD and 1.38% on VSS, first VDD
                                             bump at (75, 25) um (run 14)
============================================ ====================================================

The grid of run 14 is run 13's, which was signed off for every alignment of the
50 um bump array, that is a first VDD bump anywhere on the 25 um steps from
(0, 0) to (75, 25) um, which covers all alignments (the runs record of run 13
has the table). Run 14's placement differs, and its sign-off judged the worst
alignment of run 13 alone. The block leaves 0.56 points of the 2.4% (3.9 mV) to
the chip's levels at that alignment.

Both figures are estimates, because they rest on the SRAMs' assumed power.

Power
-----

================================================= ===========================================================
Figure                                            Value
================================================= ===========================================================
whole block at the workload (estimate)            223.9 mW (sign-off, run 14)
standard cells at the workload and idle           92.81 mW and 5.40 mW, 5.8% (run 14)
================================================= ===========================================================

The workload is sustained non-uniform issue with all banks reading. The SRAMs
are counted at an assumed 4 mW for each ``fakeram_256x128`` and 1.5 mW for each
``fakeram7_256x32``, so the whole-block figure is an estimate. The idle
figure is the standard cells with the clocks running and nothing issued, and
leaves out the SRAMs.

Test
====

Modes
-----

==================== ============= =========== ====================================================
Mode                 ``scan_mode`` ``scan_en`` Clocks and other pins
==================== ============= =========== ====================================================
functional           0             0           functional clocks
BIST                 0             0           functional clocks, BIST run through the TAP
scan shift           1             1           ``clk`` and ``aclk`` from the tester in phase at
                                               10 ns (100 MHz), ``rst_n`` and ``aresetn`` high,
                                               ``trst_n`` low and ``tck`` still
scan capture         1             0           ``clk`` and ``aclk`` at speed (740.7 and
                                               1,481.4 ps), launch on capture, ``rst_n`` and
                                               ``aresetn`` held high
==================== ============= =========== ====================================================

``scan_mode`` must be held low in functional use and high for the whole of a scan
test. With ``scan_mode`` high each synchronized reset follows its pin directly,
which is why the tester holds ``rst_n`` and ``aresetn`` high while it captures.
With ``scan_en`` high every clock gate passes the clock. The TAP flops and the
reset synchronizers are on no chain. The shift settings in the table are those
of the gate-level shift simulation that checks every chain.

A load or unload takes as many shift cycles as the longest chain has flops, 1,688
on the layout of run 14, which is 16.9 us at 10 ns.

SRAM collars in scan
--------------------

No SRAM is accessed while ``scan_mode`` is high. Each SRAM collar has a bypass
register ``q`` that stands in for its macro. On every edge it captures the
macro's enable, write enable, address and write word as the macro's pins would
see them, after the BIST multiplexers and the merge (``q <= w ^ {zeros, ce, we,
addr}``), and it is returned as the read data and as the old value of the merge.
Scan therefore observes the BIST multiplexers, the merge and the logic in front of
them, and controls the logic that the read data feeds, the BIST compare among it.
The macros' outputs are not used in scan mode, so a test generator can treat the
SRAMs as black boxes. The SRAMs themselves are tested by BIST. The exact capture
is given in the specification (Scan).

Scan chain definitions
----------------------

``make scan`` traces the 16 chains on the routed layout and writes their
definitions to ``scan_chains.txt``. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. Their lengths differ by at most 1%, 1,687 or 1,688 flops on the
layout of run 14, and one of them passes from ``clk`` to ``aclk`` through a lockup latch. The file
is plain text in which a line starting with ``#`` is a comment. Its header
explains the columns and lists each chain's clocks and lockup latches, for example
``chain 15: clk flops 1 to 1600, lockup latch scan_lockup_0 on clk after flop
1600, aclk flops 1601 to 1688``. Two kinds of line follow:

============== ========================================= ==========================================
Line           Fields                                    Meaning
============== ========================================= ==========================================
chain          ``chain`` CHAIN SCAN_IN SCAN_OUT FLOPS    one for each chain, with its length, which
                                                         is also its number of shift cycles
cell           CHAIN POSITION KIND CLOCK INVERTED CELL   one for each flop and lockup latch, in
               INSTANCE                                  shift order from ``scan_in``
============== ========================================= ==========================================

POSITION counts the chain's flops from 1 next to ``scan_in``. A lockup latch has
``-`` there and sits between the flops on the lines before and after it. It is
open while its clock is low, so it passes its bit in the same cycle and adds no
shift cycle. KIND is ``flop`` or ``latch``, CLOCK the clock pin at the root of the
cell's tree, CELL the library cell and INSTANCE the instance in the netlist.
INVERTED is 1 where the cell's scan input carries the complement of the bit
shifted in. Flops pass their bit on from QN, so ``scan_out`` carries the
complement of ``scan_in`` where the chain's last line is a flop with INVERTED 0.

Memory BIST
-----------

The TAP is a standard 1149.1 TAP with a 4-bit instruction register that captures
0b0101 and resets to IDCODE. It is meant to be chained at chip level.
``tap_tdo`` changes on the falling edge of ``tck`` and has no output enable, so
the chip provides any tri-state.

======= ============== ======= ==================================================================
Code    Instruction    DR bits Contents
======= ============== ======= ==================================================================
0x1     IDCODE         32      0x1000_0001 (manufacturer code 0, assigned at chip level)
0x8     BIST_CTRL      1       the start bit, written on the falling edge of ``tck`` in Update-DR
0x9     BIST_STATUS    22      bit 0 done, bit 1 any fail, bits 21:2 the fail bit of each SRAM
0xF     BYPASS         1       captures 0, and every code not named here selects it
======= ============== ======= ==================================================================

A BIST run goes like this:

1. Load ``BIST_CTRL`` and shift in a 1. BIST starts on the rising edge of the start
   bit, which is set on the falling edge of ``tck`` in Update-DR and passes a
   two-stage synchronizer into the core clock domain.
2. BIST waits until no instruction is in flight, clears the uniform flags and the
   fail bits, and runs March C- on all 20 SRAMs in parallel. The run takes 2,560
   core cycles, 1.90 us at 1.35 GHz.
3. Load ``BIST_STATUS`` and capture it until bit 0 reads 1. Before that the fail
   bits read 0.
4. To run again, shift a 0 and then a 1 into ``BIST_CTRL``.

In the gate-level BIST simulation the start bit was written at 2,033 ns and done
was read on the third poll, by 5,053 ns, with polls about 1 us apart. Done and
the fail bits hold until the next start or a core reset. A capture while
``rst_n`` is low returns an undefined word, and every later capture is valid.
``trst_n`` does not stop a running BIST.

================== ========================================================================
Status bit         SRAM
================== ========================================================================
``2 + 4b + g``     vector SRAM of bank ``b``, group ``g`` (bits 2 to 17,
                   ``g_group[g].u_group.g_bank[b].u_sram``)
``18 + b``         uniform SRAM of bank ``b`` (bits 18 to 21,
                   ``u_uniform_bank.g_bank[b].u_sram``)
================== ========================================================================

For example, a ``BIST_STATUS`` of 0x00_0043 (done, any fail and bit 6) names the
vector SRAM of bank 1, group 0.

Control port
============

The AXI4-Lite port has a 12-bit address and no ``AWPROT`` or ``ARPROT``, so the
chip's interconnect decodes the block's window and drops the protection bits.

Hand-off views
==============

``make views`` writes the block's views from the routed database into
``build/salu/views/`` and then checks each of them against the routed netlist.
The scan chain definitions come from ``make scan``, and the simulation records
from ``make scan-flush`` and ``make bist-netlist``.

================================ ======================= ==================================================
View                             File                    Contents
================================ ======================= ==================================================
GDS                              ``salu.gds``            the routed block merged with the kit's cell layouts
LEF                              ``salu.lef``            abstract of 464.13 x 154.71 um with the signal pins on
                                                         M4 to M7 at their edges, the M8 and M9 straps as
                                                         ``VDD`` and ``VSS`` pins, and obstructions on M1 to
                                                         M7 over the whole outline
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
scan chain definitions           ``scan_chains.txt``     the 16 chains as described under Test
BIST and scan simulation records                         the gate-level BIST run with a fault planted in each
                                                         SRAM in turn, and the shift through all 16 chains
                                                         (runs record "Run 9: BIST and scan simulation of
                                                         the final netlist")
================================ ======================= ==================================================

The SRAM cells in the GDS are empty, because the kit's ``fakeram_256x128`` and
``fakeram7_256x32`` come without a layout. The chip's GDS merge must supply the
layouts of the real memories.

The LEF obstructs every signal layer from M1 to M7 (and the Vt implant layers)
over the whole outline, so the chip routes no signal across the block. M8 and M9
hold the block's mesh, which the LEF gives as the ``VDD`` and ``VSS`` pins, and
the chip's bumps land on the M9 straps. ``make views`` checks that every signal
pin touches its edge (lanes north, scheduler west, AXI, TAP, scan, ``aclk``,
``aresetn``, ``tck`` and ``trst_n`` east, ``clk`` and ``rst_n`` south).

The Liberty views are written from the functional mode with the clocks
propagated through the built tree. The driving cells of the inputs are left out,
and the 5% derates and the 10% SRAM derate are included. No arcs are given for
``scan_en`` and ``scan_mode``, which that mode holds at 0, for ``scan_in``, which
it sets false, or for bit 0 of ``axi_bresp`` and ``axi_rresp``, which is tied
low. The ``scan_out`` ports do carry clock-to-output arcs, because the model
cannot keep an exception that ends at a port. Test modes must be timed flat, with
the netlist, the SPEF and the mode's SDC.

The kit's extraction rules hold a single model at nominal RC, so the three SPEF
files hold the same extraction, and the corners differ in their Liberty alone.
Nets with a single pin (unused carry outputs of adder cells) have no wire and no
entry.

Each SDC names its reference register for the port budgets, and that register
changes with every layout, so the SDC files belong to the layout that they came
with.

Simulations of the netlist must use the project's plain-overwrite models of the
SRAMs. The kit's behavioural models OR a write into the old word and make BIST
fail. The SRAM timing in all views rests on the kit's typical-only SRAM Liberty
with a 10% derate, so figures that involve the SRAMs are estimates.

Open items
==========

The sign-off configuration keeps its open items in its pending list. It holds
one, and two more items are known:

======================================== ============================================= ===============================================
Item                                     Figure (run 14)                               What it means for integration
======================================== ============================================= ===============================================
issue rate with masks that split a lane  0.5 instruction a cycle into one bank,        such a stream is held back by ``sched_ready``
group                                    against 1.0                                   to half the rate (specification, Throughput)
``aclk`` against its ``clk`` partners    +7.2 ps at SS, -14.8 ps at FF                 included in the views and signed off, the chip
                                                                                       must keep its own ``aclk`` to ``clk`` offset
                                                                                       within the crossings' slack (see ``aclk`` at
                                                                                       its pin)
surviving mutants                        3 of 30, and 1 of 20 in control logic         none, a test gap only (runs record of run 9)
======================================== ============================================= ===============================================

Whether the delivered block is signed off, and against which targets, is stated
in the project's README and in the release notes.

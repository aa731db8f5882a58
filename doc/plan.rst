===========================
Floorplan and clocking plan
===========================

``salu`` is laid out flat, as one level, and the floorplan follows the data. The
lanes sit along the north edge, so the lane port registers and the result
registers go right under their pins. Below them runs a band of datapath (collector
entries, dispatch register, detectors, result slots) across the full width, and
below that the register file stands in four columns, one per lane group. A lane
group only ever reads and writes the SRAMs of its column (bank ``b``, group ``g`` feeds
lanes ``4g`` to ``4g+3``), so the crossbar and the write merge stay inside one
column. The centre column holds what the groups share: the uniform SRAMs, the
flags, arbitration, the detector combine, the scalar datapath, AXI, BIST and the
TAP. The scalar broadcast and the detector results then cross half the width
instead of all of it.

All timing figures are for the slow corner (SS, 0.63 V, 100 C) with a period of
740.7 ps, unless a line says otherwise. Figures that rest on the SRAMs'
typical-only Liberty views, or on the cell estimate below, are estimates.

Area and outline
================

The outline is a 3:1 rectangle, long side north, at 58% utilization of cells and
SRAMs. SRAM area comes from the LEF views:

================================ ====== ================ ==========
Macro                            Count  Size (um)        Area (um2)
================================ ====== ================ ==========
``fakeram_256x128``              16     16.72 x 84.0     22,472
``fakeram7_256x32``              4      8.36 x 42.0      1,404
total                                                    23,876
================================ ====== ================ ==========

The cell counts below are the plan's estimate by unit. The last column gives the
synthesized total at RTL freeze (commit a4fc490) and after the one RTL change
since then.

================================================ ================= ==========================
Unit                                             Estimate (cells)  Synthesized (cells)
================================================ ================= ==========================
collector entries and crossbar                   25,000
dispatch register, port register, expansion      9,500
detectors                                        6,000
flags                                            6,000
writeback, merge, result buffer (16 slots)       17,000
control, arbitration, queues                     3,000
scalar datapath                                  6,500
SRAM collars with scan capture, BIST, TAP        9,100
AXI port and counters                            2,000
buffering added by synthesis (about 15%)         12,600
total                                            about 97,000      83,204 (run 3)
total after the collar change (commit 46c67a7)                     86,556 (run 9)
================================================ ================= ==========================

The result buffer has 16 slots of about 540 bits instead of the nine that an
earlier estimate assumed, which adds about 7,000 cells. The scan capture registers in the
SRAM collars add 2,176 flops with their read-data multiplexers, about 4,400 cells.
If synthesis had to keep every register, the total would grow by about 5% to
102,000, still below the 110,000 cells up to which one level can be signed off.
``LANES`` = 8 was the fallback for a count above that. Synthesis came in well
below the estimate, and the block keeps 16 lanes. After layout the block has
106,948 standard cells without fill, 4,134 of them hold buffers (run 14; run 12:
105,275 and 2,841; run 11: 106,849 and 4,178; run 9: 105,903 and 3,081).

The first RTL change after the freeze moved the collars' scan capture to the
macro pins (specification, Scan). It added 3,352 cells and took the area with
the SRAMs from 37,627 um2 (run 3) to 37,897 um2 (run 9). The functional read
path keeps its one multiplexer and gains no cycle, and the merge's old-word term
gains an AND with ``scan_mode`` on its select only. The second moved the TAP's
update registers to the falling edge of ``tck`` and clears its copy of BIST done
with ``rst_n``. With the constraints of run 14, synthesis then gave 86,452 cells
and 37,880 um2.

About 25,000 of the cells are flops (the scan chains of run 9 hold about
27,000), mostly 1,692-bit collector entries (four), 540-bit result slots (16)
and the 1,536-bit dispatch and port registers. As scan flops (0.36 um2 each)
they take about 9,100 um2, and the other 72,000 cells at an average of 0.085 um2
take about 6,100 um2. With 15,200 um2 of cells the core needs
(15,200 + 23,876) / 0.58 = 67,400 um2, and a 3:1 rectangle of that area is
450 x 150 um. Sign-off puts the cell area of run 9 at 18,675 um2.

The outline was fixed from the netlist of the RTL freeze and is given to the flow
as it stands. With the flops counted at their scan size, its cells and SRAMs
take about 40,100 um2. At 58% that needs a core of 459.81 x 150.39 um
(69,151 um2), whose height is a whole number of 0.27 um rows. With the core
2.16 um (eight rows) inside the die all round, the die is 464.13 x 154.71 um, or
71,806 um2, and the sign-off limits hold the die area to at most that. The
collar change raised the area by less than 1% and left the outline alone, and
the floorplan of run 9 is at 58.8% utilization.

Macro placement
===============

Each lane group's column holds its four vector SRAMs along the south edge as two
facing pairs. The west macro of a pair is placed ``S`` (pins east) and the east one
``FS`` (pins west), so both face a channel between them. In these orientations
the read data pins sit in the upper 37 um of the macro, close to the datapath
band, and the address, control and clock pins sit at the south end.

::

         north: lanes 0 to 15 in order, shared pins between lanes 7 and 8
   +--------------------------------------------------------------------------+
   |              port and result registers, entries, dispatch,               |
   |                     detectors, result slots (64 um)                      |
   +--------------+--------------+--------------+--------------+--------------+
   |   group 0    |   group 1    |    centre    |   group 2    |   group 3    |
   |              |              |flags, arbiter|              |              |
   |S c FS S c FS |S c FS S c FS | scalar, AXI  |S c FS S c FS |S c FS S c FS |
   |              |              |  BIST, TAP   |              |              |
   |              |              |uniform SRAMs |              |              |
   +--------------+--------------+--------------+--------------+--------------+
   west: scheduler       south middle: clk, rst_n       east: AXI, TAP, scan

In the drawing ``S`` and ``FS`` are the macros of a pair and ``c`` is the channel
between them.

The sizes follow from the macros:

* A group column takes 21% of the core width, 96.6 um. It needs at least
  4 x 16.72 um of macro and two channels of 12 um, 90.9 um, and each facing pair
  is centred in its half of the column.
* The centre column is what is left, 459.81 - 4 x 96.56 = 73.6 um. Its four
  uniform SRAMs stand as two facing pairs with 12 um channels, 28.7 um wide
  each, with 8 um between the pairs for the ``clk`` and ``rst_n`` pins.
* The datapath band is 150.39 - 84 - 2 = 64.4 um tall, with 2 um of halo above
  the macros.

A channel carries the vertical wires between its two macros and the band. With
one write bus shared by the four SRAMs of a group, which is possible because only
one bank of a group is written in a cycle, that is 2 x 128 read bits, 128 write
bits and about 20 address and control wires, about 400 in all. Across 12 um there
are about 770 vertical tracks on M3, M5 and M7, and about 560 after the power
straps (620 up to run 9, before the M7 straps grew denser), so the channel is
about 70% full. With a write bus for each macro it would be about 95% full,
which is too dense to route. The collar cells in a channel
(capture flops, read multiplexers, BIST multiplexers and comparators) take about
240 um2 of its 1,000 um2.

Rows beside a macro are shorter than 14 um in the channels, and the stock tap
command leaves such rows empty. ASAP7 wants each cell within 30 um of a tap, so
the flow's tap step adds a tap at each end of every row piece that the stock
command left without one.

Cells have about 42,500 um2 to go in: the band (28,800 um2), the channels
(8,100 um2) and the centre column below the band (5,600 um2). At 15,200 um2 that
is 36% on average, and about 42% in the band, which holds most of the flops. In
the layout of run 9 the cells take 45% of the free area, which sets the
placement density (Placement and routing).

With ``LANES`` = 8 the vector macros are ``fakeram_256x64`` (42 um tall) and the
outline is derived again from that synthesis.

Pins
====

The north edge carries 2,091 pins. Each lane has 130 (three operand slices of 32,
32 result bits and two mask bits), and 11 pins are shared. The four lanes of a
group share the width of their own column, 96.6 um, which gives about 24 um a
lane and puts the pins 0.186 um apart. Each lane starts with its two mask pins
and then takes each bit's three operands and result together. The pins
alternate between M5 and M7, 0.371 um apart on each layer. The 11 shared pins
take 10 um at the middle of the centre column, between lanes 7 and 8.

Every lane's pins therefore sit above its own group column, and so do the port
and result registers under them. The centre column carries only the shared pins.

The other edges are easy. The 65 scheduler pins are spread along the west edge
above the SRAMs, and the 147 pins of the east edge (clocks and resets, 106 AXI,
three TAP and 34 scan pins) along the east edge above the SRAMs, with AXI at the
north end. Both edges alternate between M4 and M6. ``clk`` and ``rst_n`` sit at
the middle of the south edge.

Timing budgets
==============

The budgets use these figures, all estimates at SS:

* flop clock to Q 60 ps and setup 30 ps, from the ASAP7 LVT library
* SRAM clock to Q 240 ps and setup 55 ps, which are the typical view's 218 ps and
  50 ps with the 10% derate that a typical-only view gets
* setup uncertainty 22 ps, and 5% of each data path for on-chip variation
* repeated wires at about 0.45 ps/um on M6 and M7 and 0.76 ps/um on the flow's
  default signal layers, from the platform's RC values

The arbitrate path is the tightest. Its requests leave the collector entries, are
granted at the centre, and the grants cross to the farthest group (about 200 um
across to group 0's west pair and 105 um down its channel to the address pins at
the south end). Each group keeps a copy of the entries' row addresses
beside the address pins, so only the grants travel. The spare cycle that the
six-cycle limit leaves was kept for this stage in case placed timing missed the
path. Placement of run 1 missed it by 129 ps, so the spare cycle went here. The
grants are registered in each lane group and the uniform bank, and the
address is decoded from them and sampled one cycle later (specification, Issue
and operand collection). The path left the list of failing paths in run 2. The
edges in the table below are those of the plan, and from the SRAM address on
the built pipeline runs one cycle later.

.. list-table::
   :header-rows: 1
   :widths: 22 54 12 12

   * - Path
     - Budget (ps)
     - Total
     - Slack
   * - arbitrate to SRAM address (t+1 to t+2)
     - 60 clock to Q, 200 oldest-entry select and grant, 140 grant wires
       (310 um on M6/M7), 80 local address multiplexer, 30 collar multiplexer,
       55 SRAM setup, 60 early SRAM clock, 22 uncertainty, 30 variation
     - 677
     - 64
   * - SRAM read to collector entry (t+2 to t+3)
     - 240 SRAM, 30 collar read multiplexer, 60 wire (80 um), 60 crossbar, 30
       setup, 22 uncertainty, 20 variation, less 60 early SRAM clock
     - 402
     - 339
   * - scalar broadcast into write data (partial write to a flagged register)
     - 240 uniform SRAM, 30 collar, 105 wire from the centre to group 0 (230 um
       on M6/M7), 40 fan-out to 16 lanes, 40 merge, 30 collar, 55 SRAM setup,
       22 uncertainty, 28 variation
     - 590
     - 151
   * - slot to SRAM write data (commit)
     - 60 clock to Q, 120 oldest-slot select, 45 wire (100 um), 40 merge, 30
       collar, 55 SRAM setup, 60 early SRAM clock, 22 uncertainty, 22 variation
     - 454
     - 287
   * - flag read (t to t+1)
     - 60 clock to Q, 80 index fan-out, 225 three 1024:1 selects, 40 decode,
       30 wire, 30 setup, 22 uncertainty, 25 variation
     - 512
     - 229
   * - detector combine (t+4 to t+5)
     - 60 clock to Q, 85 farthest group to centre (180 um on M6/M7), 100
       compare and combine, 50 decision, 20 to the valid flop, 30 setup, 22
       uncertainty, 17 variation
     - 384
     - 357
   * - ``lane_op_ready`` to the hold of the port and dispatch registers
     - 260 outside, 25 pin to stall logic, 50 stall logic, 180 fan-out to about
       3,100 enables across the width, 30 setup, 22 uncertainty, 37 register
       clock skew, 15 variation
     - 619
     - 122
   * - lane port outputs
     - 60 clock to Q, 10 wire, 260 outside, 22 uncertainty, 37 register clock
       skew
     - 389
     - 352
   * - lane result inputs
     - 260 outside, 10 wire, 30 setup, 22 uncertainty, 37 register clock skew
     - 359
     - 382
   * - scheduler inputs to the allocation register
     - 330 outside, 86 wire (190 um), 30 setup, 22 uncertainty, 37 register
       clock skew, 6 variation
     - 511
     - 230
   * - ``sched_ready`` and retire outputs
     - 60 clock to Q, 86 wire, 330 outside, 22 uncertainty, 37 register clock
       skew
     - 535
     - 206
   * - AXI inputs and outputs (``aclk``, 1,481.4 ps)
     - 740 outside, 40 wire, 30 setup, 22 uncertainty, 37 register clock skew
     - 869
     - 612

Two of these rows set rules for the RTL and the clock tree. The port register
only loads speculatively, so the uniform decision drives just the valid flop and
the scalar datapath, and the 1,536 data bits are not on the detector path. The
hold on ``lane_op_ready`` must act through flop enables. A clock gate high in the
tree sees the clock about 100 ps before its flops, and if it carried that hold the
path would keep only about 20 ps. The gates on these registers therefore open on
a registered condition, and the enables do the holding.

No output depends on an input in the same cycle. A path from ``lane_op_ready``
to ``sched_ready`` would need 260 + 330 ps outside plus the width of the block,
which does not fit in 740.7 ps, so ``sched_ready`` is decoded from the
collector's registered state only.

Clocks
======

Core clock tree
---------------

``clk`` enters at the middle of the south edge. The tree reaches the SRAM clock
pins along the south edge, where the ``S`` and ``FS`` macros have them, and climbs
about 100 um into the band for the registers. The clock gates written in the RTL
stay high in the tree. Each SRAM pair's gate is placed between the pair's clock
pins at the south end of its channel, so that the 50 fF of the two pins hang on a
short wire.

The tree is built from BUFx12f alone, with the SRAM clock pins taken off it
while it is built. Two BUFx4f buffers go between each SRAM pair's gate and its
registers (four where the registers lie within 80 um of the gate), so that the
tree starts the gate early. After the tree, the SRAM pins are hung back on their
gate through a BUFx12f, and BUFx2 delay cells go in front of that buffer until
the pair leads the register mean by about 60 ps at SS on the placement estimate.
Timing is then repaired against the built tree.

The plan put the register tree's insertion delay at about 280 ps (150 ps of
trunk to the farthest group, 30 ps of gate and 100 ps below it). The routed tree
of run 9, in functional mode, is longer than that:

========== ======== ================ ========= ===============
Clock      Corner   Mean insertion   Skew      Max clock slew
========== ======== ================ ========= ===============
``clk``    SS       368.3 ps         43.3 ps   32.8 ps
``clk``    FF       219.6 ps         34.5 ps   20.3 ps
``clk``    TT       272.6 ps         38.3 ps   24.3 ps
``aclk``   SS       388.2 ps
``aclk``   FF       215.7 ps
``tck``    SS       163.0 ps
========== ======== ================ ========= ===============

SRAM clocks are built to arrive about 60 ps ahead of the register tree at SS,
about 35 ps at FF. The SRAMs need 50 ps of hold at their inputs, and with 8 ps of
hold uncertainty 58 ps must pass between the SRAM's clock edge and the first
change at its pins. The fastest input path (a flop beside the collar at about
20 ps clock to Q at FF, then a 10 ps collar multiplexer) supplies 30 ps, so the
register clock must come at least 28 ps after the SRAM clock. At 35 ps this
holds without delay cells, and the read path gains the same 60 ps at SS that
the address path loses. In run 9 the vector SRAMs' clocks lead the register mean
by 49 to 59 ps at SS and 30 to 40 ps at FF, and the uniform SRAMs' by 70 to
72 ps at SS and 40 to 46 ps at FF.

The registers on port paths (lane port and result registers along the north
edge, the scheduler port on the west, AXI on the east) must arrive within 37 ps
(5% of the period) of their mean clock arrival. The tree balances them with the
other registers of their clock, and ``make clocks`` holds each group to the
window. In run 9 each group fits the window at SS:

=========== ======================= ======
Port group  Spread about its mean   Width
=========== ======================= ======
lane        -21.4 to +14.3 ps       35.7 ps
sched       -11.5 to +13.6 ps       25.1 ps
axi         -2.4 to +2.2 ps         4.6 ps
=========== ======================= ======

Clock gates
-----------

The idle limit allows standard-cell power with clocks running and nothing issued
of at most 15% of full load. Gates at the leaves would stop the flops but leave
the buffers above them toggling. We place the gates high in the tree instead,
one for each region and function. The RTL has these 27:

============================================= ====== =================================================
Gate                                          Count  Opens when
============================================= ====== =================================================
collector entries of a group                  4      the allocation queue or an entry holds an
                                                     instruction
dispatch and port register slice of a group   4      an instruction is in the select or detect stage
result path of a group (slots, merge)         4      a lane result arrives, a slot loads or commits
SRAM pair with its collars                    10     either SRAM is accessed, BIST runs, or in scan
allocation queue                              1      the queue's head register loads
result slot control                           1      a slot is allocated or a result arrives
flags                                         1      a flag is written, a BIST starts, or in reset
scalar datapath                               1      a uniform instruction is in flight
BIST controller                               1      a BIST start is requested or BIST runs
============================================= ====== =================================================

Each of these gates is also open while its domain's synchronized reset is
asserted, so a synchronous reset sees clock edges. With ``scan_en`` high the gates pass the
clock. Synthesis infers further gates for register enables of 32 bits or more
(the counters among them), and the scan swap ties their test enable to
``scan_en`` as well (run 7).

A gate high in the tree sees the clock about 100 ps before its flops, so its
enable must settle that much earlier. Most enables are decoded from registers.
The result path's gates also open on ``lane_res_valid`` straight from its pin,
and the scalar datapath's gate opens on the detect stage's decision, which is the
third worst setup path of run 9 (+23.9 ps at SS, with the gate's 53 ps setup);
in run 11 it is not among the five worst.

An idle block then clocks only the trunk above the gates, the gate cells and a
few hundred control flops. As an estimate at the typical corner, that is about
1 mW next to about 70 mW of cell power at full load, and with about 2 mW of
leakage the idle power is near 4% of full load. Gates at the leaves would leave
about 40% of the tree (some 10 mW) running, which with leakage exceeds 15%.
``make idle-power`` measured 5.14 mW against 95.38 mW at full load in run 9,
or 5.4%, 5.81 mW against 94.14 mW in run 11, and 5.83 mW against 93.49 mW in
run 12, both 6.2%, and 5.40 mW against 92.81 mW in run 14, or 5.8%.

``aclk``, ``tck`` and scan
--------------------------

``aclk`` enters on the east edge and clocks about 200 flops of the AXI port. Its
tree is balanced to the ``clk`` tree at the registers that cross between the two,
so the crossings are timed as ordinary single-cycle paths of 740.7 ps. After the
tree is built, BUFx2 delay cells go behind the ``aclk`` port until the ``aclk``
registers arrive no more than 8 ps ahead of the mean of their ``clk`` partners
at SS on the placement estimate. In run 14 that took 16 cells. The offset then
moves before sign-off, as the clock report on the tree stage's database (the
flow's estimate) and on the final one (extracted parasitics) shows:

======== ============================== ==============================
Corner   After the tree, estimate       Final, extracted
======== ============================== ==============================
SS       384.9 against 387.5, -2.7 ps   385.5 against 378.4, +7.2 ps
FF       215.4 against 237.7, -22.3 ps  215.9 against 230.6, -14.8 ps
======== ============================== ==============================

Two effects add up here. The estimate puts clock wires on M5, and the routed
wires are faster, so the long ``clk`` tree arrives 9.1 ps earlier at SS once
extracted (7.1 ps at FF). The ``aclk`` delay cells stand at the port with almost
no wire, so ``aclk`` stays where it was. The delay cells also scale with the
corner more than the ``clk`` tree does (1.79 against 1.64 from SS to FF), so a
balance at SS leaves ``aclk`` early at FF. The chain's 16 cells take 18.8 ps each
at SS and 10.4 ps at FF, so one cell more would give +26.0 and -4.4 ps, no
better than +7.2 and -14.8. An even split, about 11 ps either way, needs a step
of a fifth of a cell, and a smaller spread needs a delay line with as much wire
as the ``clk`` tree has. 146 hold buffers pad the crossing paths in run 14, and
every crossing meets timing at every corner.

``tck`` has a small tree for the TAP near the east edge. The TAP flops are
reset by ``trst_n`` and are not on a scan chain, and the BIST start and done bits
cross through two-stage synchronizers. The update registers and ``tap_tdo`` load
on the falling edge, so their paths to and from the other TAP flops have half a
period (10 ns).

In scan shift the tester drives ``clk`` and ``aclk`` in phase at 10 ns. The 16
chains are stitched in placement order after global placement, kept within one
gate's subtree where the order allows, and a lockup latch sits wherever a chain
passes between ``clk`` and ``aclk``. The order runs north and south along strips
two scan flops wide (2.7 um), so that a chain's steps use the vertical layers,
which have room, and not the horizontal ones, which the datapath above the SRAMs
fills. Up to run 11 the strips were 29 um wide, and the chains put about 137 mm
of wire east and west. Shift hold across subtrees is left to the flow's hold
repair, which spent 226 buffers on it in run 9 and 120 in run 12. No chain ends
on the first stage of a synchronizer. The chains hold 1,687 or 1,688 flops each,
with one lockup latch.

Power grid and IR drop
======================

The grid has M1/M2 rails along the cell rows, vertical M3 straps over the cells,
horizontal M6 straps over cells and SRAMs, and a full M8/M9 mesh that takes the
supply from the chip's bumps. The M9 straps are the block's supply pins. The
SRAM supply pins are M4 bars across each macro, and every SRAM has its own grid
of M5 straps (0.12 um every 5.4 um for each rail) that joins the bars to M6.
Signals are routed on M2 to M7.

The M3 straps come in VDD/VSS pairs of 0.162 um every 5.4 um. They join the
rails through M2-M3 vias, and they reach M6 through via stacks only where the
two cross. Over the SRAMs and their channels the M6 straps are pairs of
0.288 um every 5.4 um. North of the SRAMs each pair keeps one strap, VDD and
VSS in turn, so each rail has an M6 strap every 10.8 um there. Those rows carry
the traffic between the groups and the centre on M4 and M6, and a row with a
strap and its via stacks has about half the horizontal tracks of the others
(run 10). The grid script finds the SRAM tops by query and keeps the pairs up
to them plus the 2 um halo. In run 8 the
vertical straps were on M5, and joining them to the
rails needed a via stack at every row. The M4 pads of those stacks cut M4's
horizontal tracks in every strap column, and those columns became the
bottleneck of the traffic between the groups and the centre. They hold 16% of
the gcells but held 57 to 76% of run 8's overflowing gcells. The straps and their
spacing must sit on the M3 track grid. Straps off the grid left the router with
73 violations (M2 shorts beside the straps), and on the grid it routes clean.

The limit is 3% static drop at 1.25 times peak load. Drop is linear in current,
so this is 2.4% at peak load, and the workload (sustained non-uniform issue with
all banks reading) is the peak. At the typical corner's 0.7 V the limit is
16.8 mV at the workload's power. The block's figure is counted from ideal
supplies at the bumps, and the chip's package, bumps and grid must fit in what
the block leaves of the limit.

The workload's power is about 140 mW (an estimate). The SRAMs take 70 mW at the
assumed 4 mW for each ``fakeram_256x128`` and 1.5 mW for each
``fakeram7_256x32``, and the cells about 70 mW. That is 2.1 W/mm2 over the
outline and 200 mA on each rail. Sign-off's power check put the workload at
226.5 mW in run 9, 224.9 mW in run 11, 224.4 mW in run 12 and 223.9 mW in run
14, also an estimate because it takes the SRAMs at their assumed power (in run 8, 134.4 mW of its 222.8 mW were the SRAMs).

The bumps
---------

The chip's bumps form an array at 50 um pitch over the M8/M9 mesh, and
neighbouring bumps alternate between VDD and VSS. Each rail thus has one bump per
5,000 um2, and its nearest same-rail neighbours are 70.7 um away on the
diagonals. Over a 450 x 150 um outline there are 27 bumps at any alignment, 13 of
one rail and 14 of the other, so each bump of the weaker rail carries about 15 mA.
Inside the block the point farthest from a bump of its rail lies under a bump of the
other rail, 50 um from the nearest. At the worst alignment a corner is 79 um from
the nearest bump of its rail.

An earlier reading took the array as a feed for each rail every 50 um. That
doubles the bumps and brings the farthest point to 35 um, and it is not what the
array provides. The spreading part of the drop grows with the square of that
distance, so it roughly doubles. The review's scaling (Design review, R6) starts
from a drop of 1.3% at 1.6 W/mm2 with each rail fed every 50 um, and with half the
feeds it gives about 3.6% at the workload against the 2.4% limit. This is a
scaling, not a model of our grid.

Sizing the grid
---------------

The grid therefore needs about half the resistance behind that figure. Signals
end on M7, so M8 and M9 belong to the supply alone, and we fill both with straps at
the layer's maximum width of 2 um and the 1 um spacing that wide straps need,
alternating VDD and VSS. Each rail then has a third of each layer. M7 straps of
0.544 um every 3.2 um for each rail join the mesh to the M6 straps over the
cell rows and macros. Up to run 9 they stood every 12.8 um, because M7 also
carries signals, but they now make up for the M6 straps left out north of the
SRAMs. M7 is the least used signal layer (16% of its capacity in run 11, 18%
in run 12).

The IR estimate (``make ir``) runs after the clock tree, because before it each
clock gate carries its whole gated net alone and shows a hot spot that the tree
spreads. It takes the SRAMs' assumed power and one 16 um pad on M9 at each bump,
for eight offsets of a VDD bump from the die's lower left corner (x in 0, 25, 50
and 75 um, y in 0 and 25 um). Together these cover all alignments on a 25 um
step, because a shift of 50 um in y equals one of 50 um in x with the rails
swapped. The first mesh, 1.6 um straps every 12.8 um for each rail, read 3.76% at
the worst offset on the routed layout of run 5, and the filled mesh 1.84% in
run 6.

========================================= ================= ================= =================
IR drop                                   Run 8 (M5 straps) Run 9 (M3 straps) Run 11 (single M6
                                                                              north, dense M7)
========================================= ================= ================= =================
estimate, worst of the eight offsets      1.80%             1.96%             2.03%
rail and first VDD bump at the worst      VDD, (25, 0) um   VDD, (75, 25) um  VDD, (75, 25) um
sign-off's ir check, worst judged         2.05% at          2.13% on VSS at   1.90% on VDD at
                                          (25, 0) um only   (0, 0) um, worst  (75, 25) um, worst
                                                            of all eight      of all eight
========================================= ================= ================= =================

Sign-off's ir check takes the same pads (``scripts/bump_sources`` writes them
into ``signoff/bumps.toml``). ``make ir-alignments`` runs it at each of the eight
offsets, each run on its own, and ``signoff/bumps.toml`` holds the offset that
sign-off found worst, so that every whole sign-off run judges that one. In runs
9, 11 and 12 all eight pass; run 12, on run 11's grid, read 1.83% on VDD at
(75, 25) um, again the worst of the eight, where the estimate read 2.07% on VSS
at (25, 25) um. The estimate read up to 0.2 points low in run 9 and
0.13 points high in run 11, and ranked the offsets differently in run 9, which is
why the choice follows sign-off's figures. Run 14, on the same grid with
another placement, read 1.84% on VDD at that alignment, and the other seven were
not judged on it. Every
drop figure here rests on the SRAMs' assumed power and is an estimate.

Placement and routing
=====================

The cells take 45% of the free area (run 9), so global placement aims at a
density of 50% (60% up to run 8), which spreads them evenly over the band above
the SRAMs. Cells swell where the placer's routing estimate passes 75% of the
capacity (run 11; 100% before). Every group's traffic to the centre (grants, detector results,
broadcast and results) crosses the inner part of groups 1 and 2, above the
SRAMs. While global placement runs, two density screens hold the cells there to
45%. Each covers the 60% of the group column next to the centre, from the SRAM
tops at 86.2 um to the top of the core:

======== ================== ================
Screen   x (um)             y (um)
======== ================== ================
group 1  137.3 to 195.3     86.2 to 152.6
group 2  268.8 to 326.8     86.2 to 152.6
======== ================== ================

The screens are removed when global placement ends, before the scan stitch,
because legalization would count the well taps under them as misplaced.

Hold repair may use the HB delay cells (``HB1xp67`` to ``HB4xp67``), which pad a
path with one cell instead of a string of small buffers. The layout carried
6,216 hold buffers in run 8, 3,081 in run 9, 4,178 in run 11, 2,841 in run
12 and 4,134 in run 14. In runs 11 and 14 over 1,100 of them sat on lane
outputs. Those came from the repair after global routing, which pads ends that
meet hold only narrowly as an allowance for coupling and variation. In run 12
that repair found 74 ends under its margin and padded no lane output, and in run
14 it found 347 and inserted 2,014 buffers.

Global routing left 705 tracks over the derated capacity in run 8, 3 in run 9,
1 in runs 11 and 12, and none in runs 13 and 14. Up to run 11 the overflow lay in the
band (y = 118 to 145 um) that holds the dense datapath above the SRAMs: the
detector registers of every group and the logic that combines them in the
centre, the collector entries, the crossbar, and the result slots (16 of 128
bits in each group). The rows of the M6 straps in that band have about half the
horizontal tracks of the others, and run 11's one track was in such a row (x =
104 um, y = 127 um). Over a quarter of the horizontal wires across that spot
were scan steps, which the chains of run 12 no longer put there. Run 12's track
lay over the top corner of an SRAM beside its read pins, where only M6 runs
horizontally.

The router ends its rounds once no edge is short of its raw tracks, and an edge
can then still carry more than its derated capacity. The hook after global
routing therefore takes the spare raw tracks of each such edge away with a
strip of obstruction, routes as many of its nets again as the edge is over (the
nets with the most setup slack first), and removes the strip. In run 13 one
round moved one net, the read data of that SRAM, into the channel beside it, and
on three other placement seeds it left no edge over capacity either. In run 14
two rounds moved one net each. Runs 10 to 13 record the trials that led there.

Where the router leaves a violation after detailed routing, a hook moves the
cells under it apart by two free sites on each side, with every other cell held,
and routes their nets again. In run 12 it cleared one M2 short over three
abutting five-input cells of the crossbar in one round.

After detailed routing, the post-route ECO (``make eco``) repairs setup, hold and
the electrical limits on extracted parasitics at SS and FF, and routes only the
nets that it touched. It keeps 10 ps of setup and 5 ps of hold in hand, because
sign-off's own extraction has read setup up to 10 ps and hold up to 1 ps away
from the flow's. In run 9 the ECO added 171 cells, resized 4 and rerouted 314
nets, in run 11 it added 117 cells and rerouted 215 nets, in run 12 it added
152 cells, resized 1 and rerouted 258 nets, in run 13 it added 141 cells and
rerouted 239 nets, in run 14 it added 150 cells, resized 14 and rerouted 292
nets, and each time the router again reported no violations.

================ ============= ============= ============= ============= ============= ============= ============= ============= ============= =============
Worst slack      Run 9,        Run 9,        Run 11,       Run 11,       Run 12,       Run 12,       Run 13,       Run 13,       Run 14,       Run 14,
(flow)           before        after         before        after         before        after         before        after         before        after
================ ============= ============= ============= ============= ============= ============= ============= ============= ============= =============
setup at SS      -6.7 ps       +20.5 ps      +24.6 ps      +24.6 ps      +25.7 ps      +25.7 ps      +24.0 ps      +24.0 ps      -12.7 ps      +12.9 ps
hold at FF       +1.4 ps       +9.3 ps       +1.0 ps       +10.0 ps      +0.7 ps       +9.6 ps       +1.4 ps       +9.6 ps       +1.6 ps       +9.7 ps
================ ============= ============= ============= ============= ============= ============= ============= ============= ============= =============

Checks
======

The figures of this plan were checked by these runs, in this order, and the run
records give the results:

* the first full-size synthesis, for the cell count and area, which fixed the
  outline at RTL freeze (runs 1 to 3)
* the floorplan check (``make check``, also in CI), for utilization, keep-outs,
  pin sides, macro orientation and routing layers (run 9)
* placed timing at the slow corner, for the arbitrate path and the
  ``lane_op_ready`` hold (runs 1 to 3)
* the clock tree, for insertion delay, the early SRAM clock and the port
  register window (runs 4 and 5, and run 9 on the routed layout)
* the IR estimate after the clock tree and sign-off's ir check with the bumps,
  for the grid (runs 6, 8 and 9)
* global routing, the router and the post-route ECO, for the grid's M3 straps,
  the density screens and the timing on extracted parasitics (run 9)
* global routing with the repair of the edges left over their capacity, on four
  placement seeds (run 13).

==========================
raccoon-salu specification
==========================

raccoon-salu holds the vector registers of one quarter of a compute unit. It
takes decoded warp instructions from the warp scheduler, reads up to three
source registers, and hands 512-bit operands to the 16 vector lanes that abut
its north edge. Lane results come back and are written into the register file.
Along the way we find operands that hold one value in every active lane. An
instruction whose sources are all uniform is executed once, on a 32-bit scalar
datapath inside the block, instead of in 16 lanes, and its result can be kept
as a single scalar.

This document is the functional specification. Port timing and the order of
events that meet on one resource are in the interface specification. The
floorplan and clocking plan has the physical side.

Sizes
=====

The sizing parameter is ``LANES`` (16 or 8, default 16). A lane group is four
lanes (two when ``LANES`` is 8), so there are always four groups. Everything
below is given for 16 lanes.

================================ ==================================== =====================================
Structure                        Size                                 Built from
================================ ==================================== =====================================
vector register file             4 banks x 256 rows x 512 bits        16 ``fakeram_256x128``, one per bank
                                                                      and lane group
uniform bank                     4 banks x 256 rows x 32 bits         4 ``fakeram7_256x32``, one per bank
uniform flags                    1,024 bits                           flops
operand collector                4 entries                            flops
result buffer                    16 slots of 512 bits + 16 mask bits  flops
================================ ==================================== =====================================

With ``LANES`` = 8 the banks use ``fakeram_256x64`` and the block still has 20
SRAMs.

Registers
=========

A register is named by its warp ``w`` (4 bits, 16 warps) and its number ``r``
(6 bits, 64 registers a warp). Its architectural value is 16 lanes of 32 bits.

* bank ``= (r[1:0] + w[1:0]) mod 4``
* row ``= {w, r[5:2]}`` (8 bits)
* flag index ``= {w, r}`` (10 bits)

Lane ``l`` of a register lives in SRAM group ``l / 4``, bits
``[32 (l mod 4) + 31 : 32 (l mod 4)]`` of the 128-bit word. The uniform bank
uses the same bank and row.

A register whose uniform flag is set holds one value in all 16 lanes. That value
is stored in the uniform bank only, and the vector row of a flagged register is
stale. A register whose flag is clear is stored in the vector row.

Register contents are undefined after power-up and after a core reset until they
are written, except that a completed memory BIST leaves every register zero.

Instructions
============

An instruction carries an opcode, three source register numbers, one destination
register number, a 16-bit active mask and the warp number. The opcode decides
which sources are used, and whether the scalar datapath can execute it. The
lanes define the operation itself. For the opcodes that the scalar datapath
runs, the result in each active lane is:

====== ======= ========= ================================== ======
Code   Name    Sources   Result                             Scalar
====== ======= ========= ================================== ======
0x01   MOV     s0        s0                                 yes
0x02   ADD     s0 s1     s0 + s1 (modulo 2^32)              yes
0x03   SUB     s0 s1     s0 - s1 (modulo 2^32)              yes
0x04   AND     s0 s1     s0 & s1                            yes
0x05   OR      s0 s1     s0 | s1                            yes
0x06   XOR     s0 s1     s0 ^ s1                            yes
0x07   SHL     s0 s1     s0 << s1[4:0]                      yes
0x08   SHR     s0 s1     s0 >> s1[4:0], zero fill           yes
0x09   SRA     s0 s1     s0 >> s1[4:0], sign fill           yes
0x0A   MUL     s0 s1     low 32 bits of s0 x s1             yes
0x0B   MAD     s0 s1 s2  low 32 bits of s0 x s1 + s2        no
0x0C   SEL     s0 s1 s2  s2 != 0 ? s0 : s1                  no
other  (lanes) s0 s1 s2  defined by the lanes                no
====== ======= ========= ================================== ======

Code 0x00 is a lane opcode like any other code that the table does not name.
Unused sources are not read, their register numbers are ignored, and their
operand buses carry no defined value.

Normal operation
================

Issue and operand collection
----------------------------

The scheduler offers an instruction with ``sched_valid``. It is accepted on a
rising edge of ``clk`` where ``sched_valid`` and ``sched_ready`` are both high.
The scheduler never issues an instruction that reads or writes a register with a
write still pending (one that has not been reported on the retire port), so the
block checks no read-after-write or write-after-write hazard.

An accepted instruction goes through these stages. Edge ``t`` is the accepting
edge.

======= =========== ===============================================================
Edge    Stage       Work
======= =========== ===============================================================
t       accept      instruction into the allocation queue
t+1     flag        uniform flags of the used sources read, opcode decoded, a
                    collector entry written
t+2     arbitrate   every bank and every uniform SRAM is granted to one request;
                    each lane group and the uniform bank register their grants
t+3     address     each group decodes the SRAM address from its registered grant
                    and its own copy of the entries' rows; the SRAM samples it
t+4     read        SRAM read data through the per-group crossbar into the entry
t+5     select      the oldest complete entry is copied into the dispatch register
                    and freed; first stage of the detectors
t+6     detect      second stage of the detectors; a non-uniform instruction is in
                    the lane port register, a uniform one enters the scalar datapath
======= =========== ===============================================================

Without a bank conflict the operands are in the lane port register, and
``lane_op_valid`` is high, six cycles after acceptance, which is the limit. The
address stage is the spare cycle of the six: the grants cross the whole width
of the block, and the SRAM address is decoded beside each macro.

The collector has four entries. An entry is busy from the flag stage until its
instruction is copied into the dispatch register, four cycles, so a full-rate
stream needs all four. An entry freed on an edge takes the next instruction on
the same edge. ``sched_ready`` comes from a register. The allocation queue holds
two instructions, so that the ready can be computed a cycle ahead without a
bubble, and the port takes one instruction a cycle as long as the entries drain.

Bank arbitration
----------------

Each vector bank (four SRAMs read together) and each uniform SRAM serves one
access a cycle. A used source is read from the uniform SRAM of its bank when its
flag is set, and from the vector bank otherwise. In each cycle, each bank is
granted in this order:

1. the result buffer's commit (a write, or the read of a read-merge-write);
2. the oldest entry that still needs this bank, and within it the lowest source
   number (s0, then s1, then s2).

A request that is not granted waits and asks again in the next cycle. Two used
sources of one instruction in the same bank take two cycles (three for three),
and a source register named twice is read twice. Dispatch is in acceptance
order, so a later instruction never writes a register before an earlier one has
read it.

Uniform detection and the dispatch decision
-------------------------------------------

For each used source that is not flagged, a detector compares the 32-bit value
of every active lane with that of the first active lane. Only s0 and s1 have
detectors, because no opcode that the scalar datapath runs reads s2. The source is detected
uniform when all active lanes agree and at least one lane is active. Its scalar
value is the first active lane's value. A flagged source is uniform by its flag,
and its scalar is the uniform bank's word.

An instruction is uniform, and goes to the scalar datapath, when all of these
hold:

* uniform execution is enabled (``CTRL.UNIFORM_EN``);
* its opcode is one that the scalar datapath runs;
* its mask is not zero;
* every used source is flagged or detected uniform.

Otherwise it is dispatched to the lanes. A flagged source is expanded into all 16
lanes of its operand bus as the lane port register loads. Operands of other
sources are the register's 16 lanes as read, inactive lanes included.

The detect stage moves one instruction a cycle. It stalls while the lane port
register holds an instruction that the lanes have not accepted, and while no
result slot is free. A stalled detect stage stops the select stage, which fills
the collector and drops ``sched_ready``.

Lane port
---------

``lane_op_valid`` stays high, with the operands, opcode and mask unchanged, until
the lanes accept the instruction with ``lane_op_ready``. Every instruction
accepted by the lanes must return exactly one result on ``lane_res``, in order,
between 1 and 32 cycles after it was accepted (the lane latency). The lanes may
return results back to back. ``lane_res`` has no ready signal.

Scalar datapath
---------------

The scalar datapath contains a 32-bit adder, logic unit, barrel shifter and a
three-stage multiplier. Every operation takes three cycles, so results leave in
the order that instructions entered. It executes one uniform instruction a cycle.

Writeback
=========

Result slots and credits
------------------------

Every dispatched instruction, to the lanes or to the scalar datapath, takes one
of 16 result slots when it leaves the detect stage, and frees it when its write
commits. A slot holds the destination, the write mask, a scalar marker and 512
bits of data. Slots are taken and committed in dispatch order.

The number of slots follows from the worst case. With a lane latency of 32
cycles and every write needing two SRAM accesses, all dispatched results can be
waiting at once, so the buffer holds one slot for every credit. Sixteen slots
also cover the round trip of a full-rate stream, so that it never waits for a
credit while the lane latency is at most 11 cycles. A slot is held for the lane
latency plus five cycles (port register, result register, slot write, commit
register and commit), which is 13 cycles at a lane latency of 8.

A lane result takes the oldest slot that waits for a lane result. Its write mask
is ``lane_res_mask`` AND the mask that was dispatched. A scalar result takes its
own slot three cycles after dispatch, with the scalar copied into all 16 lanes
and the dispatched mask as its write mask.

Commit
------

The oldest slot commits once its result is present and its bank is granted. One
register write commits a cycle. How it commits depends on its write mask and on
the destination's flag:

=================== ============ ============ ================================================ ============
Result              Dest. flag   Write mask   Action                                           Bank cycles
=================== ============ ============ ================================================ ============
scalar              any          all ones     write the uniform bank, set the flag             1 (uniform)
lane                any          all ones     write the row, clear the flag                    1
scalar or lane      clear        partial      write full groups, skip empty groups, read and   1, or 2 with
                                              merge split groups                               a split group
scalar or lane      set          partial      read the uniform bank, write the row with the    2 (uniform
                                              old scalar in the inactive lanes, clear the flag read, write)
scalar or lane      any          zero         nothing is written, the flag is unchanged        0
=================== ============ ============ ================================================ ============

A group is full when all four of its lanes are in the write mask, empty when none
is, and split otherwise. A split group's SRAM is read in the first cycle and
written with the merged word in the second. The SRAM has no bit mask, so a
stream of writes whose mask splits a group runs at one write every two cycles for
that bank. A partial write to a flagged register reads the uniform SRAM, waits
one cycle while the old scalar is registered beside each group, and then writes
the row, so a stream of those commits one every three cycles. Each commit,
including a zero-mask one, is reported on the retire
port (``sched_wb_valid``, ``sched_wb_warp``, ``sched_wb_dst``) for one cycle, in
the cycle after its last SRAM write edge.

Throughput
----------

One instruction issues per cycle while every instruction's used sources and the
commit that meets its read fall in distinct banks, and every write mask leaves
each lane group full or empty. A mask that splits a group halves the commit rate
of that bank, and a sustained stream of such writes to one bank runs at one
instruction every two cycles. This falls short of the requirement of one
instruction a cycle and is listed as a miss. In the sign-off run of run 9 the
bench's masks run measured 1.0 instruction a cycle with group-aligned masks and
0.5 with masks that split a group.

Control and status port
=======================

The AXI4-Lite port runs on ``aclk``, which is ``clk`` divided by two and in
phase. It holds the control bit ``CTRL.UNIFORM_EN``, a status word, two sticky
error bits and four 32-bit event counters (``ISSUED``, ``UNIFORM``,
``CONFLICTS``, ``RETIRED``) that count in the core clock domain. The register
map and the port's timing are in the interface specification (sections
Control and status port and Register map).

Memory BIST and test access
===========================

Memory BIST
-----------

One March C- controller at the core clock tests all 20 SRAMs in parallel, with
all-zero and all-one words:
up(w0), up(r0 w1), up(r1 w0), down(r0 w1), down(r1 w0), up(r0). A run takes 2,560
SRAM cycles. Each SRAM's collar compares its read data with the expected word in
the cycle after the read and keeps a sticky fail bit. Because every bit of a
word holds the same value, March C- finds stuck-at, transition and address faults
and coupling between words, but not coupling between bits of one word.

BIST starts on a rising edge of the start bit, after it has crossed into the
core clock domain through a two-stage synchronizer. A rising edge while BIST is
requested or running is ignored. ``sched_ready`` is sampled low from the fourth
or fifth ``clk`` edge after the falling edge of ``tck`` in Update-DR that sets
the start bit. BIST waits until the collector, the lane port, the scalar
datapath and every result slot are empty, clears all uniform flags and the fail
bits, and runs. When it ends, the done bit is set and the scheduler port opens
again. After BIST every register reads zero. The done and fail bits hold until
the next start or a core reset. During a core reset the core's copy of the start
bit follows the synchronizer, so a start bit left set through a reset starts
nothing.

Test access port
----------------

The TAP follows IEEE 1149.1. It has a 4-bit instruction register, which captures
0b0101 and resets to IDCODE. Codes that the table does not name select BYPASS.

======= ============ ======== =====================================================================
Code    Instruction  DR bits  Contents
======= ============ ======== =====================================================================
0x1     IDCODE       32       0x1000_0001: version 1, part 0x0000, manufacturer code 0 (assigned
                              at chip level), bit 0 set
0x8     BIST_CTRL    1        bit 0 the start bit; written on the falling edge of TCK in Update-DR,
                              captured as its value, cleared in Test-Logic-Reset, however the TAP
                              enters it
0x9     BIST_STATUS  22       bit 0 done, bit 1 any fail, bits 21:2 fail bits of the 20 SRAMs
0xF     BYPASS       1        captures 0
======= ============ ======== =====================================================================

The status bits are captured when the synchronized done bit is seen in the TCK
domain. Before that, the fail bits capture as zero. A status capture while
``rst_n`` is low returns an undefined word, and every later capture is valid.

SRAM order in the fail bits: bits 2 to 17 are the vector SRAMs, bank-major (bank
``b``, group ``g`` at bit ``2 + 4b + g``), bits 18 to 21 the uniform SRAMs of
banks 0 to 3.

Scan
----

With ``scan_mode`` high every synchronized reset follows its reset port directly,
the clock gates pass the clock while ``scan_en`` is high, and no SRAM is
accessed. Instead, each SRAM collar has a bypass register ``q`` that stands in
for the macro. It captures what the macro's pins would see and returns it as
read data, so that scan observes the BIST multiplexers, the read-merge-write
path and the logic that drives them, and controls the logic that the read data
feeds, the BIST compare among it:

* capture, on every edge while ``scan_mode`` is high:
  ``q <= w ^ {zeros, ce, we, addr}``, where ``ce``, ``we`` and ``addr`` are
  the macro's enable, write enable and address after the BIST multiplexers, and
  ``w`` is the write word after the merge;
* read data while ``scan_mode`` is high: ``q``;
* merge while ``scan_mode`` is high: a lane that a read-merge-write keeps takes
  its old value from ``q`` instead of the macro's read data.

The write word ``w`` holds, for each lane, the new data where the lane's write
select is set, the old value (``q`` here) where the merge keeps it, and zero
otherwise. In a cycle that writes nothing, ``w`` is not defined. During a BIST
access it is the BIST pattern. The collar takes the BIST controller's signals
through a register, so a BIST access reaches the macro pins, and ``q``, one
cycle after the controller issues it. As an example, a core write of ``D`` to
address 0x12 with every lane covered captures ``q = D ^ 0x3_12`` (``ce`` and
``we`` set). The enables are cut off from the macro only after the point where
``q`` observes them.

Scan flops, chains and lockup latches are added by the flow. The RTL has the scan
ports, with ``scan_out`` tied low.

Resets
======

Each reset is asserted asynchronously. ``rst_n`` and ``aresetn`` are released
through a two-stage synchronizer in their own domain. ``trst_n`` resets the TAP's
flops directly, so that the TAP follows TMS from the first TCK edge after
release. TMS must be high while ``trst_n`` rises. All other control flops reset
synchronously, and each domain's synchronized reset opens every clock gate in
its domain so that they see clock edges. Wide data registers (collector entries,
dispatch and lane port data, result slots, row copies) have no reset. A valid
bit that does reset qualifies each of them, so their contents after a reset are
never used.

=========== ============= ====================================================================================
Reset       Minimum low   What it resets
=========== ============= ====================================================================================
``rst_n``   40 ``clk``    the core: collector, flags, slots, scalar datapath, counters, error bits, BIST state
            cycles        and the TAP's copy of the done bit; lane results that arrive are dropped; SRAM
                          contents are kept but no longer valid
``aresetn`` 4 ``aclk``    the AXI port and ``CTRL`` (``UNIFORM_EN`` back to 1); the core keeps running
            cycles
``trst_n``  1 ``tck``     the TAP: state Test-Logic-Reset, instruction IDCODE, start bit 0; a running BIST
            cycle         completes. A start bit that ``trst_n`` clears within two ``clk`` cycles of its update
                          may be missed
=========== ============= ====================================================================================

The minimum of ``rst_n`` covers the longest lane latency (32 cycles), the
synchronizer and the pipeline, so that every result of an instruction dispatched
before the reset arrives while the core is still in reset and is dropped. The
lanes keep returning results during a core reset, and must not offer results for
instructions that they accepted after it (the block offers none while in reset).

While a domain is in reset, its ports accept nothing: ``sched_ready`` and
``lane_op_valid`` are low during a core reset, and ``axi_awready``,
``axi_wready`` and ``axi_arready`` are low while either ``aresetn`` or the core
reset is asserted. A write that was accepted before a core reset and reaches the
core during it is lost, and still gets its OKAY response. A write to ``CTRL`` is
never lost.

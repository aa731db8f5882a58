=======================
Interface specification
=======================

``salu`` talks to four neighbours. The warp scheduler sits on the west edge and
issues instructions and watches retirements. The 16 vector lanes abut the north
edge, take operands and return results. The chip's control bus (AXI4-Lite), the
JTAG chain and the scan tester reach the east edge. Each port is synchronous to
one clock. No output depends combinationally on an input, so a ready signal never
waits on a valid from the other side.

Widths below are for ``LANES`` = 16. With 8 lanes the widths that count lanes
halve (masks are 8 bits, operand and result buses 256 bits) and the shared pins
stay as they are.

An edge is a rising edge of the port's clock. A transfer happens on the edge at
which both valid and ready are high, and we call it the accepting edge.

Ports
=====

Clocks and resets
-----------------

=========== ===== ===== ======= ============ ===================================================
Name        Width Dir   Clock   Side         Meaning
=========== ===== ===== ======= ============ ===================================================
``clk``     1     in    (clock) south middle core clock, 1.35 GHz
``rst_n``   1     in    async   south middle core reset, active low
``aclk``    1     in    (clock) east         AXI clock, ``clk`` divided by two, in phase
``aresetn`` 1     in    async   east         AXI port reset, active low
``tck``     1     in    (clock) east         TAP clock, up to 50 MHz, asynchronous to the others
``trst_n``  1     in    async   east         TAP reset, active low
=========== ===== ===== ======= ============ ===================================================

Scheduler
---------

All on ``clk``, west edge.

=================== ===== ===== ==========================================================
Name                Width Dir   Meaning
=================== ===== ===== ==========================================================
``sched_valid``     1     in    an instruction is offered
``sched_ready``     1     out   the block can take an instruction
``sched_opcode``    8     in    opcode (specification, Instructions)
``sched_src0``      6     in    source register 0
``sched_src1``      6     in    source register 1
``sched_src2``      6     in    source register 2
``sched_dst``       6     in    destination register
``sched_mask``      16    in    active mask, bit ``l`` for lane ``l``
``sched_warp``      4     in    warp number
``sched_wb_valid``  1     out   a register write has committed
``sched_wb_warp``   4     out   warp of that write
``sched_wb_dst``    6     out   register of that write
=================== ===== ===== ==========================================================

Lanes
-----

All on ``clk``, north edge.

=================== ===== ===== ==========================================================
Name                Width Dir   Meaning
=================== ===== ===== ==========================================================
``lane_op_valid``   1     out   operands are offered
``lane_op_ready``   1     in    the lanes take the operands
``lane_op_code``    8     out   opcode
``lane_op_mask``    16    out   active mask
``lane_op_src0``    512   out   operand 0, bits ``32l+31:32l`` for lane ``l``
``lane_op_src1``    512   out   operand 1
``lane_op_src2``    512   out   operand 2
``lane_res_valid``  1     in    a result is returned
``lane_res_mask``   16    in    lanes that wrote a result
``lane_res_data``   512   in    result, bits ``32l+31:32l`` for lane ``l``
=================== ===== ===== ==========================================================

The lane pins are placed along the north edge in lane order, lane 0 at the west.
Each lane's 130 pins sit together: its 32 bits of each operand, its 32 result
bits, ``lane_op_mask[l]`` and ``lane_res_mask[l]``. The 11 shared pins
(``lane_op_valid``, ``lane_op_ready``, ``lane_op_code``, ``lane_res_valid``)
are placed between lanes 7 and 8.

Control and status
------------------

All on ``aclk``, east edge. The port has no ``AWPROT`` or ``ARPROT``.

================= ===== ===== ========================================
Name              Width Dir   Meaning
================= ===== ===== ========================================
``axi_awvalid``   1     in    write address valid
``axi_awready``   1     out   write address ready
``axi_awaddr``    12    in    write byte address
``axi_wvalid``    1     in    write data valid
``axi_wready``    1     out   write data ready
``axi_wdata``     32    in    write data
``axi_wstrb``     4     in    byte strobes
``axi_bvalid``    1     out   write response valid
``axi_bready``    1     in    write response ready
``axi_bresp``     2     out   OKAY (0b00) or SLVERR (0b10)
``axi_arvalid``   1     in    read address valid
``axi_arready``   1     out   read address ready
``axi_araddr``    12    in    read byte address
``axi_rvalid``    1     out   read data valid
``axi_rready``    1     in    read data ready
``axi_rdata``     32    out   read data
``axi_rresp``     2     out   OKAY (0b00) or SLVERR (0b10)
================= ===== ===== ========================================

Test
----

East edge.

=============== ===== ===== ======= ===========================================
Name            Width Dir   Clock   Meaning
=============== ===== ===== ======= ===========================================
``tap_tms``     1     in    ``tck`` test mode select
``tap_tdi``     1     in    ``tck`` test data in
``tap_tdo``     1     out   ``tck`` test data out, no output enable
``scan_mode``   1     in    static  high for the whole of a scan test
``scan_en``     1     in    ``clk`` high while shifting
``scan_in``     16    in    ``clk`` chain inputs, bit ``i`` starts chain ``i``
``scan_out``    16    out   ``clk`` chain outputs, bit ``i`` ends chain ``i``
=============== ===== ===== ======= ===========================================

Scheduler port
==============

Issue
-----

The scheduler offers an instruction by raising ``sched_valid`` with the
instruction on the other ``sched_`` inputs, and the block takes it on the
accepting edge. ``sched_ready`` does not look at ``sched_valid``, so the
scheduler may change or withdraw an offer that has not been taken. The port takes
at most one instruction an edge, and ``sched_ready`` stays high as long as the
collector drains. The stages that follow, and the cycles from the accepting edge
to operands at the lane port, are given in the specification (Issue and operand
collection).

The scheduler must keep the following rule, which the block does not check. An
instruction that reads or writes a register may not be accepted while a write to
that register is pending. A write is pending from the accepting edge of its
instruction until the end of the cycle in which it is reported on the retire
port. A dependent instruction can therefore be accepted on the edge that closes
the report cycle. An instruction with a zero mask counts as a write of its
destination.

Retire
------

Each commit is reported with ``sched_wb_valid`` high for one cycle, carrying the
warp and destination. The report is in the cycle after the edge of the commit's
last SRAM write. A commit with a zero write mask writes nothing and is reported in
the cycle after the edge on which it commits. Reports come in acceptance order,
at most one a cycle, and the port has no ready. An accepted instruction is
reported once, including those with a zero mask, unless a core reset comes first.

Lane port
=========

Operands
--------

The block raises ``lane_op_valid`` with the opcode, mask and the three operand
buses, and all of them hold until the accepting edge. Unused sources carry no
defined value. A source whose register is flagged uniform is driven as its scalar
in all 16 lanes. Other sources carry the register's 16 lanes as read, inactive
lanes included. Only non-uniform instructions appear here. A uniform one runs on
the scalar datapath and is seen again only on the retire port.

Results
-------

For each instruction the lanes take, they must return one result on
``lane_res_valid``, ``lane_res_mask`` and ``lane_res_data``, in the order in
which the instructions were taken. If the lanes take an instruction on edge
``L``, its result must be sampled on one of the edges ``L+1`` to ``L+32``.
Results may come on consecutive edges. There is no ready, and the block takes
each result.

The write mask of a result is ``lane_res_mask`` AND the mask that was dispatched.
Lanes may report fewer lanes than were dispatched. Inactive lanes of
``lane_res_data`` are ignored.

Control and status port
=======================

The port is a registered AXI4-Lite slave. It handles one write and one read at a
time, and the two channels are independent, so a read and a write can be taken on
the same edge. The master must hold a valid high until its handshake, as AXI
requires. The readies come straight from flops, so they fall on the first
``aclk`` edge after ``aresetn`` or ``rst_n`` asserts rather than at once.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ``aclk`` edge
     - Port behaviour
   * - ``E``: the idle port samples ``axi_awvalid`` and ``axi_wvalid`` both
       high
     - ``axi_awready`` and ``axi_wready`` are high in the next cycle only, so
       they rise and fall together
   * - ``E+1``: write accepted
     - address, data and strobes are taken, and ``axi_bvalid`` rises with the
       response and holds until ``axi_bready``
   * - ``E+2``
     - the register takes the written value
   * - ``F``: the idle port samples ``axi_arvalid`` high
     - ``axi_arready`` is high in the next cycle only
   * - ``F+1``: read accepted
     - ``axi_rvalid`` rises with data and response and holds until
       ``axi_rready``

The port is idle again from the ``aclk`` edge after the handshake of its
previous response. A write that arrives with only one of ``axi_awvalid`` and
``axi_wvalid`` waits for the other. A read returns the value that the register
holds in the ``clk`` cycle just before its accepting edge or in the cycle just
after it, and which of the two is free.

Addresses are byte addresses of 32-bit words. An address that the map does not
name, including any with bits 1:0 not zero, answers SLVERR with zero read data and
writes nothing. A write to a read-only register answers OKAY and changes
nothing. Byte strobes apply to the writable fields, and a byte whose strobe is low
keeps its value.

Register map
============

=========== ============= ====== ============ ==============================================================
Offset      Name          Access Reset        Contents
=========== ============= ====== ============ ==============================================================
0x000       ``ID``        RO     0x0001_0010  bits 15:0 the lane count (``LANES``), bits 31:16 the version (1)
0x004       ``CTRL``      RW     0x0000_0001  bit 0 ``UNIFORM_EN``, other bits read 0
0x008       ``STATUS``    RO     0x0000_0001  bit 0 core idle (no instruction in flight, every slot free),
                                              bit 1 BIST requested or running, bit 2 BIST done,
                                              bit 3 BIST failed
0x00C       ``ERROR``     W1C    0            bit 0 a lane result arrived while no instruction accepted
                                              by the lanes waited for one (it is dropped), bit 1 a lane result's mask had a lane outside the
                                              dispatched mask
0x010       ``ISSUED``    RW     0            instructions accepted on the scheduler port
0x014       ``UNIFORM``   RW     0            instructions executed on the scalar datapath
0x018       ``CONFLICTS`` RW     0            cycles in which at least one source read was refused its bank
0x01C       ``RETIRED``   RW     0            commits reported on the retire port
=========== ============= ====== ============ ==============================================================

``CTRL`` is reset by ``aresetn``, and ``STATUS``, ``ERROR`` and the counters by
``rst_n``. The counters are 32 bits wide and wrap. A write sets a counter to the
written value. The error bits stay set until written with 1. A bit is set on the
second ``clk`` edge after the edge that samples the offending result.

Events are registered before they are counted, so a counter moves on the ``clk``
edge after the edge of its event. ``ISSUED`` counts on the edge after the
scheduler's accepting edge, and ``RETIRED`` on the edge that ends a cycle with
``sched_wb_valid`` high. ``UNIFORM`` and ``CONFLICTS`` have no event at a port,
and a testbench checks them by totals over a run or against a cycle model.

A written counter takes its value on ``aclk`` edge ``E+2``, and an event whose
count falls on that edge is lost. For example, if ``ISSUED`` is written with 100
and an instruction is accepted on the ``clk`` edge halfway between ``E+1`` and
``E+2``, the counter reads 100 afterwards. One accepted on edge ``E+2`` makes it
101.

A change of ``UNIFORM_EN`` applies to instructions accepted after the edge on
which the write is accepted. Instructions in flight at that edge may run
either way.

Test access port
================

The TAP follows IEEE 1149.1. ``tap_tms`` and ``tap_tdi`` are sampled on the
rising edge of ``tck``, and ``tap_tdo`` changes on the falling edge. The
instruction register and the start bit are updated on the falling edge in
Update-IR and Update-DR. Outside Shift-IR and Shift-DR the value of ``tap_tdo``
is not defined. The instruction register, its codes and the data registers are
given in the specification (Test access port).

``trst_n`` resets the TAP directly. ``tap_tms`` must be high while ``trst_n``
rises, and the TAP follows ``tap_tms`` from the first ``tck`` edge after that.

A BIST run from the TAP goes like this:

1. Load instruction 0x8 (``BIST_CTRL``) and shift a 1 through Shift-DR. The start
   bit is set on the falling edge of ``tck`` in Update-DR.
2. Load instruction 0x9 (``BIST_STATUS``) and capture and shift its 22 bits until
   bit 0 (done) reads 1. Bit 1 then tells whether any SRAM failed, and bits 21:2
   which ones, in the order that the specification gives (Test access port).
3. To run again, shift a 0 into ``BIST_CTRL`` and then a 1, because BIST starts
   on a rising edge of the start bit.

Scan port
=========

In a scan test ``scan_mode`` is held high. While ``scan_en`` is high each chain
shifts one bit on each edge of ``clk`` and ``aclk``, which the tester supplies
in phase at 10 ns, from ``scan_in[i]`` to ``scan_out[i]``. Capture is at speed
with ``scan_en`` low. There are 16 chains, with lengths within 1% of each other
(1,687 or 1,688 flops in run 9, with one lockup latch between ``clk`` and
``aclk``). The TAP flops and the reset synchronizers are not on a chain. The RTL
ties ``scan_out`` low, and the chains exist only in the netlist after stitching.
Their definitions come with the hand-off views. What the SRAM collars do in scan
mode is given in the specification (Scan).

Resets at the ports
===================

A port takes nothing while the logic behind it is in reset. Each reset is asserted
asynchronously. On the scheduler and lane ports, a transfer on the first ``clk``
edge after ``rst_n`` falls may be taken by the other side, and the block then
drops it.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - While asserted
     - Open again
   * - ``rst_n``
     - ``sched_ready`` and ``lane_op_valid`` are low, lane results are dropped
       without setting ``ERROR``, and the AXI readies are low.
     - An instruction offered from the first cycle after the release is taken
       on the fourth ``clk`` edge after ``rst_n`` rises, or on the fifth where
       the release meets the synchronizer's setup window.
   * - ``aresetn``
     - The AXI readies, ``axi_bvalid`` and ``axi_rvalid`` are low. A transfer
       in progress is abandoned without a response.
     - The port samples requests again by the fifth ``aclk`` edge after the
       later of ``aresetn`` and ``rst_n`` rising.
   * - ``trst_n``
     - The TAP is held in Test-Logic-Reset.
     - The TAP follows ``tap_tms`` from the first ``tck`` edge after
       ``trst_n`` rises.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one register,
bank, SRAM or bit, or says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A commit and a source read need one bank (or one uniform SRAM) in one
       cycle
     - The commit is granted. The read waits a cycle and that cycle counts in
       ``CONFLICTS``.
   * - Two entries need one bank
     - The oldest entry is granted, and within it the lowest source number.
       The cycle counts in ``CONFLICTS``.
   * - Two used sources of one instruction in one bank
     - Read in two cycles, ``s0`` before ``s1`` before ``s2``. Each refused
       cycle counts in ``CONFLICTS``. A flagged and an unflagged source of one
       bank use different SRAMs (uniform and vector) and do not meet.
   * - One register named as two sources
     - Read twice, as for two sources in one bank.
   * - Two writes to one register's flag
     - Cannot meet. One commit is made a cycle, BIST clears the flags only with
       nothing in flight, and a core reset clears them.
   * - A flag read and a commit to the same register
     - Cannot meet while the scheduler keeps its hazard rule.
   * - A lane result and a scalar result in one cycle
     - Both are kept. They use different slots, and commits stay in dispatch order.
   * - An AXI write to a counter and that counter's event in one cycle
     - The write wins and the event is lost. Bytes with a low strobe keep the
       value from before that edge.
   * - An AXI write of 1 to an ``ERROR`` bit and a new error in one cycle
     - The error wins and the bit stays set.
   * - An AXI read and an AXI write at once
     - Both channels proceed independently. A read of a register on the edge it
       is written returns the old value or the new one, and the order is free.
   * - A lane result with no instruction waiting for one
     - Dropped. ``ERROR`` bit 0 is set.
   * - A lane result mask with lanes outside the dispatched mask
     - Those lanes are masked off and the rest is written. ``ERROR`` bit 1 is
       set.
   * - An instruction with an all-zero mask
     - Dispatched to the lanes, never uniform. It writes nothing, leaves the
       flag unchanged and is retired. The lanes return a result for it as for
       any other.
   * - An instruction offered while BIST runs
     - Not taken. ``sched_ready`` is low from the start request until done is
       set. Instructions taken before the start request complete and retire
       before BIST begins.
   * - A start bit that rises during a core reset
     - Starts nothing, and neither does a start bit left set through a reset.
   * - A TAP capture of ``BIST_STATUS`` during a core reset
     - A capture while ``rst_n`` is low returns an undefined word. Every later
       capture is valid, and reads done 0 and no fails until BIST runs again.
   * - An AXI write that reaches the core during a core reset
     - Lost, and answered OKAY. A write to ``CTRL`` is never lost.
   * - A lane result during a core reset
     - Dropped, without setting ``ERROR``.

Run 1: first placement of the full-size netlist
===============================================

The first full-size netlist (all RTL units, ``LANES`` = 16, 20 SRAMs) went through
synthesis, the floorplan, the scan flop swap and placement at the slow corner
with ideal clocks, 5% derates and 22 ps of setup uncertainty.

============================== =====================
Figure                         Value
============================== =====================
synthesized cells              111,290 (25,420 registers)
cell and SRAM area             39,976 um2 (23,876 of it SRAM)
SLVT share                     5.2%
die                            476.28 x 158.76 um
utilization after placement    60.2%
setup WNS / TNS (SS)           -129 ps / -32.5 ns
hold violations (FF, ideal)    181
============================== =====================

The worst path ran from the collector's head pointer through the age compare and
the bank arbitration, then across the block to the enable of the farthest lane
group's SRAM::

  u_collector.head[1]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_SL)        63.24
  _137100_/Y (XNOR2x1_ASAP7_75t_SL)                             154.42
  _193968_/Y (AND5x1_ASAP7_75t_SL)                              376.42
  load_slew22571/Y (BUFx3_ASAP7_75t_L)                          514.62
  _194442_/Y (AO32x1_ASAP7_75t_SL)                              792.30
  g_group[3].u_group.g_bank[0].u_sram.g_256x128.u_ram/ce_in     797.63
  data required time                                            668.70
  slack (VIOLATED)                                             -128.93

About 376 ps of arbitration logic is followed by 400 ps of buffers and wire,
which is the case that the design review predicted for the arbitrate stage. The
other groups of failing paths were:

========================================================= ========= ===============================
Path                                                       Slack     Cause
========================================================= ========= ===============================
collector head and requests to SRAM address and enable     -129 ps   arbitration drives the pins
uniform SRAM read data to vector SRAM write data           -96 ps    scalar broadcast not registered
result load pointer to commit data                         -89 ps    slot read mux and wire
``sched_ready``                                            -88 ps    combinational from the collector
``lane_op_ready`` to the dispatch and port enables         -84 ps    about 6,000 flop enables
BIST expected data to the 20 comparators                   -150 ps   one register, 20 loads
commit bank to the 16 SRAM write multiplexers              -160 ps   one register, 16 loads
========================================================= ========= ===============================

(The last two were seen on an earlier snapshot of the same RTL.) Synthesis had
also merged the reset bypass multiplexer into the logic behind it, so that the raw
reset port reached the flags and counters in functional mode although case
analysis holds ``scan_mode`` at 0.

Fixes that followed, all in the RTL:

* the spare cycle of the six-cycle operand latency goes into the arbitrate
  stage: grants are registered in each lane group and the uniform bank, and the
  SRAM address is decoded beside the macros from each group's copy of the rows;
* ``sched_ready`` comes from a register behind a two-entry allocation queue, and
  the AXI ready outputs come straight from flops;
* the BIST controls get one register stage in every collar;
* the reset bypass multiplexer is one kit cell behind a wrapper;
* the commit bank and controls are registered in each group with the grants.

The scalar broadcast into the write data, the commit data and ``lane_op_ready``
were left for placement of the changed RTL to show again (run 2).

Not checked in this run: the clock tree, routing, and hold with a real tree (the
181 hold violations are with ideal clocks, before any repair).

Run 2: placement after registering the arbitration grants
=========================================================

The RTL of run 1 was changed as its record says: grants registered beside the
SRAMs (operand latency six cycles), ``sched_ready`` and the AXI readies from
flops, the reset bypass as one kit cell, and a register stage on the BIST
controls in every collar. Synthesis, floorplan and placement were then run as in
run 1, without clock-gate inference.

================================== ============== ==============
Figure                             Run 1          Run 2
================================== ============== ==============
synthesized cells                  111,290        120,444
cell and SRAM area                 39,976 um2     40,408 um2
setup WNS (SS, ideal clocks)       -129 ps        -95 ps
setup TNS                          -32.5 ns       -7.6 ns
hold violations (FF, ideal)        181            128
================================== ============== ==============

The arbitration path is gone from the list. The endpoint groups that still
fail, from the 400 worst paths::

      2    -94.8 g_group[*].u_group.g_bank[*].u_sram.bist_fail/D
    255    -91.6 g_group[*].u_group.g_bank[*].u_sram.g_NxN.u_ram/wd_in[*]
      9    -54.9 g_group[*].u_group.g_bank[*].u_sram.g_NxN.u_ram/addr_in[*]
     30    -40.7 g_group[*].u_group.detect_or[*]/D
     17    -33.2 u_scalar.part_N[*]/D
     15    -32.0 u_collector.spare_source[*]/D
     32    -12.1 u_collector.entry_target[*]/D

The read compare in each collar follows the SRAM's 240 ps clock-to-output with a
128-bit reduction. The SRAM write data still reaches the macros from the
uniform bank's read data through the flagged merge in one cycle. The detector's
first stage starts at the collector's head pointer, and ``sched_valid`` fans out
to 26 enables of the allocation queue. These went to the next RTL round.

Synthesis with clock-gate inference for enables of 32 bits or more was tried on
the same RTL: 82,719 cells and 37,453 um2 against 120,444 cells and 40,408 um2,
with its layout estimate met, so the flow now infers those gates. The count
matters beyond area, since the sign-off command fits about 110,000 cells on this
machine.

Run 3: placement with every SRAM input registered beside its macro
==================================================================

The third RTL round answered the failing groups of run 2: each SRAM's address,
enable, lane selects and write word come from flops next to it, the collar's
read compare takes two stages, each group has its own copy of the head pointer
for the entry multiplexer and the detector, the allocation queue loads its data
without ``sched_valid``, source banks are decoded on entry and the multiplier
stages are rebalanced. Synthesis now infers clock gates for enables of 32 bits
or more, and ``scan_in`` is timed at the shift period.

================================== ============== ==============
Figure                             Run 2          Run 3
================================== ============== ==============
synthesized cells                  120,444        83,204
cell and SRAM area                 40,408 um2     37,627 um2
SLVT share (synthesis)             3.3%           1.7%
utilization after placement        60.2%          60.0%
setup WNS (SS, ideal clocks)       -95 ps         +10.9 ps
setup TNS                          -7.6 ns        0
hold violations (FF, ideal)        128            119
================================== ============== ==============

The placement report gives ``clk period_min = 729.76`` against 740.7 ps. The
early sign-off run on this placed design passed lock, taps, exceptions,
constrained and sdc in every mode and corner::

  PASS  placement    2 of 2 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  33 of 33 items passed
  PASS  sdc          40 of 40 items passed

This met the trial-netlist target (placed WNS no worse than -37 ps) with margin,
so the design went on through the clock tree and routing (run 4).

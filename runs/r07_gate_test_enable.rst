Run 7: clock gates open in shift
================================

The first gate-level shift simulation (``make scan-flush``) on the run 6 layout
read X at every ``scan_out`` for the whole run:

.. code-block:: text

   scan-flush FAIL: 0 of 16 chains, 1687 to 1688 cycles, 0 mismatches in 0 bits, 16 chains wrong

Synthesis infers 648 clock gates from register enables and ties their test
enable (SE) low. The 27 gates written in the RTL take ``scan_en`` as the
specification asks, but behind the inferred ones sit 20,565 of the 27,000 scan
flops, and in shift their clock followed the functional enable, which was 0 or
X. Static timing, the equivalence proof (which holds ``scan_en`` at 0) and the
chain trace all passed, because none of them shifts. The bench's scan run
tests the scan-mode SRAM bypass with ``scan_en`` low.

The scan swap after the floorplan now moves the SE pin of every gate whose test
enable is tied low to ``scan_en``, and removes tie cells left without a load. The
scan check (``make scan``) traces each gate's SE through buffers and inverters
and fails unless it reaches ``scan_en``; on the run 6 layout it failed with 648
gates, and on this one it passes with 675 of 675. The shift then passes:

.. code-block:: text

   scan-flush PASS: 16 of 16 chains, 1687 to 1688 cycles, 0 mismatches in 59400 bits, no x after flush

=============================================== ================== ==================
Figure                                          Run 6              Run 7
=============================================== ================== ==================
clock gates that open with ``scan_en``          27 of 675          675 of 675
scan flush                                      0 of 16 chains     16 of 16 chains
setup WNS, SS (flow / sign-off)                 +22.2 / +27.5 ps   +11.2 / +16.2 ps
hold WNS, FF (flow / sign-off)                  +8.8 / +6.8 ps     +3.4 / +6.3 ps
sign-off slack and electrical                   84 of 84, 25 of 25 84 of 84, 25 of 25
global route, tracks over derated capacity      1,383              1,116
router violations                               0                  0
standard cells (no fill, taps)                  not counted        122,529
hold buffers                                    24,992             26,308
``clk`` skew, SS                                not measured       43.8 ps
``aclk`` against its ``clk`` partners           +7.8 SS, -12.8 FF  +16.3 SS, -8.0 FF
=============================================== ================== ==================

The sign-off figures of both columns come from partial runs (slack with
electrical). The other own checks pass on this layout: unknown control outputs
after reset (``make xcheck``, none on the RTL or the netlist), BIST through the
TAP with a stuck cell planted in each SRAM in turn (``make bist-netlist``, 21 of
21 cases, each fault reported on its own macro alone) and idle power
(``make idle-power``, 5.15 mW against 93.02 mW at full load, 5.5%).

About 20,000 of the hold buffers sit on scan paths (QN to SI). Of the 14,829
scan inputs that have at least one, 14,741 take their data from a flop behind
another clock gate, whose branch of the tree arrives at a different time; only
88 come from a flop of the same gate. The stitch orders flops by place alone, so
a chain changes subtree at most steps. Stitching each gate's flops in a row
should remove most of these buffers (run 8).

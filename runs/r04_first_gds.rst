Run 4: first pass to GDS and the first whole sign-off run
=========================================================

Commit efdeb17 was taken through the clock tree, global and detailed routing,
fill and the GDS, and the sign-off command was run whole on the result.

The clock tree keeps the RTL's gates high in the tree. Each SRAM pair's gate
sits at the pair's clock pins, and the SRAM clocks lead the register tree by
52 to 74 ps at SS (36 to 49 ps at FF). The first tree built with stock settings
clocked the SRAMs 150 to 390 ps late, because the gate cells drove about 50 fF
and long wires, which is why the gates were moved to the pins. Hold repair at
both corners added about 21,000 buffers, 13,800 of them on scan-input paths
between different clock subtrees.

================================== ================
Figure                             Run 4
================================== ================
standard cells (no fill, taps)     123,437
utilization                        64%
global route                       425 tracks over the derated capacity,
                                   setup +7.0 ps
detailed route                     14,074 violations to 0 in 5 iterations
setup WNS, SS / FF (flow)          +18.0 / +189.6 ps
hold WNS, SS / FF (flow)           +4.3 / -4.1 ps
clock skew at ``clk`` (SS)         41 ps, mean arrival 377 ps
port register groups               -19.5 to +8.4 ps of the mean (window 37 ps)
SLVT share                         4.6%
scan chains                        16 of 1,684 to 1,685 flops, one lockup latch
equivalence (final vs RTL)         proved in 38 s
================================== ================

The sign-off run passed lock, design, bench, coverage, size, placement, grid,
equiv, rtl, lvs, macros, parasitics, corners and routing. It failed:

* ``structure``: the lockup latch and two constant outputs (``axi_bresp[0]``,
  ``axi_rresp[0]``, which are 0 for both OKAY and SLVERR) were not listed. Both
  are now listed with their reasons.
* ``crossings``: no ``[[crossing]]`` entries yet. The BIST start and done
  synchronizers, both reset synchronizers, the fail bits captured by the TAP
  after the synchronized done, and ``trst_n`` on the TAP's flops are now listed.
* ``gatesim`` on the final netlist, ``power`` and ``ir``: the bench checked that
  ``scan_out`` is low, which holds only in the RTL. The check was removed.
* ``electrical``: ``lane_res_mask[2]`` and ``sched_valid`` reach logic without an
  input buffer, and ``slack``: hold at FF misses by 6.5 ps on
  ``lane_res_mask[2]`` to ``u_result.result_mask[2]``. A repair step after
  placement removed those port buffers.

Not run in this pass: IR drop and power (the workload failed first), and the
checks that follow them.

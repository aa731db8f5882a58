Run 8: scan chains stitched by clock subtree
============================================

Run 7 carried 26,308 hold buffers in 122,529 standard cells. About 20,000 of
them sat on scan paths, and 14,741 of the 14,829 scan inputs that had one took
their data from a flop behind another clock gate. The gates sit high in the
tree, so two branches arrive up to 40 ps apart, and a QN to SI path between them
needs buffers at the fast corner.

The stitch after global placement now keeps the flops of one clock gate (or of
the ungated root) together. It ranks every place on the same serpentine over 16
strips as before, orders each gate's flops by that rank, and orders the gates by
the rank of their flops' centre (670 subtrees of ``clk`` and 3 of ``aclk``). The
chains are cut to equal lengths as before, so one chain still passes from ``clk``
to ``aclk`` through the one lockup latch.

A trial at six threads and the project's build at eight gave the same layout.

=============================================== ================== ==================
Figure                                          Run 7              Run 8
=============================================== ================== ==================
standard cells (no fill, taps)                  122,529            103,436
hold buffers                                    26,308             6,216
utilization after routing                       63.8%              61.5%
global route, tracks over derated capacity      1,116              705
router violations                               0                  0
setup WNS, SS (flow)                            +11.2 ps           +11.5 ps
hold WNS, FF (flow)                             +3.4 ps            +9.7 ps
``clk`` insertion (mean) and skew, SS           378.2, 43.8 ps     335.0, 47.5 ps
port groups, SS                                 -16.6 to +18.2 ps  -17.7 to +13.0 ps
``aclk`` against its ``clk`` partners           +16.3 SS, -8.0 FF  +13.7 SS, -14.3 FF
SLVT share                                      3.7%               4.4%
standard-cell power, workload / idle            93.02 / 5.15 mW    89.24 / 4.77 mW
IR estimate, worst of eight alignments          not run            1.80% (VDD, (25, 0) um)
=============================================== ================== ==================

Own checks on this layout, all passing: floorplan and placement (13 of 13),
clock tree, cell mix, scan chains (675 of 675 gates open with ``scan_en``), port
buffers, equivalence of the final netlist with the RTL (24 s), shift through all
16 chains, no unknown control output after reset, BIST with a planted fault in
each SRAM (21 of 21), idle power (5.3% of full load) and the hand-off views (12
of 12).

Whole sign-off run
------------------

The sign-off command ran whole on this layout with the configuration of commit
b567dab (``signoff run signoff/salu.toml -j 4 --record``, 66 minutes) and ended
in SIGNOFF PASS. Its figures are recorded in ``runs/signoff.csv``. Lines from
its report:

.. code-block:: text

   PASS  slack        84 of 84 items passed
   PASS  electrical   25 of 25 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 130 points of power.sources; VSS at the 133 points of power.sources
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... power_mw=222.77 period_ns=0.7407 setup_slack_ns=0.020794 hold_slack_ns=0.008862 ...
   SIGNOFF PASS salu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================================= =====================================
Figure (sign-off)                             Run 8
============================================= =====================================
setup WNS, every mode and corner              +20.8 ps
hold WNS, every mode and corner               +8.9 ps
power at the workload (SRAMs assumed)         222.8 mW, 134.4 mW of it SRAMs
IR drop, bumps at the estimate's worst        2.05% (14.3 mV) against 2.4%
alignment
mutants killed, all and control               93.3%, 90.0%
wire length                                   1.31 m
============================================= =====================================

``make signoff`` then ran once on commit 1a09d19, on the same layout with the
bench's resets run starting from a random state: the sign-off command ended in
SIGNOFF PASS with 29 checks (``record``, 22 of 22 figures within 2% of
``runs/signoff.csv``, among them), and every own check passed after it, ending
with ``exit 0``.

Four mutants survive the bench: 3, 97 and 108 leave an SRAM pair's clock gate
always open, and 0 takes the reset off the BIST registers of uniform bank 0's
collar. An always-open gate gives extra clock edges only in cycles where no
register behind it changes, so only clock power moves. Mutant 0 can change at
most one row of uniform bank 0, and only when a core reset cuts into a running
BIST, and the register file's contents are undefined after a core reset. A
scratch build that ran the original RTL beside copies with these changes through
all twelve bench runs found no output that differed. The check's own proofs of
equivalence for these four ran out of time, so they stay counted as survivors.

Sign-off judged the IR drop at one alignment of the bumps, the one that the
estimate found worst. Its figure is 0.25 points above the estimate's, and the
other alignments were not run through sign-off, so the margin to the limit
(0.35 points) is the only guard for them. Power and IR drop rest on the SRAMs'
assumed power and are estimates.

Run 14: TAP update edge, BIST status after a core reset, and scan_en timed in shift
===================================================================================

Run 14 lays out three changes together, as a new run from synthesis: two in the
TAP (commit 4706bcd) and one in the constraints (commit 52bbfd4). The flow,
floorplan, grid and hooks are run 13's.

BIST status after a short core reset
------------------------------------

The specification makes a ``BIST_STATUS`` capture after a core reset read done 0
and no fails. The TAP took done through two ``tck`` flops without a reset, and
gated the fail bits, which come straight from the core, with that copy. A core
reset clears done and the fail bits on its first ``clk`` edge, but the copy fell
only on the second rising ``tck`` edge after that, and the minimum reset of 40
``clk`` cycles (29.6 ns) is shorter than two ``tck`` periods at any allowed
``tck``. A capture 4 to 6 ``clk`` cycles after such a reset read 0x000001, also
after a failing BIST.

Both flops now clear asynchronously with ``rst_n`` (``salu_sync_clear``). Their
input is 0 from the reset's first ``clk`` edge on, so the release needs no
synchronizer. The sign-off configuration lists the two flops under the core
reset's crossing entry.

The start bit's update edge
---------------------------

The start bit and the instruction register loaded on the rising edge that leaves
Update-DR and Update-IR, half a ``tck`` period after the falling edge that IEEE
1149.1 gives. A start bit updated 10 ns before a core release at ``tck`` 40 ns
rose after the release, so BIST started, although the specification says that a
start bit that rises during a core reset starts nothing. A ``trst_n`` 9 ns after
the falling edge at ``tck`` 20 ns cleared the bit before it rose, so BIST never
started although the bit had stood at 1 for 12 ``clk`` cycles. Both registers
now load on the falling edge.

scan_en in shift mode
---------------------

Shift mode held ``scan_en`` at 1 by case analysis and the other modes held it at
0, so no sign-off mode timed the scan enable tree to the 27,000 scan flops and
648 clock gates, and the hand-off shift SDC carried the same hold. Shift mode
now holds ``scan_mode`` alone and times ``scan_en`` with 40% of the 10 ns period
outside. The flow's constraints give it the same 4 ns outside over their
13-cycle multicycle, which leaves the tree 5.6 ns, a little under the 6 ns of
shift mode.

With ``scan_en`` free, the crossings search in shift mode follows the scan-mode
reset bypass from ``rst_n`` and ``aresetn`` to every flop (2,056 crossings). A
shift-mode entry lists both resets as static, because the tester holds them high
while shifting.

Tests
-----

The bench gained a case for each change, and each fails on the RTL of commit
0bbe6e4 and passes on the new one:

=========================================== ============ =====================================
Case                                        Run          Before the change
=========================================== ============ =====================================
``BIST_STATUS`` 4 to 6 ``clk`` cycles after  ``bist``     0x000001 at ``tck`` 20 and 60 ns
a 40-cycle core reset, passing BIST
the same after a failing BIST (stuck cell    ``tap``      0x000001, read as a BIST that passed
in bank 1, group 2)
start bit updated 10 ns before a core        ``resets``   ``sched_ready`` sampled low at 36 of
release, ``tck`` 40 ns                                    47 edges, a whole BIST run
``trst_n`` 9 ns after the update, ``tck``    ``resets``   BIST never started
20 ns
``sched_ready`` low from the 4th or 5th      ``bist``,    still high 13 or 14 edges after the
``clk`` edge after the update                ``tap``,     update, since the bit rose half a
                                             ``resets``   period later
=========================================== ============ =====================================

A ``trst_n`` before the falling edge starts nothing, before and after. With the
update on the falling edge, ``sched_ready`` was sampled low from exactly the
fourth edge at every phase that the bench tried. The simulator has no setup
window, so it never shows the fifth. The twelve runs now take 207,186 ``clk``
cycles instead of 176,800.

Layout
------

The netlist changed with the RTL and with the flow's budget on ``scan_en``, so
placement and everything after it differ from run 13. Synthesis gave 86,452
cells (run 13: 86,556).

========================================= ================== ==================
Figure                                    Run 13             Run 14
========================================= ================== ==================
synthesized cells                         86,556             86,452
tracks over the derated capacity, after   1                  1
the repairs of global routing
after the hook                            0                  0 (two rounds, one
                                                             net each)
setup after global routing, SS (flow)     +17.7 ps           +10.3 ps
setup after detailed routing, SS (flow)   +24.0 ps           -12.7 ps
post-route ECO                            141 cells added,   150 cells added,
                                          239 nets rerouted  14 resized, 292
                                                             nets rerouted
setup WNS, SS (flow, final)               +24.0 ps           +12.9 ps
hold WNS, FF (flow, final)                +9.6 ps            +9.7 ps
standard cells without fill               105,264            106,948
hold buffers                              2,830              4,134
========================================= ================== ==================

The ECO took setup from -12.7 ps after detailed routing to +12.9 ps. Hold
buffers grew by 1,304. The repair after global routing found 347 ends under its
margin (run 13: 74) and inserted 2,014 buffers (run 13: 737), and 1,170 of all
the hold buffers sit on lane outputs, as in run 11 (its record). We did not trace
why more ends fall under the margin after this placement.

=========================== ============ ============
Class                       Run 13       Run 14
=========================== ============ ============
input ports (lane)          1,181        1,231
output ports (lane)         0            1,170
functional D within clk     867          946
scan shift within a subtree 205          246
aclk to clk                 88           145
input ports (axi)           122          122
input ports (sched)         179          121
scan shift across subtrees  115          118
into SRAM pins              21           20
scan chain ends             3            8
scan enable and mode        1            6
clk to aclk                 48           1
total                       2,830        4,134
=========================== ============ ============

The clock trees after routing, from ``make clocks``:

======================================== ======================== ========================
Figure                                   Run 13                   Run 14
======================================== ======================== ========================
``clk`` mean insertion, SS / TT / FF     389.6 / 288.0 / 231.3 ps 379.1 / 279.9 / 224.9 ps
``clk`` skew, SS / TT / FF               38.0 / 30.3 / 28.2 ps    42.1 / 39.8 / 39.8 ps
clock slew, SS / TT / FF                 32.5 / 24.2 / 20.5 ps    33.2 / 24.8 / 21.4 ps
``aclk`` against its 147 ``clk``         +21.0 SS, -7.6 FF        +7.2 SS, -14.8 FF
partners
delay cells at the ``aclk`` port         18                       16
port groups, SS                          -17.2 to +11.6 ps        -13.8 to +9.7 ps
======================================== ======================== ========================

On the tree stage's estimate the offset was -2.7 ps at SS and -22.3 ps at FF.
Extracted, the ``clk`` partners arrive 9.1 ps earlier at SS and 7.1 ps at FF,
as in run 13, and the 16 delay cells stay where they were (plan, ``aclk``,
``tck`` and scan).

scan_en in shift mode
---------------------

Sign-off's shift mode now times ``scan_en`` to every scan flop's ``SE`` and
every clock gate's test enable, 55,350 checks at each corner. On the layout
above, before the sign-off run (``--only slack`` with the other timing checks,
which passed 84 of 84 slack items):

====== ================================================ =========================================
Corner Worst setup from ``scan_en``                     Worst hold from ``scan_en``
====== ================================================ =========================================
SS     +4,944 ps, ``g_group[0].u_group.sram_old[4]``    +82 ps, ``u_axi.reg_wstrb[3]``
TT     +5,211 ps, ``g_group[0]...u_gate_sram.u_icg``    +57 ps, ``u_counters.counts[79]``
FF     +5,355 ps, ``g_group[0]...u_gate_sram.u_icg``    +40 ps, ``u_counters.counts[79]``
====== ================================================ =========================================

No path from ``scan_en`` needed an exception, and none came near its limit.

Worst paths
-----------

``make paths`` on the same layout gives the worst setup paths at SS and hold
paths at FF of each mode. Capture and bist share func's setup paths, all four
modes share the hold paths, and shift's setup paths are nanoseconds from their
limit:

.. code-block:: text

   func  slow setup  12.9  launch 416.1 data 625.3 capture 1095.0  u_axi.reg_wstrb[0] -> u_counters.error[1]/D
   func  slow setup  18.0  launch 416.8 data 617.0 capture 1092.4  u_axi.reg_addr[8] -> u_counters.counts[12]/D
   func  slow setup  20.3  launch 416.8 data 608.4 capture 1093.1  u_axi.reg_addr[8] -> u_counters.counts[24]/D
   func  fast hold    9.7  launch 216.6 data  27.9 capture  250.4  g_group[2]...g_bank[1].u_sram.bypass[99] -> ...
   func  fast hold    9.8  launch 210.2 data  28.4 capture  243.2  g_group[1]...g_bank[2].u_sram.bypass[92] -> ...

In run 13 the scheduler's input ``sched_warp`` limited setup (+24.3 ps). Here the
AXI port's register writes into the core's counters and error bits do, which
cross from ``aclk`` to ``clk`` and launch on ``aclk`` registers that arrive
7.2 ps after their ``clk`` partners at SS. Hold is again the ECO's margin on
shift paths between the collars of neighbouring SRAMs.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on a clean clone of commit
6b39e89 with an empty build folder and HOME. Its first attempt, from 17:06,
built the layout in under 5 minutes and was killed for memory 21 minutes into
the sign-off command, while two other sign-off runs shared the machine (a probe of
the timing checks on the same layout and ``.ci/run`` on another clone). The
second attempt, from 17:38 to 19:00 alone but for the last minutes of that
``.ci/run``, found the layout up to date, and the command ended in SIGNOFF PASS
after 68 minutes. Every own check after it passed. The final DEF is the same in
this build, in the trial build of commit 52bbfd4 and in the ``.ci/run`` build
(checksum 732e3a52).

.. code-block:: text

   PASS  crossings    14 of 14 items passed, 215 s
   PASS  rtl          7 of 7 items passed, 817 s
   PASS  bench        17 of 17 items passed, 1108 s
   PASS  coverage     3 of 3 items passed, 1183 s
   PASS  slack        84 of 84 items passed, 1393 s
   PASS  ir           2 of 2 items passed, 1733 s
   PASS  gatesim      24 of 24 items passed, 2165 s
   PASS  drc          3 of 3 items passed, 3527 s
   PASS  mutants      2 of 2 items passed, 3793 s
   PASS  clocks       44 of 44 items passed, 4104 s
   PASS  sdc          40 of 40 items passed, 4106 s
   SIGNOFF PASS salu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

========================================= ================================ ================================
Sign-off figure                           Run 13                           Run 14
========================================= ================================ ================================
worst setup, every mode and corner        +29.7 ps                         +29.3 ps
worst hold                                +9.4 ps                          +9.6 ps
timed endpoints                           234,757                          262,438
exceptions                                25                               24
IR drop at the judged alignment           1.83% on VDD, (75, 25) um        1.84% on VDD, (75, 25) um
power at the workload (estimate)          224.4 mW                         223.9 mW
cell area                                 18,507 um2                       18,568 um2
wire length                               1.385 m                          1.377 m
mutants, all and control                  27 of 30, 19 of 20               27 of 30, 19 of 20
coverage, lines and branches              99.5%, 93.9%                     99.7%, 96.0%
========================================= ================================ ================================

The timed endpoints grew by 27,681, the scan enables that shift mode now times,
and the exceptions fell by one, the case analysis on ``scan_en`` in shift. The
same four mutants survive as in run 13 (numbers 0, 3, 17 and 99). The lines
that the bench leaves uncovered are two states' arcs of the TAP state machine
(``rtl/salu_tap.sv``, lines 66 and 67). Sign-off's rtl check again leaves the
next state of ``u_scalar.part_row[31]`` to 64 random runs of 20,000 cycles
without a difference ("not a full proof: 1 of 85178 compare points rest on
20000 random cycles"). The DRC deck ran on the 151 of the die's 752 windows that
the command samples. The IR check judged the alignment in ``signoff/bumps.toml``
alone, the worst of eight in run 13, and ``make ir-alignments`` was not run on
this layout.

The own checks read:

.. code-block:: text

   13 passed, 0 failed                                        (make check)
   eqcheck exit 0 after 24 s                                  (make equiv)
   clock report: pass                                         (make clocks)
   PASS SLVT share 7.0%, limit 28%                            (make cells)
   PASS scan chains: 0 faults                                 (make scan)
   PASS port buffers: 0 ports without their own buffer        (make ports)
   scan-flush PASS: 16 of 16 chains, 1687 to 1688 cycles, 0 mismatches in 59400 bits, no x after flush
   xcheck PASS: rtl and netlist
   bist_faults PASS: 21 of 21 cases, every planted fault reported on its own macro alone (57 s)
   idle_power PASS: idle 5.40 mW, full load 92.81 mW, ratio 5.8% (limit 15%)
   views PASS: 12 of 12 checks, against 2305 ports and 110070 nets
   scan_fault_coverage: 86.79% fault coverage, 96.90% test coverage, 696871 of 802946 faults detected PASS

The hand-off shift SDC now holds ``scan_mode`` alone and gives ``scan_en``
4,000 ps outside, as shift mode does. ``runs/signoff.csv`` holds the recorded
figures of this run.

``.ci/run`` ran on a clean clone of commit 6b39e89 with an empty HOME and
``CI_THREADS=6``, from 17:06 to 17:41 beside the sign-off runs above, and
passed 13 of 13 steps. After the release it ran again on a clean clone of
commit 03f345d at its default thread count, alone, from 20:20 to 20:47, passed
13 of 13 steps and gave the same final DEF.

Not done
--------

- The eight bump alignments were not judged again on this layout, so the claim
  that the grid holds at every alignment rests on run 13, whose grid is the same
  and whose placement is not.
- The growth of the hold buffers and their return to the lane outputs were not
  traced.
- Only the 151 sampled windows of the DRC deck were checked on this layout.

Run 9: scan at the SRAM pins, a grid that leaves M4 free, and the post-route ECO
================================================================================

Run 9 is the layout of the frozen outline after the one RTL change since the
freeze. It closes four items left by run 8: scan did not reach the gates between
the SRAM collars' capture point and the macros, global routing ended 705 tracks
over the derated capacity, 6,216 hold buffers made up 6% of the cells, and the
flow had no ECO stage.

SRAM collars in scan
--------------------

Run 8's fault coverage blocked 47,752 stuck-at faults in the collars, because
the scan bypass captured the collar's inputs ahead of the BIST multiplexers and
the merge, and the compare read an idle macro. The bypass now captures what the
macro's pins would see (enables and address after the BIST multiplexers, the
write word after the merge) and, in scan mode, feeds the merge's old lanes and
the compare (commit 46c67a7, specification section Scan). The read path keeps
its one multiplexer, and synthesis grew from 83,204 to 86,556 cells.

``make fault-coverage`` on the run 9 netlist (796,324 stuck-at faults of
105,903 cells, in the scan capture cycle at SS functions) reads a test coverage
of 96.81% (run 8: 91.31%) and a fault coverage of 86.80% (run 8: 81.51%). Faults
blocked by an SRAM fell from 60,375 to 22,707. What stays undetected, by class:

================================================ ========== ==============================================
Class                                            Faults     Reason
================================================ ========== ==============================================
tied by the capture constants                    41,924     ``scan_mode`` high and ``scan_en`` low hold the
                                                            functional side of every scan and reset
                                                            multiplexer and the macros' enables
proved untestable, pins sharing a net in a cell  38,810     both inputs of a cell on one net
proved untestable, other                         1,604      redundant or unused logic (SAT proof)
blocked by an SRAM or a non-scan flop            22,707     the macros' read data (12,955 in the collars,
                                                            left to BIST), logic fed only from it, and the
                                                            TAP and reset synchronizers, which are not
                                                            scanned
aborted or undetected                            71         neither the 131,072 random patterns nor SAT
                                                            settled them in its budget
================================================ ========== ==============================================

The bench's scan run checks every collar against the specification's formula
on every scan-mode edge (3,876 merges, 30,456 writes and 51,200 BIST accesses in
scan mode), through probes that only the own bench build binds.

Global routing
--------------

In run 8 the overflow sat above the SRAMs in the inner halves of groups 1 and 2
and at the centre, and 57 to 76% of the overflowing gcells lay in the columns of
the M5 straps, which hold 16% of the gcells. Each M5 strap met the M2 rails
through a via stack at every row, and the stacks' M4 pads cut M4's horizontal
tracks in every strap column. So the group-to-centre traffic met a narrow
column every 5.4 um.

The vertical straps over the cells moved to M3, on the M3 track grid, and meet
M6 only where the two cross; the SRAMs got M5 straps of their own. That took a
trial from 187 to 117 tracks and removed the columns from the congestion map.
Straps off the M3 track grid left 73 router violations (M2 shorts beside them);
on the grid the router finished clean. The placement target went from 60% to
50%, since the cells need 45% of the free area, and two screens keep the inner
parts of groups 1 and 2 at 45% during global placement. Together with the delay
cells below, global routing ends at 3 tracks over: single tracks in the row of
the M6 strap at y = 127 um (x = 104, 191 and 229 um), each with free tracks
physically. We did not get it to zero, and it stays listed as open.

.. code-block:: text

   run 8:  705 tracks over the derated capacity on 671 gcell edges (router log)
   run 9:  salu route: 3 tracks over the derated capacity, setup slack 6.5 ps

Later trials on the same netlist did not get below 3 tracks. Each ran with four
threads from the floorplan through detailed routing, except the one with more
router rounds and the two with layer ranges, which started from the clock tree
and stopped after global routing:

======================================================== ======== =============== =========
Trial                                                    Overflow Setup at GRT    DRT
======================================================== ======== =============== =========
run 9 as built                                           3        +6.5 ps         0
M6 straps 0.160 um wide instead of 0.288                 5        +14.8 ps        0
100 router rounds instead of 30                          3        +6.5 ps         -
screens at 70% (nominal) instead of 45%                  7        +1.2 ps         0
screens at 85% (nominal) instead of 45%                  7        +16.3 ps        2
3,830 nets over 40 um long held to M4 to M7              8        -3.3 ps         -
the same nets held to M5 to M7                           50       +1.5 ps         -
======================================================== ======== =============== =========

The narrower M6 straps tested whether the via stacks under the M6 strap rows
limit M4 there. The overflow left the strap row and moved to single edges
between y = 121 and 127 um, so the stacks alone are not the cause. With 30 or
100 rounds allowed, the router stopped after six, with free tracks on every
edge left over, and gave the same result.
A map of placed cell area in 10 um bins showed that the screens hold their
bands at 18 to 30% while the rest of the band above the SRAMs sits at 40 to
64%, so the screens act harder than their nominal 45%. Relaxing them put more
cells back into the bands and raised the overflow. The nets at the three edges
of run 9 run along one or two cell rows (y = 126.6 to 127.2 um): result slot and
detector registers of groups 0 and 1 and the repair buffers on their way to the
centre, placed in line with their sinks. Holding the long nets to the upper
layers, so that they pass over those rows, raised the overflow instead. We keep
run 9's settings, and the overflow stays open at 3 tracks.

Hold buffers
------------

``make hold-classes`` sorts every hold buffer by the worst hold path through it.
Hold repair could use only small buffers, because the platform's dont-use list
bars the HB delay cells along with the other fractional-drive cells; it now
frees them.

=========================== ============ ============ =============== ==============
Class                       Run 8        Run 9        Run 9 endpoints Run 9 skew p50
=========================== ============ ============ =============== ==============
input ports (lane)          2,542        1,630        522             +2.4 ps
output ports (lane)         1,992        88           42              +9.4 ps
functional D within clk     646          376          295             +2.8 ps
scan shift across subtrees  299          226          207             +1.0 ps
scan shift within a subtree 272          209          185             +1.6 ps
aclk to clk                 230          121          58              +10.8 ps
input ports (axi, sched)    192          321          128             -0.3, +4.7 ps
into SRAM pins              21           54           43              -28.0 ps
other                       22           56           30
total                       6,216        3,081
=========================== ============ ============ =============== ==============

The lane ports remain the largest class. Their cause is in the limits: the
minimum port delay is 0 against the mean clock arrival, and the port register's
clock path shares only the root with the reference register, so the 5% early and
late derates on some 220 ps of insertion at FF open about 35 ps that the data
path must cover. Scan shift between subtrees is down to 226 buffers since run 8's
stitch by subtree. We did not change the ``aclk`` tree. The flow balances it at
SS on the placement estimate (+2.3 ps there, with 17 delay buffers of BUFx2),
but after routing it sits +23.3 ps (SS) and -8.2 ps (FF) off the mean of its 147
``clk`` partners (run 8: +13.7 and -14.3). The two corners are 31.5 ps apart
because the delay buffers are all cell delay, while part of the
``clk`` tree's insertion is wire, which scales less between corners. Matching
that would take a delay line built like the tree; 121 buffers pad the crossing
paths in the meantime.

Post-route ECO
--------------

``flow/eco.tcl`` repairs setup, hold and limits on extracted parasitics at SS
and FF, routes the touched nets again and reports what it changed. It keeps
10 ps of setup and 5 ps of hold in hand, since sign-off's extraction has read
setup up to 10 ps and hold up to 1 ps off the flow's.

.. code-block:: text

   cells resized                   4
   cells added                   171
   nets rerouted                 314
   router violations               0
                              before    after
   slow setup (ps)              -6.7     20.5
   fast hold (ps)                1.4      9.3

Figures
-------

========================================== ================= =================
Figure                                     Run 8             Run 9
========================================== ================= =================
synthesized cells                          83,204            86,556
standard cells after layout (no fill)      103,436           105,903
hold buffers                               6,216             3,081
global route, tracks over derated capacity 705               3
router violations                          0                 0
setup WNS, SS (flow)                       +11.5 ps          +20.5 ps
hold WNS, FF (flow)                        +9.7 ps           +9.3 ps
``clk`` insertion (mean) and skew, SS      335.0, 47.5 ps    368.3, 43.3 ps
``clk`` insertion and skew, FF             206.4, 29.4 ps    219.6, 34.5 ps
``aclk`` against its ``clk`` partners      +13.7 SS, -14.3   +23.3 SS, -8.2 FF
                                           FF
clock slew, SS / TT / FF                   34.6 / 26.2 /     32.8 / 24.3 /
                                           22.4 ps           20.3 ps
port groups, SS                            -17.7 to +13.0 ps -21.4 to +14.3 ps
IR estimate, worst of eight alignments     1.80%             1.96%
IR drop, sign-off, worst of eight          2.05% (one run)   2.13% (VSS, (0, 0))
========================================== ================= =================

IR drop at every bump alignment
-------------------------------

``make ir-alignments`` ran sign-off's ir check on the run 9 layout at each of
the eight alignments of the bump array, each in a run of its own, with the
SRAMs' assumed power (estimates). All pass the limit of 2.4%. The worst is VSS
with the first VDD bump at (0, 0) um, and signoff/bumps.toml now holds that
alignment (run 8's sign-off judged (25, 0) um).

============== ================= =================
First VDD bump VDD drop          VSS drop
============== ================= =================
(0, 0) um      1.82% (12.7 mV)   2.13% (14.9 mV)
(0, 25) um     1.75% (12.2 mV)   2.09% (14.6 mV)
(25, 0) um     1.82% (12.7 mV)   2.04% (14.3 mV)
(25, 25) um    1.80% (12.6 mV)   2.07% (14.5 mV)
(50, 0) um     1.86% (13.1 mV)   1.82% (12.7 mV)
(50, 25) um    1.80% (12.6 mV)   1.92% (13.5 mV)
(75, 0) um     1.87% (13.1 mV)   2.13% (14.9 mV)
(75, 25) um    1.93% (13.5 mV)   2.12% (14.8 mV)
============== ================= =================

The estimate at the clock tree stage read 1.96% at its worst, (75, 25) um on
VDD, so it reads low by up to 0.2 points and ranks the alignments differently.
Moving the straps to M3 moved the worst point to VSS; run 8 read 2.05% on VDD.

Worst paths
-----------

``make paths`` gives the five worst setup paths at SS in func, capture and bist,
and the five worst hold paths at FF in every mode. The three modes share their
worst setup paths, and all four their worst hold paths.

.. code-block:: text

   func  slow setup 20.4  launch 388.7 data 662.7 capture 1068.6  u_scalar.part_row[32] -> u_scalar.out_result[24]/D
   func  slow setup 21.5  launch 388.7 data 669.9 capture 1070.1  u_scalar.part_row[32] -> u_scalar.out_result[31]/D
   func  slow setup 23.9  launch 408.9 data 484.8 capture  980.9  g_group[3].u_group.detect_and[22] -> u_scalar.u_clock_gate.u_icg/ENA
   func  slow setup 25.3  launch 388.7 data 654.5 capture 1070.3  u_scalar.part_row[32] -> u_scalar.out_result[22]/D
   func  slow setup 25.4  launch 396.2 data 615.1 capture 1077.1  lane_op_ready -> u_result.slot_count[4]/D
   func  fast hold   9.3  launch 199.1 data  52.0 capture  228.8  axi_wstrb[0] -> u_axi.reg_wstrb[0]/D
   func  fast hold  10.0  launch 199.9 data  28.6 capture  230.3  g_group[3]...u_sram.bypass[127] -> ...bypass[121]/SI
   func  fast hold  10.2  launch 212.9 data  29.6 capture  248.1  u_uniform_bank...bypass[18] -> ...g_bank[2]...bypass[18]/SI
   func  fast hold  10.5  launch 201.8 data  30.6 capture  235.5  g_group[0]...g_bank[0]...bypass[64] -> ...g_bank[1]...bypass[65]/SI
   func  fast hold  10.6  launch 207.5 data  29.5 capture  240.3  g_group[0]...g_bank[1]...bypass[12] -> ...g_bank[0]...bypass[18]/SI

The last stage of the scalar multiply limits setup: its partial-product rows
feed the final adder and the result register (660 to 670 ps of logic). The
detector's decision into the scalar datapath's clock gate follows, with the
gate's 53 ps setup, and then the lane port's ready into the result slot count.
Hold is limited by the ECO's 5 ps margin plus the flow's repair margin: the
AXI input paths, and shift paths between the collars' bypass registers of
neighbouring SRAMs, whose gated clocks differ by about 30 ps.

Tests
-----

Four mutants survived run 8's bench. The bench now counts the gated clock
edges of every SRAM pair while nothing is issued, which catches the three that
keep a pair's gate open (3, 97 and 108 of that draw), checks the collars' scan
path, and resets the core in the middle of BIST. The two white-box checks need
probes inside the design, which the sign-off command's bench may not have, so
they live in a file that only the own bench build (``make bench``) adds. With
the design's one change since run 8 the draw changed too. In the whole sign-off
run below, the mutant check on the sign-off bench read 90% of all (27 of 30
caught, one proved equivalent) and 95% of control (19 of 20), and named these
survivors:

* 3 and 99 keep an SRAM pair's clock gate open; ``make bench`` catches them,
  the sign-off bench can't see it at the ports.
* 0 takes the reset off the BIST input registers of one collar. A core reset
  opens every SRAM pair gate and clears ``bist_active`` on its first edge, so
  by the second edge those registers load zero; the mutant differs only within
  a reset, and we count it as equivalent at the ports.
* 17 holds the AXI reset bypass in its functional setting in scan mode. It
  differs only when the synchronizer's flop powers up at 1 while ``aresetn``
  is low in scan mode, and only for the first ``aclk`` edge.

The resets run now writes and reads back every SRAM after each reset. Against
a copy whose SRAM pair gates stay shut through a reset, it fails on 17 of 60
seeds, the same 17 as before. On the other 43 seeds no collar register is left
set after power-up, so that copy behaves exactly as the design does there; on
4 of them a stale register sits only in a pair whose first access reads an
undefined row. The check therefore catches the fault wherever it changes
anything seen at the ports.

Whole sign-off run
------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit cf84421
with an empty build folder and HOME. The layout came out identical to the
development build (the same route, ECO and final figures), and the sign-off
command ended in SIGNOFF PASS after 70 minutes; its figures are recorded in
``runs/signoff.csv``. The lock check had nothing to compare in the clone.

.. code-block:: text

   PASS  slack        84 of 84 items passed
   PASS  electrical   25 of 25 items passed
   PASS  clocks       44 of 44 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
           ir drop/VSS 2.131 % (at most 2.4), 14.9 mV at clkbuf_2_1__f__029247_ (337.878, 60.48)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
   figures: ... synth_cells=86556 die_area_um2=71806 power_mw=226.47 setup_slack_ns=0.024306 hold_slack_ns=0.009008 ...
   SIGNOFF PASS salu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

============================================= ================= =================
Figure (sign-off)                             Run 8             Run 9
============================================= ================= =================
setup WNS, every mode and corner              +20.8 ps          +24.3 ps
hold WNS, every mode and corner               +8.9 ps           +9.0 ps
power at the workload (SRAMs assumed)         222.8 mW          226.5 mW
IR drop, worst judged                         2.05%             2.13%
mutants killed, all and control               93.3%, 90.0%      90%, 95%
coverage, lines and branches                  99.2%, 93.5%      99.5%, 93.9%
die area against the goal of 71,806 um2       -                 71,806 um2
wire length                                   1.31 m            1.44 m
============================================= ================= =================

Not done
--------

Global routing keeps 3 tracks over the derated capacity. The ``aclk`` offset
was analysed but not changed.

The sign-off command's release run (``signoff run --release``) on the same build
was started after ``make signoff``. When work stopped it had passed size,
placement, structure, design, grid, crossings, coverage, equiv, lvs, bench,
macros, rtl, power, parasitics, electrical, slack, corners, ir, routing and
gatesim, and drc, mutants, the timing audits and the release bars had not
reported. It gave no verdict, so release 1.0 is not declared.

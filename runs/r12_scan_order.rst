Run 12: scan chains stitched in narrow strips
=============================================

Run 12 is run 11 with two changes to the flow. The scan stitch ranks the flops
on strips about two scan flops wide (172 strips of 2.70 um) instead of 16
strips of 29 um, and a hook after detailed routing moves apart the cells under
any violation that the router leaves. The netlist, floorplan, grid and global
placement are run 11's, since the chains are stitched after global placement.

Cause
-----

Run 11's last track over the derated capacity lay at x = 104.3 um, at the west
end of group 1, in the band above the SRAMs. We classified the global router's
guides on M2, M4 and M6 that cross the vertical line x = 104.6 um between y =
116 and 146 um by the net's driver. Of 1,119 crossings, 324 were scan
connections between result-slot flops, nets shorter than 40 um that ran east
and west. The stitch sorted the flops of each 29 um strip by their y only, so
two flops that follow each other in a chain lay anywhere across the strip's
width. From the placed flops, the chains' steps added up to 137.0 mm east-west
and 29.9 mm north-south, and every east-west step took a horizontal track in
the rows where horizontal tracks are scarce, while M5 and M7 carried a quarter
and a sixth of their capacity. The placer never sees the chains, because they
are stitched after global placement.

On strips two flops wide the steps add up to 48.7 mm east-west and 78.3 mm
north-south. Narrower strips shorten the east-west part little more and
lengthen the north-south part. Each clock gate's flops still follow each other,
and the order is still cut into chains of 1,687 or 1,688 flops with one lockup
latch.

Results
-------

==================================================== ================== ==================
Figure                                               Run 11             Run 12
==================================================== ================== ==================
global route, overflow of the first routes           62,570 tracks      57,547 tracks
global route, tracks over the derated capacity       1                  1
global route demand on M2, M4 and M6                 1,359,598          1,222,561
global route demand on M3, M5 and M7                 1,111,921          1,188,806
global route wire length                             1,693.8 mm         1,654.5 mm
guide crossings of x = 104.6 / 191 / 234 / 330 um,   1,119 / 849 /      904 / 802 /
y = 116 to 146 um                                    1,230 / 1,279      1,218 / 1,119
setup after global routing, SS (flow)                +17.9 ps           +20.8 ps
violations left by detailed routing                  0                  1, cleared by the hook
setup WNS, SS (flow, final)                          +24.6 ps           +25.7 ps
hold WNS, FF (flow, final)                           +10.0 ps           +9.6 ps
post-route ECO                                       117 cells added,   152 cells added,
                                                     215 nets rerouted  258 nets rerouted
==================================================== ================== ==================

The flow figures come from ``make signoff`` on a clean clone of commit a5ad040
(below); run 11's from its record. Demand is the router's final count of used
tracks on each layer.

The placer's random seed moves the last few tracks more than most changes do
(run 10 record), so we drew seeds 2 to 4 of run 12's settings as well, each
through global routing and detailed routing, before the hook existed:

============================== ======= ======= ======= =======
Figure                         Seed 1  Seed 2  Seed 3  Seed 4
============================== ======= ======= ======= =======
tracks over capacity, run 11   1       5       5       12
tracks over capacity, run 12   1       1       0       1
setup after global routing,    +20.8   +13.2   +1.6    +14.2
run 12 (ps)
router violations, run 12      1       0       0       0
============================== ======= ======= ======= =======

The flow keeps seed 1, as every run before it. Seed 3's draw has no track over
the derated capacity, but we did not take a seed for its overflow figure.

The last track
--------------

The edge of run 11 at x = 104 um is gone. The one edge over its capacity is
now at (164.2 to 164.7, 82.1 to 82.7) um, over the top of group 1's
bank 2 SRAM beside its read pins, where only M6 runs horizontally (derated
capacity 6 tracks, 7 used). Two of its nets carry that SRAM's read data to the
crossbar cells above the macro, which sit west of the pins, so the router takes
them over the macro's corner. Before the repairs after global routing, the five
edges left lay over the centre column's uniform SRAMs (2), at the centre
column north of its SRAMs (1) and in group 2's band at x = 329 to 331 um (2),
so what is left again moves with each change, between the band and the SRAM
edges.

The route stage's hook
----------------------

With the new order the router ended with one M2 short at (331.70, 122.15) um,
on three abutting AO221x1 cells of group 2's crossbar, each with five inputs,
where the router found more nets than tracks. The cells mux the four banks'
read data into the collector entries, and an edge 1.5 um away was over its
capacity after the timing repair of run 11 too. A second call of the router on
the routed database, and another after ripping up both shorted nets, ended on
the same short, so ``flow/route_repair.tcl`` now gives the cells under each violation two
free sites on both sides, legalizes them with every other cell held, and routes
their nets again, in up to three rounds. In run 12 one round moved the three
cells by 0.8 um in all and left no violation.

Clock tree and hold
-------------------

The tree builder works from the same placement but gave another tree: its log
shows a different fanout distribution, and the ``clk`` registers sit 16 ps
later at SS than in run 11 from the clock-tree stage on (``make clocks
CLOCK_STAGE=4_cts``: mean 399.3 ps against 383.1 ps). We have not traced what
made it choose differently. After routing:

======================================== ======================== ========================
Figure                                   Run 11                   Run 12
======================================== ======================== ========================
``clk`` mean insertion, SS / TT / FF     372.9 / 275.9 / 222.0 ps 389.5 / 287.9 / 231.2 ps
``clk`` skew, SS / TT / FF               36.0 / 31.5 / 30.7 ps    37.5 / 30.0 / 27.3 ps
clock slew, SS / TT / FF                 32.9 / 24.6 / 21.1 ps    32.5 / 24.2 / 20.6 ps
``aclk`` against its 147 ``clk``         +12.8 SS, -11.1 FF       +21.0 SS, -7.6 FF
partners
port groups, SS                          -17.9 to +10.3 ps        -16.7 to +11.5 ps
hold buffers                             4,178                    2,841
======================================== ======================== ========================

The hold repair after the tree inserted 1,952 buffers (run 11: 1,858). After
global routing it found 74 ends under its margin instead of 244, none of them
on a lane output, and padded 737 buffers instead of 2,203. By class:

=========================== ============ ============
Class                       Run 11       Run 12
=========================== ============ ============
output ports (lane)         1,692        0
input ports (lane)          1,234        1,181
functional D within clk     364          869
scan shift across subtrees  280          120
scan shift within a subtree 254          205
input ports (axi)           120          123
input ports (sched)         119          182
aclk to clk                 73           88
clk to aclk                 10           48
into SRAM pins              23           21
scan chain ends             8            3
scan enable and mode        1            1
total                       4,178        2,841
=========================== ============ ============

Both columns come from ``make hold-classes``, run 11's on the build of release
1.1. In run 11 the lane outputs' buffers came from the padding after global
routing (its record), and this time that repair found no lane output under its
margin. The functional paths within ``clk`` need more buffers (869 against
364), the shift paths across subtrees fewer and the crossings between ``clk``
and ``aclk`` more. We have not traced these classes path by path. This table
first gave 0 for the functional paths within ``clk``, a copying error that
run 13's record found; ``make hold-classes`` on this run's build gives 869, and
the column now adds up to its total.

Worst paths
-----------

``make paths`` gives the five worst setup paths at SS and hold paths at FF of
each mode. Capture and bist share func's setup paths, and all four modes share
the hold paths.

.. code-block:: text

   func  slow setup 25.1  launch 420.2 data 616.4 capture 1103.3  sched_warp[0] -> u_collector.allocation_bank[8]/D
   func  slow setup 27.4  launch 420.2 data 617.9 capture 1106.2  sched_warp[0] -> u_collector.allocation_bank[1]/D
   func  slow setup 28.0  launch 420.0 data 639.8 capture 1099.4  u_result.load_pointer[1] -> u_result.commit_enable[2]/D
   func  slow setup 28.9  launch 420.2 data 612.1 capture 1103.5  sched_warp[0] -> u_collector.allocation_bank[6]/D
   func  slow setup 32.0  launch 420.2 data 604.0 capture 1103.5  sched_warp[0] -> u_collector.allocation_bank[5]/D
   func  fast hold   9.6  launch 211.7 data  28.1 capture  242.7  g_group[2]...g_bank[0].u_sram.bypass[114] -> ...g_bank[1].u_sram.local_expect/SI
   func  fast hold  10.2  launch 222.7 data  27.6 capture  257.0  g_group[0]...g_bank[1].u_sram.bypass[14] -> ...g_bank[1].u_sram.bypass[16]/SI
   func  fast hold  10.3  launch 215.0 data  28.8 capture  248.4  g_group[2]...g_bank[0].u_sram.bypass[34] -> ...g_bank[1].u_sram.bypass[29]/SI
   func  fast hold  10.3  launch 217.6 data  29.1 capture  250.3  g_group[3]...g_bank[0].u_sram.bypass[28] -> ...g_bank[1].u_sram.bypass[31]/SI
   func  fast hold  10.3  launch 223.2 data  28.5 capture  257.9  g_group[0]...g_bank[1].u_sram.bypass[22] -> ...g_bank[0].u_sram.bypass[23]/SI

The scheduler port now limits setup: ``sched_warp`` arrives 330 ps after the
mean clock edge and decides the bank of the allocation register (the bank is
the sum of register and warp bits). The scalar multiply's last stage, run 11's
worst path, no longer ranks in the five. Hold is again the ECO's margin on
shift paths between the collars of neighbouring SRAMs.

IR drop at every bump alignment
-------------------------------

``make ir-alignments`` ran sign-off's ir check on the same layout at each of
the eight alignments, each in a run of its own, with the SRAMs' assumed power
(estimates). The build was a trial folder whose routed DEF has the same
checksum as the sign-off build below. All pass the limit of 2.4%, and the worst
is still VDD with the first VDD bump at (75, 25) um, which signoff/bumps.toml
holds. The estimate after the clock tree (``make ir``) read 2.07% on VSS at
(25, 25) um, 0.24 points above sign-off's worst, at another alignment, so the
choice again follows sign-off's figures.

============== ================= =================
First VDD bump VDD drop          VSS drop
============== ================= =================
(0, 0) um      1.48% (10.4 mV)   1.48% (10.4 mV)
(0, 25) um     1.63% (11.4 mV)   1.44% (10.1 mV)
(25, 0) um     1.57% (11.0 mV)   1.47% (10.3 mV)
(25, 25) um    1.63% (11.4 mV)   1.51% (10.5 mV)
(50, 0) um     1.52% (10.7 mV)   1.48% (10.4 mV)
(50, 25) um    1.57% (11.0 mV)   1.54% (10.8 mV)
(75, 0) um     1.54% (10.8 mV)   1.48% (10.4 mV)
(75, 25) um    1.83% (12.8 mV)   1.51% (10.6 mV)
============== ================= =================

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit a5ad040
with an empty build folder and HOME, from 21:02 to 22:52 (110 minutes, eight
threads for the flow and four for the sign-off command). The command ended in
SIGNOFF PASS and every own check after it passed.

.. code-block:: text

   salu route: 1 tracks over the derated capacity, setup slack 20.8 ps
   salu route repair: round 1, 1 violations, 3 cells moved apart
   salu route repair: 0 violations left
   salu final: slow setup 25.7 ps, hold 23.8 ps
   salu final: fast setup 180.4 ps, hold 9.6 ps
   PASS  slack        84 of 84 items passed, 1632 s
   PASS  ir           2 of 2 items passed, 2455 s
   PASS  drc          3 of 3 items passed, 4822 s
   PASS  mutants      2 of 2 items passed, 5094 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS salu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

========================================= ================================ ================================
Sign-off figure                           Run 11                           Run 12
========================================= ================================ ================================
worst setup, every mode and corner        +30.9 ps                         +28.5 ps
worst hold                                +9.8 ps                          +9.4 ps
IR drop at the judged alignment           1.90% on VDD, (75, 25) um        1.83% on VDD, (75, 25) um
power at the workload (estimate)          224.9 mW                         224.4 mW
cell area                                 18,580 um2                       18,507 um2
placed cells (no fill)                    106,849                          105,275
wire length                               1.420 m                          1.385 m
mutants, all and control                  27 of 30, 19 of 20               27 of 30, 19 of 20
coverage, lines and branches              99.5%, 93.9%                     99.5%, 93.9%
========================================= ================================ ================================

The own checks read:

.. code-block:: text

   13 passed, 0 failed                                        (make check)
   equivalence proved, exit 0 after 40 s                      (make equiv)
   clock report: pass                                         (make clocks)
   PASS SLVT share 7.0%, limit 28%                            (make cells)
   PASS scan chains: 0 faults                                 (make scan)
   PASS port buffers: 0 ports without their own buffer        (make ports)
   scan-flush PASS: 16 of 16 chains, 1687 to 1688 cycles, 0 mismatches in 59400 bits, no x after flush
   xcheck PASS: rtl and netlist
   bist_faults PASS: 21 of 21 cases, every planted fault reported on its own macro alone (71 s)
   idle_power PASS: idle 5.83 mW, full load 93.49 mW, ratio 6.2% (limit 15%)
   views PASS: 12 of 12 checks, against 2305 ports and 108399 nets
   scan_fault_coverage: 86.64% fault coverage, 96.82% test coverage, 689991 of 796344 faults detected PASS

The views' median clock to output is 278.8 ps fast, 352.0 ps typical and
481.3 ps slow. ``runs/signoff.csv`` holds the recorded figures of this run.

Not done
--------

Seeds 2 to 4 stopped after detailed routing, without the hook, the ECO or any
sign-off check, and seed 3's draw was not taken further. The cause of the later
``clk`` tree and of the hold classes that changed was not traced.

Run 11: single M6 straps north of the SRAMs
===========================================

Run 11 is run 10's trial 39 built by the flow, on run 9's netlist (86,556
cells). North of the SRAMs each M6 pair now keeps one strap, VDD and VSS in
turn, and the pairs over the SRAMs and their channels stay. The SRAM tops are
found by query, and a pair is kept where it starts below them plus the macro
halo (88.2 um). M7 carries a strap of each rail every 3.2 um instead of every
12.8 um, to win back the conductance of the straps left out, and the placer
swells cells where its routing estimate passes 75% of capacity instead of
100%. The routed DEF is the same file as trial 39's, so trial 39's sign-off
ir runs below are this layout's.

Results
-------

==================================================== ================== ==================
Figure                                               Run 9              Run 11
==================================================== ================== ==================
global route, tracks over the derated capacity       3                  1
setup after global routing, SS (flow)                +6.5 ps            +17.9 ps
setup WNS, SS (flow, final)                          +20.5 ps           +24.6 ps
hold WNS, FF (flow, final)                           +9.3 ps            +10.0 ps
post-route ECO                                       171 cells added,   117 cells added,
                                                     314 nets rerouted  215 nets rerouted
router violations                                    0                  0
standard cells after layout (no fill)                105,903            106,849
hold buffers                                         3,081              4,178
SLVT share                                           6.7%               7.2%
``clk`` insertion (mean) and skew, SS                368.3, 43.3 ps     372.9, 36.0 ps
``clk`` insertion and skew, FF                       219.6, 34.5 ps     222.0, 30.7 ps
clock slew, SS / TT / FF                             32.8 / 24.3 /      32.9 / 24.6 /
                                                     20.3 ps            21.1 ps
``aclk`` against its ``clk`` partners                +23.3 SS, -8.2 FF  +12.8 SS, -11.1 FF
port groups, SS                                      -21.4 to +14.3 ps  -17.9 to +10.3 ps
IR drop, sign-off, worst of eight alignments         2.13% (VSS,        1.90% (VDD,
                                                     (0, 0) um)         (75, 25) um)
==================================================== ================== ==================

The flow figures come from ``make final`` on the build of commit c7da7c0, and
the clock, cell and hold figures from ``make clocks``, ``make cells`` and
``make hold-classes`` on it. The ``aclk`` tree is unchanged; its offset moved
with the placement of its 147 partners.

IR drop at every bump alignment
-------------------------------

``make ir-alignments`` ran sign-off's ir check on trial 39's build at each of
the eight alignments, each in a run of its own, with the SRAMs' assumed power
(estimates). All pass the limit of 2.4%. The worst is VDD with the first VDD
bump at (75, 25) um, and signoff/bumps.toml now holds that alignment (run 9:
(0, 0) um).

============== ================= =================
First VDD bump VDD drop          VSS drop
============== ================= =================
(0, 0) um      1.61% (11.3 mV)   1.36% (9.6 mV)
(0, 25) um     1.69% (11.9 mV)   1.35% (9.5 mV)
(25, 0) um     1.69% (11.8 mV)   1.39% (9.8 mV)
(25, 25) um    1.67% (11.7 mV)   1.40% (9.8 mV)
(50, 0) um     1.59% (11.1 mV)   1.30% (9.1 mV)
(50, 25) um    1.71% (12.0 mV)   1.31% (9.2 mV)
(75, 0) um     1.58% (11.0 mV)   1.27% (8.9 mV)
(75, 25) um    1.90% (13.3 mV)   1.27% (8.9 mV)
============== ================= =================

Against run 9, VSS fell by 0.5 to 0.9 points at every alignment and VDD by up
to 0.3. The estimate after the clock tree read 2.03%, 0.13 points above
sign-off.

The last track
--------------

The one edge over its capacity is at (104.3 to 104.9, 126.5 to 127.1) um, in
the row of an M6 strap and beside the via stack where that strap meets the M3
straps at x = 105.1 um. Its derated capacity is 10 tracks, against 20 to 24 in
rows without a strap, and 11 nets cross it. The router's rounds took the
overflow from 62,570 tracks to 1,734, 567, 165, 40, 13 and 5, and then ended,
because every edge over the derated capacity still had free tracks (tools/ has
the router's message). The repairs after global routing moved the 5 to 1. We
tried these against it, each on run 11's clock-tree database or on run 9's
netlist through the flow:

===================================================================== ==========================
Attempt                                                               Tracks over
===================================================================== ==========================
up to 200 router rounds, early end off                                1 (ends at round 6 in the
                                                                      same way)
routing with 27% or 30% of each layer held back, then counting at 25% 12, 4
two free sites beside every cell within 2 um of the edge, then        1 after 4 rounds
routing the moved nets again
moving a cell of each net through the edge by 4 sites, then routing   1 after 4 rounds (the
those nets again                                                      nets take the same edge)
cutting the edge's capacity and routing afresh                        17, 81, 146 edges after
                                                                      rounds 2 to 4
one free site beside every cell in placement, seeds 1 and 2           20, 22 (run 9's grid: 56)
two free sites beside the 8,192 result-slot flops, seeds 1 to 3       5, 10, 23
detector sending each group's AND and one agree bit instead of its    4, 7, 29 (run 9's grid,
AND and OR (264 wires to the centre instead of 512), seeds 1 to 3     seed 1: 2)
M6 straps every 5.7 um, each centred on a boundary of the router's    3
gcells (0.57 um), with the two straps of a pair 0.57 um apart
M3-to-M6 via stacks with at most two rows of cuts, so that their M4   2 (setup +3.5 ps after
pads block about 3 tracks instead of 6                                global routing)
ripping up and rerouting the 11 nets through the edge, no cell moved, 1 after 4 rounds
four rounds
===================================================================== ==========================

The detector change was an RTL patch of three files that passed the
testbench's twelve runs (``make bench``) and synthesized to 86,395 cells. It
halved the detector's wires, but the overflow did not fall over three seeds, so
the RTL stays frozen and the patch is not in the repository. In the other draws
the edges over capacity lay in the M6 strap rows of the band (y = 121.9, 126.9,
132.7, 137.7 and 143.5 um) and in the clusters of result-slot flops (16 slots
of 128 bits in each group) at x = 209 to 218 and 122 to 132 um. So what is left
follows the dense datapath of the band and the strap rows through it, not one
class of nets.

Every single strap in the band lies inside one row of the router's gcells
(0.57 um tall), which is why those rows keep only 10 to 12 tracks. One trial put
the M6 straps on a pitch of ten gcells and centred each on a gcell boundary, so
that two rows share its loss. The edge beside x = 104.3 um then had 15 tracks
instead of 10, and 15 nets took it. The two other edges lay over the centre
column's SRAMs, where a pair now takes most of one row (3 tracks), and in group
3. Smaller via stacks between M3 and M6 moved the last tracks out of the strap
rows to the result slots in the centre column (capacity 17 and 18), and cost 14
ps of setup after global routing. The placement and the nets follow the
capacity wherever it is added, so neither change was taken.

Worst paths
-----------

``make paths`` gives the five worst setup paths at SS in func, capture and bist,
and the five worst hold paths at FF in every mode. Capture and bist share func's
setup paths (the counter path reads +31.2 ps in capture), and all four modes
share the hold paths.

.. code-block:: text

   func  slow setup 26.7  launch 405.6 data 658.6 capture 1086.4  u_scalar.part_row[32] -> u_scalar.out_result[24]/D
   func  slow setup 30.6  launch 405.6 data 649.2 capture 1086.3  u_scalar.part_row[32] -> u_scalar.out_result[22]/D
   func  slow setup 30.7  launch 401.7 data 603.1 capture 1082.1  lane_op_ready -> g_group[0].u_group.entry_mask[7]/D
   func  slow setup 30.8  launch 398.2 data 667.3 capture 1092.5  u_counters.counts[0] -> u_counters.counts[31]/D
   func  slow setup 31.3  launch 401.7 data 602.5 capture 1082.0  lane_op_ready -> g_group[0].u_group.entry_mask[5]/D
   func  fast hold  10.0  launch 214.7 data  29.1 capture  249.5  g_group[3]...g_bank[2].u_sram.mismatch[6] -> ...g_bank[3].u_sram.mismatch[6]/SI
   func  fast hold  10.2  launch 202.1 data  29.6 capture  234.4  g_group[1]...g_bank[1].u_sram.bypass[73] -> ...g_bank[0].u_sram.bypass[67]/SI
   func  fast hold  10.3  launch 205.2 data  28.3 capture  236.7  g_group[3]...g_bank[0].u_sram.bypass[87] -> ...g_bank[0].u_sram.bypass[94]/SI
   func  fast hold  10.3  launch 205.6 data  28.2 capture  237.4  g_group[2]...g_bank[0].u_sram.bypass[31] -> ...g_bank[1].u_sram.bypass[30]/SI
   func  fast hold  10.5  launch 200.8 data  30.0 capture  236.0  u_result.slot_dst[63] -> u_result.slot_dst[45]/SI

The last stage of the scalar multiply still limits setup (650 to 660 ps of
logic into the result register). Then come the lane port's ready, which holds
the collector entries of group 0 at the far west end, and the 32-bit event
counter's carry. The detector's decision into the scalar clock gate (run 9's
third path) is no longer among the five. Hold is the ECO's 5 ps margin plus the
flow's repair margin, on shift paths between the collars of neighbouring SRAMs,
whose gated clocks differ by 25 to 30 ps.

Hold buffers
------------

=========================== ============ ============ =============== ==============
Class                       Run 9        Run 11       Run 11 endpoints Run 11 skew p50
=========================== ============ ============ =============== ==============
output ports (lane)         88           1,692        610             +8.0 ps
input ports (lane)          1,630        1,234        525             +1.5 ps
functional D within clk     376          364          245             +1.3 ps
scan shift across subtrees  226          280          236             +0.6 ps
scan shift within a subtree 209          254          207             +1.8 ps
input ports (axi, sched)    321          239          108             -0.6, +3.3 ps
aclk to clk                 121          73           46              +11.8 ps
into SRAM pins              54           23           23              -34.8 ps
other                       56           19           15
total                       3,081        4,178
=========================== ============ ============ =============== ==============

The lane output ports took the growth, from 88 buffers to 1,692, and most of
them are not there for ends that miss the 10 ps margin. The repair after global
routing found 244 ends under the margin, the worst at 0.7 ps on a lane output,
but it also pads ends that meet hold only narrowly, as an allowance for coupling
and variation, whenever its margin is 0 or more. We ran that step again on run
11's clock-tree database. With a margin of 10 ps and of 0 ps alike it inserted
about 2,200 buffers and took ``lane_op_src1[438]`` from 0.7 ps to 47 ps at FF,
through an inverter, an ``HB3xp67``, two ``HB1xp67`` and a port buffer sized to
``HB1xp67``. After routing, the worst hold path through 1,216 of the 1,692 lane
output buffers reads 60 to 75 ps at FF. tools/ gives the repair's message.

A margin just under 0 turns the padding off. Taken through the flow to the
final report, that trial gave 2,803 hold buffers instead of 4,178 (1,763 after
the tree, 736 after global routing and 304 in the ECO):

================================================ ============ ==================
Figure                                           Run 11       Margin under 0
================================================ ============ ==================
hold buffers                                     4,178        2,803
tracks over the derated capacity                 1            7
setup after global routing, SS                   +17.9 ps     +12.7 ps
final report: setup SS, hold FF                  +24.6, +10.0 +21.6, +9.1 ps
================================================ ============ ==================

We keep the padding, because sign-off's timing models no coupling and the
overflow rose without it. The hold buffers are 3.9% of the cells.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 53b731a
with an empty build folder and HOME, from 13:43 to 15:24 (101 minutes, eight
threads for the flow and four for the sign-off command). The flow gave the same
routed DEF as above (same checksum), the command ended in SIGNOFF PASS, and
every own check passed after it (exit 0).

.. code-block:: text

   salu route: 1 tracks over the derated capacity, setup slack 17.9 ps
   salu final: slow setup 24.6 ps, hold 29.1 ps
   salu final: fast setup 186.4 ps, hold 10.0 ps
   PASS  slack        84 of 84 items passed, 1403 s
   PASS  ir           2 of 2 items passed, 2229 s
   PASS  drc          3 of 3 items passed, 4591 s
   PASS  mutants      2 of 2 items passed, 4830 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS salu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

========================================= ================================ ================================
Sign-off figure                           Run 9 (release 1.0)              Run 11
========================================= ================================ ================================
worst setup, every mode and corner        +24.3 ps                         +30.9 ps (lane_op_ready to
                                                                           group 0's entry mask, func, SS)
worst hold                                +9.0 ps                          +9.8 ps
IR drop at the judged alignment           2.13% on VSS, (0, 0) um          1.90% on VDD, (75, 25) um
power at the workload (estimate)          226.5 mW                         224.9 mW
cell area                                 18,675 um2                       18,580 um2
wire length                               1.441 m                          1.420 m
mutants, all and control                  27 of 30, 19 of 20               27 of 30, 19 of 20
coverage, lines and branches              99.5%, 93.9%                     99.5%, 93.9%
========================================= ================================ ================================

The own checks read:

.. code-block:: text

   13 passed, 0 failed                                        (make check)
   equivalence proved, exit 0 after 39 s                      (make equiv)
   clock report: pass                                         (make clocks)
   PASS SLVT share 7.2%, limit 28%                            (make cells)
   PASS scan chains: 0 faults                                 (make scan)
   PASS port buffers: 0 ports without their own buffer        (make ports)
   scan-flush PASS: 16 of 16 chains, 1687 to 1688 cycles, 0 mismatches in 59400 bits, no x after flush
   xcheck PASS: rtl and netlist
   bist_faults PASS: 21 of 21 cases, every planted fault reported on its own macro alone (68 s)
   idle_power PASS: idle 5.81 mW, full load 94.14 mW, ratio 6.2% (limit 15%)
   views PASS: 12 of 12 checks, against 2305 ports and 109972 nets
   scan_fault_coverage: 86.74% fault coverage, 96.85% test coverage, 695696 of 802012 faults detected PASS

Idle power rose from 5.14 mW (5.4%) in run 9 to 5.81 mW (6.2%), of which the
clock buffers above the gates take 3.27 mW; we have not split run 9's figure in
the same way. ``runs/signoff.csv`` holds the recorded figures of this run.

Not done
--------

The detector patch and the padding trials stopped at global routing, and the
router trials at the global routing of run 11's database. The ir figures at the
eight alignments are from trial 39's build, whose routed DEF equals run 11's
(same checksum); the whole sign-off run judged the (75, 25) um alignment only.
The trial without hold padding and the gcell-aligned grid stopped at the final
report and at global routing; neither had a sign-off run.

Run 13: no gcell edge over its derated capacity
===============================================

Run 13 is run 12 with one change to the hook after global routing
(``flow/route_check.tcl``). Where an edge stays over its derated capacity once
the router has finished, the hook now takes the spare raw tracks of that edge
away for a moment, routes a few of its nets again and gives the tracks back.
Everything before that hook is run 12's: the netlist, floorplan, grid,
placement, clock tree and the router's own global routing.

Cause
-----

The router's rounds end once no gcell edge is short of its raw tracks. An edge
may then still carry more than its derated capacity (75% of the raw tracks),
because it still has free raw tracks. The router's own count takes such an edge
as overflow, and so does the flow. In runs 11 and 12 the rounds ended with 5
such edges, the repairs after global routing left 1, and the edge that was left
moved with each change of the design or the flow. The records of runs 10 to 12
list the attempts to remove it by placement, grid, scan order and routing
settings. A reroute of the nets through the edge kept them there, and
so did a cut of the edge's derated capacity, because neither makes the edge
short of raw tracks.

In run 12 the edge was at (164.2, 82.1) um, over the top corner of group 1's
bank 2 SRAM, where M6 is the only horizontal layer: 7 tracks against a derated
capacity of 6, with 9 raw tracks. Five nets crossed it. Two carry the macro's
read data to crossbar cells above and west of its pins, one is a clock net and
two are long nets between the centre column and group 1.

Fix
---

For each edge over its capacity the hook puts a strip of obstruction on the
layers of the edge's direction over part of the gcell, so that the raw tracks
fall to the derated capacity less the excess. It routes as many of the edge's
nets again as the edge is over, those with the most setup slack first, removes
the strips and counts again, for up to four rounds. The other nets keep their
guides. Two trials that blocked the whole gcell instead made the router move
every net through it into the full gcells beside it, and on seed 2 the edges
over capacity grew from 1 to 14, 65 and 130 over three rounds. With the strip,
one round left no edge over capacity on every draw below.

In run 13 the net moved was ``rd_out[14]`` of that SRAM. It now leaves its pin
east into the channel on M4, rises on M3 and turns west on M2 above the macro,
instead of crossing the macro's corner on M6.

The count itself had a fault. An incremental pass that finds no edge over
capacity writes the markers of an earlier pass into its report, and the hook
counted those. Run 12's seed 4 was recorded as 1 track over, although every pass
after the first route had found none. The hook now deletes the old markers
before each count. Run 12's own count (seed 1) and run 11's were real, since
the router reported the edge in the same pass. The route stage now depends on
the guide file as well as the DEF, because the repair changes guides alone.

Results
-------

========================================= ================== ==================
Figure                                    Run 12             Run 13
========================================= ================== ==================
tracks over the derated capacity, after   5                  5
the router's rounds
after the repairs of global routing       1                  1
after the hook                            1                  0
nets routed again by the hook             -                  1
setup after global routing, SS (flow)     +20.8 ps           +17.7 ps
violations left by detailed routing       1, cleared by the  0
                                          route hook
post-route ECO                            152 cells added,   141 cells added,
                                          258 nets rerouted  239 nets rerouted
setup WNS, SS (flow, final)               +25.7 ps           +24.0 ps
hold WNS, FF (flow, final)                +9.6 ps            +9.6 ps
========================================= ================== ==================

The hook now estimates the parasitics again after its repair, where run 12's
figure after global routing came from the flow's estimate before the hook. On
seeds 3 and 4, where the hook moved no net, the figure did not change. On seed 1
it fell by 3.1 ps, with either of the two nets that trials moved (the longest
through the edge, or the one with the most slack), and we did not trace why.
After the ECO the final setup is 1.7 ps below run 12's.

The placer's seed moves the last tracks, so the hook ran on seeds 2 to 4 of the
same settings as well, each from its own clock-tree database through global
routing:

============================================== ======= ======= ======= =======
Figure                                         Seed 1  Seed 2  Seed 3  Seed 4
============================================== ======= ======= ======= =======
tracks over capacity before the hook           1       1       0       0
tracks over capacity after the hook            0       0       0       0
nets routed again                              1       1       0       0
setup after global routing, SS (ps)            +17.7   +13.9   +1.6    +14.2
============================================== ======= ======= ======= =======

Seed 2's edge lay across the channel between group 0's banks 2 and 3 at
y = 45.6 um, beside the top of the two macros' write-data pins (y = 10 to
47 um), with 28 vertical tracks against 27. The flow keeps seed 1.

Clock tree
----------

The clock tree is run 12's. Its record says that the ``clk`` tree came out
16 ps later at SS than run 11's from the same placement. The global placement
was the same, but the detailed placement after the new scan stitch was not:
23,793 of the 27,728 flops and clock gates sit elsewhere in run 12's placed
database than in run 11's, by 0.47 um on average, and the tree builder made
2,907 buffers instead of 2,967. Why these small moves make the tree later was
not traced further.

After routing, at the three corners:

======================================== ======================== ========================
Figure                                   Run 12                   Run 13
======================================== ======================== ========================
``clk`` mean insertion, SS / TT / FF     389.5 / 287.9 / 231.2 ps 389.6 / 288.0 / 231.3 ps
``clk`` skew, SS / TT / FF               37.5 / 30.0 / 27.3 ps    38.0 / 30.3 / 28.2 ps
clock slew, SS / TT / FF                 32.5 / 24.2 / 20.6 ps    32.5 / 24.2 / 20.5 ps
``aclk`` against its 147 ``clk``         +21.0 SS, -7.6 FF        +21.0 SS, -7.6 FF
partners
port groups, SS                          -16.7 to +11.5 ps        -17.2 to +11.6 ps
======================================== ======================== ========================

The ``aclk`` offset was traced after the sign-off run. The clock report, run
with the settings that ``make clocks`` gives it, read copies of this build's
tree-stage database (placement estimate, as with ``CLOCK_STAGE=4_cts``) and
final database (extracted), the second with the chain lines that the report
gained in ba5e1e5:

.. code-block:: text

   tree stage, estimate               final, extracted
   corner   aclk     clk  difference  corner   aclk     clk  difference
   slow    403.2   396.0      +7.2    slow    404.3   383.3     +21.0
   fast    224.2   241.8     -17.7    fast    224.8   232.4      -7.6

   corner     cells     chain  per_cell
   slow          18     346.2      19.2
   fast          18     190.5      10.6

The flow balances ``aclk`` at SS on the tree stage's estimate, which puts clock
wires on M5. Extracted, the ``clk`` partners arrive 12.7 ps earlier at SS and
9.4 ps earlier at FF, while the 18 delay cells at the ``aclk`` port, with little
wire, stay where they were. The cells also scale 1.80 from SS to FF against the
``clk`` tree's 1.65. One cell fewer would give +1.8 ps at SS and -18.2 ps at FF.
The layout was not changed for this.

Hold buffers
------------

``make hold-classes`` on the sign-off build below gives 2,830 hold buffers
(run 12: 2,841), since the ECO added 11 fewer cells.

=========================== ============ ============
Class                       Run 12       Run 13
=========================== ============ ============
input ports (lane)          1,181        1,181
functional D within clk     869          867
scan shift within a subtree 205          205
input ports (sched)         182          179
input ports (axi)           123          122
scan shift across subtrees  120          115
aclk to clk                 88           88
clk to aclk                 48           48
into SRAM pins              21           21
scan chain ends             3            3
scan enable and mode        1            1
total                       2,841        2,830
=========================== ============ ============

Run 12's record first listed 0 buffers for the functional paths within
``clk``. That was a copying error, since its column did not add up to its
total, and the same command on run 12's build gives 869. The record has been
corrected. No lane output has a hold buffer in either run.

Worst paths
-----------

``make paths`` gives the five worst setup paths at SS and hold paths at FF of
each mode. Capture and bist share func's setup paths, and all four modes share
the hold paths. They are run 12's paths, within 1 ps.

.. code-block:: text

   func  slow setup  24.3  launch 421.0 data 617.9 capture 1104.9  sched_warp[0] -> u_collector.allocation_bank[8]/D
   func  slow setup  28.0  launch 420.5 data 639.7 capture 1099.7  u_result.load_pointer[1] -> u_result.commit_enable[2]/D
   func  slow setup  28.5  launch 421.0 data 617.5 capture 1107.8  sched_warp[0] -> u_collector.allocation_bank[1]/D
   func  slow setup  28.9  launch 421.0 data 612.8 capture 1105.1  sched_warp[0] -> u_collector.allocation_bank[6]/D
   func  slow setup  32.0  launch 421.0 data 604.7 capture 1105.0  sched_warp[0] -> u_collector.allocation_bank[5]/D
   func  fast hold    9.6  launch 211.6 data  28.1 capture  242.6  g_group[2]...g_bank[0].u_sram.bypass[114] -> ...g_bank[1].u_sram.local_expect/SI
   func  fast hold   10.2  launch 217.5 data  29.1 capture  250.4  g_group[3]...g_bank[0].u_sram.bypass[28] -> ...g_bank[1].u_sram.bypass[31]/SI
   func  fast hold   10.2  launch 222.8 data  27.5 capture  257.1  g_group[0]...g_bank[1].u_sram.bypass[14] -> ...g_bank[1].u_sram.bypass[16]/SI
   func  fast hold   10.3  launch 214.9 data  28.8 capture  248.4  g_group[2]...g_bank[0].u_sram.bypass[34] -> ...g_bank[1].u_sram.bypass[29]/SI
   func  fast hold   10.4  launch 223.2 data  28.6 capture  258.0  g_group[0]...g_bank[1].u_sram.bypass[22] -> ...g_bank[0].u_sram.bypass[23]/SI

The scheduler port limits setup, because ``sched_warp`` arrives 330 ps after
the mean clock edge and decides the bank of the allocation register. Hold is the
ECO's margin on shift paths between the collars of neighbouring SRAMs.

IR drop at every bump alignment
-------------------------------

``make ir-alignments`` ran sign-off's ir check on the sign-off build at each of
the eight alignments, each in a run of its own, with the SRAMs' assumed power
(estimates), from 04:43 to 06:10. All pass the limit of 2.4%, and the worst is
still VDD with the first VDD bump at (75, 25) um, which signoff/bumps.toml
holds. The figures are within 0.02 points of run 12's, since the grid, the
placement and the power are the same.

============== ================= =================
First VDD bump VDD drop          VSS drop
============== ================= =================
(0, 0) um      1.48% (10.4 mV)   1.48% (10.4 mV)
(0, 25) um     1.63% (11.4 mV)   1.43% (10.0 mV)
(25, 0) um     1.57% (11.0 mV)   1.45% (10.2 mV)
(25, 25) um    1.63% (11.4 mV)   1.49% (10.4 mV)
(50, 0) um     1.52% (10.7 mV)   1.47% (10.3 mV)
(50, 25) um    1.57% (11.0 mV)   1.53% (10.7 mV)
(75, 0) um     1.54% (10.8 mV)   1.48% (10.3 mV)
(75, 25) um    1.83% (12.8 mV)   1.52% (10.6 mV)
============== ================= =================

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit b3b2b1d
with an empty build folder and HOME, from 02:37 to 04:57 (140 minutes, eight
threads for the flow and four for the sign-off command; ``make ir-alignments``
shared the machine for its last 14 minutes). The flow took 10 minutes and gave
the same routed DEF as the trial run on run 12's clock-tree database (checksum
140a3926). The command ended in SIGNOFF PASS and every own check after it
passed.

.. code-block:: text

   salu route: Horizontal edge at (164.1600, 82.0800) um over by 1, 5 nets through it
   salu route: round 1, routed again: _027963_; 0 tracks over the derated capacity
   salu route: 0 tracks over the derated capacity (1 before the repair), setup slack 17.7 ps
   salu route repair: 0 violations left
   salu final: slow setup 24.0 ps, hold 23.8 ps
   salu final: fast setup 180.1 ps, hold 9.6 ps
   PASS  slack        84 of 84 items passed, 2295 s
   PASS  ir           2 of 2 items passed, 3370 s
   PASS  drc          3 of 3 items passed, 6470 s
   PASS  mutants      2 of 2 items passed, 6789 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS salu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

========================================= ================================ ================================
Sign-off figure                           Run 12                           Run 13
========================================= ================================ ================================
worst setup, every mode and corner        +28.5 ps                         +29.7 ps
worst hold                                +9.4 ps                          +9.4 ps
IR drop at the judged alignment           1.83% on VDD, (75, 25) um        1.83% on VDD, (75, 25) um
power at the workload (estimate)          224.4 mW                         224.4 mW
cell area                                 18,507 um2                       18,507 um2
placed cells (no fill)                    105,275                          105,264
wire length                               1.385 m                          1.385 m
mutants, all and control                  27 of 30, 19 of 20               27 of 30, 19 of 20
coverage, lines and branches              99.5%, 93.9%                     99.5%, 93.9%
========================================= ================================ ================================

Sign-off's rtl check proves the synthesized netlist equal to the RTL at 85,177
of its 85,178 compare points. The next state of ``u_scalar.part_row[31]``, a
bit of the scalar datapath's partial-sum register, is left undecided there and
rests on 64 random runs of 20,000 cycles without a difference (note: "not a full
proof: 1 of 85178 compare points rest on 20000 random cycles"). The equiv check
proves the final netlist equal to the synthesized one at every point. The own
equivalence step proves the final netlist equal to the RTL at its outputs and
SRAM pins, with the registers not paired one to one, so it covers that bit's
effect at the ports but not its next state by itself. Earlier records did not
mention the note.

The own checks read:

.. code-block:: text

   13 passed, 0 failed                                        (make check)
   equivalence proved, exit 0 after 36 s                      (make equiv)
   clock report: pass                                         (make clocks)
   PASS SLVT share 7.0%, limit 28%                            (make cells)
   PASS scan chains: 0 faults                                 (make scan)
   PASS port buffers: 0 ports without their own buffer        (make ports)
   scan-flush PASS: 16 of 16 chains, 1687 to 1688 cycles, 0 mismatches in 59400 bits, no x after flush
   xcheck PASS: rtl and netlist
   bist_faults PASS: 21 of 21 cases, every planted fault reported on its own macro alone (70 s)
   idle_power PASS: idle 5.83 mW, full load 93.50 mW, ratio 6.2% (limit 15%)
   views PASS: 12 of 12 checks, against 2305 ports and 108388 nets
   scan_fault_coverage: 86.64% fault coverage, 96.82% test coverage, 689967 of 796320 faults detected PASS

The views' median clock to output is 278.8 ps fast, 351.9 ps typical and
481.1 ps slow. ``runs/signoff.csv`` holds the recorded figures of this run.

``.ci/run`` ran on a clean clone of commit d2378b5 with an empty HOME and
``CI_THREADS=10``, from 05:05 to 05:45, and passed 13 of 13 steps. Its flow ran
the hook with the same result (one net, no edge left over capacity) and gave the
same routed and final DEF as the sign-off run.

Not done
--------

The release bars (``make release``) ran on this build after the record was
written, and passed (release 1.3 record). Seeds 2 to 4
stopped after global routing. Why the small moves of run 12's detailed
placement made the ``clk`` tree later, and the hold classes path by path, were
not traced.

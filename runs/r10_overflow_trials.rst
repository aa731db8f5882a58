Run 10: where the last global-routing overflow comes from
==========================================================

Run 9 left global routing 3 tracks over the derated capacity, one track on each
of three gcell edges, and detailed routing was clean. Run 10 is a set of trials
on run 9's synthesized netlist, each taken through the make flow to global
routing with one or two settings changed on make's command line, to find where
that overflow comes from and what removes it. Two trials went on to some of
sign-off's checks, none to a whole sign-off run, and run 9's settings stay in
the flow.

Where the traffic runs
----------------------

We counted the horizontal wires (M2, M4 and M6) that the global router's
guides take across two vertical lines, at x = 191 um (between group 1 and the
centre column) and at x = 234 um (the middle of the centre column), in bands
4 um tall over the cells above the SRAMs:

============ ========================== ==========================
y (um)       wires across x = 191 um    wires across x = 234 um
============ ========================== ==========================
84 to 116    37 to 85 a band            27 to 62 a band
116 to 120   47                         54
120 to 124   109                        119
124 to 128   134                        129
128 to 132   138                        112
132 to 136   101                        82
136 to 152   49 to 74 a band            27 to 66 a band
============ ========================== ==========================

Between y = 121 and 130 um most gcell rows carry 7 to 9 wires on M4 and 5 or 6
on M6 across these lines, which is all of their derated capacity (about 9 on M4
and 6.7 on M6). Of the 52 edges left over by the trials below that changed
only the grid, the placer's target or the router (1 to 4 and 15 to 30), 45 lay
in that band.

The band is the path of the detector. The 512 registers that hold the groups'
AND and OR of both sources (``detect_and`` and ``detect_or``) all sit between
y = 119 and 131 um, in every group, and 651 of the 781 cells of the logic that
combines them sit between y = 120 and 128 um in the centre column. The nets
between them, and the repair buffers on the longer ones, run straight along the
band, and about 400 nets cross x = 191 um within those 13 um of height. Inside
the band, the rows of the M6 straps (a VDD and a VSS strap of 0.288 um side by
side every 5.4 um, at y = 121.4 and 126.7 to 127.4 um) give 10 to 12 horizontal
tracks to an edge against 20 to 24 in the other rows, and two of run 9's three
edges were in such a row.

Trials
------

The figures are the tracks over the derated capacity and the worst setup slack
at the slow corner after global routing, with its repairs. The IR figure is
the own estimate after the clock tree, at the worst of eight alignments of the
bump array (``make ir``; run 9 read 1.96% there and 2.13% in sign-off's check,
against the limit of 2.4% at the workload). The placer's target is the share of
routing capacity that its routing estimate aims at (1.0 in run 9); below it,
the placer swells cells in crowded bins.

===== ================================================================ ========= ======== =========
Trial Change from run 9                                                Overflow  Setup ps IR est.
===== ================================================================ ========= ======== =========
-     none (run 9)                                                     3         +6.5     1.96%
1     VDD and VSS straps of M3 and M6 half a pitch apart               4         +9.7     -
2     placer target 0.85                                               4         +3.7     -
3     placer target 0.9                                                2         +12.1    -
4     placer target 0.75                                               1         +9.8     -
5     target 0.85, cells in crowded bins swell up to 8 times           16        +11.8    -
6     target 0.8, swell up to 8 times                                  3         +12.3    -
7     screen of 20% across the centre column, y = 116 to 134 um        20        +17.2    -
8     as 7, 20 um wider on each side                                   12        +15.1    -
9     detector registers of each source held to a band of the die      96        -8.0     -
      (y = 104 to 117 and 131 to 144 um)
10    as 9, y = 98 to 112 and 134 to 148 um                            119       -13.5    -
11    combine logic of each source held to a 30 x 6 um box in the      29        +14.7    -
      centre (y = 104 and 138 um)
12    as 11, 40 x 14 um boxes                                          15        +15.4    -
13    as 11, 50 x 16 um boxes                                          5         +2.3     -
14    as 12, boxes kept through the flow                               10        +16.6    -
15    global routing without timing weights (run 9's tree)             3         -47.6    -
16    M6 strap pairs every 10.8 um                                     3         +12.1    -
17    16 and 3                                                         2         +17.9    -
18    single M6 straps, VDD and VSS in turn every 5.4 um (each rail    2         +17.3    -
      every 10.8 um), and 3
19    16 and 4                                                         0         +11.6    -
20    18 with 4 in place of 3                                          0         +18.3    2.73%
21    M6 pairs split into single straps 2.7 um apart, and 4            7         +7.0     1.98%
22    single M6 straps of 0.160 um, VDD and VSS in turn every 2.7 um,  2         +8.8     2.24%
      and 4
23    20 with M3 straps of 0.306 um (0.162 in run 9)                   1         +13.1    2.09%
24    20 with M3 strap pairs every 2.7 um                              2         +2.4     1.99%
25    20 with M6 straps of 0.416 um                                    1         +0.6     2.36%
26    20 with M7 straps every 6.4 um for each rail                     1         +9.4     2.24%
27    run 9's grid with one strap of each M6 pair left out, VDD and    5         +16.7    2.17%
      VSS in turn, for y = 110 to 140 um
28    27 and 4                                                         3         +2.1     2.21%
29    27 for y = 100 to 146 um, and 4                                  1         +20.9    2.34%
30    27 over the whole core but the pairs at the south and north      8         +11.0    2.34%
      edges, and 4
31    20 with M3 straps of 0.234 um                                    2         +14.9    2.35%
32    31 with M7 straps every 6.4 um for each rail                     0         +5.6     2.10%
33    26 with M3 strap pairs every 2.7 um                              4         +14.4    1.73%
34    20 with M7 straps every 3.2 um for each rail                     0         +0.8     2.13%
35    20 with M7 straps of 1.0 um every 6.4 um for each rail           2         +17.9    2.48%
36    34 with M3 strap pairs every 2.7 um                              2         +2.3     1.58%
37    34 with the M6 pairs kept south of y = 86 um (over the SRAMs)    1         +17.9    2.03%
38    37 with the pair at the north edge kept too                      1         +7.3     2.10%
39    34 with the M6 pairs kept over the SRAMs, single straps north    1         +17.9    2.03%
      of them (y above 86 um)
40    39 with no M6 strap between y = 120 and 130 um                   2         +20.0    2.28%
41    39 with no M6 strap between y = 124 and 130 um                   3         +17.9    2.33%
===== ================================================================ ========= ======== =========

Where a trial left out one strap of each M6 pair (27 to 30, 37 to 41), an M6
obstruction over that strap stood while the grid was built and was removed
after it; the first pair inside the range lost its lower strap, the next its
upper one, and so on. Trial 3 gave the same layout at 4 and at 8 threads. Trial 20 went on through
detailed routing, the ECO and the final report: the router finished with no
violation, and the final report read setup +36.3 ps and hold +20.6 ps at the
slow corner and hold +9.9 ps at the fast one. Trials 23 and 32, taken on in the
same way, ended detailed routing with 104 and 2 violations on M2 and M3 (shorts
and end-of-line spacing beside the wider M3 straps). Trial 34 routed clean
(final report: setup +17.5 ps and hold +23.8 ps at the slow corner, hold
+8.6 ps at the fast one), and sign-off's ir check then read 2.68% on VDD with
the first VDD bump at (0, 0) um and 2.81% at (75, 25) um, both over the limit,
at a register in the channel between two SRAMs at the south edge (125.7,
2.4 um), where the estimate had read 2.13%. Trial 39 keeps the pairs over the
SRAMs and their channels. It routed clean (final report: setup +24.6 ps and
hold +29.1 ps at the slow corner, hold +10.0 ps at the fast one), and three
partial sign-off runs on its routed build passed:

================================ ============================ ==========================
Sign-off check                   Trial 39                     Run 9
================================ ============================ ==========================
slack, every mode and corner     84 of 84, setup +30.9 ps,    84 of 84, setup +24.3 ps,
                                 hold +9.8 ps                 hold +9.0 ps
electrical                       25 of 25                     25 of 25
ir, worst of eight alignments    1.90% on VDD at (75, 25) um  2.13% on VSS at (0, 0) um
================================ ============================ ==========================

A last attempt cut the capacity of run 9's three edges and routed the nets
through them again; the router kept their routes and only counted the edges
against the lower capacity.

Placement draws
---------------

The placer's random seed (1 in every run so far) moves these figures more than
most settings do. Three more draws of run 9's settings and of trial 39's:

============================== ======= ======= ======= =======
Tracks over derated capacity   Seed 1  Seed 2  Seed 3  Seed 4
============================== ======= ======= ======= =======
run 9's settings               3       10      24      -
trial 39's settings            1       5       5       12
============================== ======= ======= ======= =======

So run 9's 3 tracks were a good draw, and trial 39's grid and placer target
about halve the overflow over these draws without removing it.

What the trials show
--------------------

Moving cells does not spread the traffic. Screens push the cells out of the
band, and the overflow follows them into group 2 or into the channels between
the SRAMs (7, 8). Regions for the detector registers or their combine logic
empty their area of every other cell, so the rest packs to 70% and the SRAM
channels overflow (9, 10), or the nets crowd the edges of the boxes (11 to 14).
Letting the placer swell cells in crowded bins changes little (5, 6), because
the crowding comes from nets that pass through, not from the cells there. A
lower placer target alone gave 1 to 4 tracks.

Horizontal capacity in the band helps, and it competes with the IR limit for
M6. Halving the M6 straps with a placer target of 0.75 took the overflow to zero
twice (19, 20), but each rail then meets an M3 strap every 10.8 um instead of
5.4 um, and the IR estimate rose from 1.96% to 2.73%, over the limit. Every way
of winning that conductance back left 1 or 2 tracks: wider M3 straps (23, which
the detailed router could not finish beside), twice as many M3 straps (24),
wider M6 straps (25) or twice as many M7 straps (26). Halving M6 only in part of
the die (27 to 30, 37, 38) gave 1 to 8 tracks. The two layouts with no overflow
and an estimate near 2.1% (32, 34) failed otherwise: 32 in detailed routing, and
34 at sign-off's ir check with 2.81%, 0.68 points over its estimate (run 9:
0.17 points). The estimate therefore cannot rank these grids, and a grid with
half the M6 straps over the SRAM channels fails the limit even with four times
the M7 straps. With the pairs kept over the SRAMs (39), the same grid passed
sign-off's ir check at all eight alignments with more margin than run 9, and
left one track. Taking more M6 out of the band's middle (40, 41) did not remove it.
Trials that differ only a little moved by a few tracks either way, and other
placement seeds moved the same settings by up to 21 tracks (above), so a single
figure between 0 and 4 says little about a setting.

With the frozen RTL and outline, the detector's convergence on the centre fills
the band's horizontal tracks. No trial removed the overflow with a grid that
keeps the IR limit. Trial 39's grid is the best found: 1 track with seed 1,
about half of run 9's overflow over four draws, and more IR margin and setup
slack than run 9 in sign-off's own checks. It has not had a whole sign-off run
(DRC, LVS, equivalence, gate-level runs and the rest), so the flow keeps run 9's
grid for now, and its 3 tracks over the derated capacity stay open, with the
detailed router clean.

Not done
--------

Every trial stopped at global routing except 20, 23, 32, 34 and 39. Only 34 (ir
at two alignments) and 39 (ir at all eight, slack and electrical) went to
sign-off checks, and the other IR figures are the own estimate. Only run 9's
settings and trial 39's were drawn with other seeds. Trial 39's grid in the
flow, with a whole sign-off run, is the next step. The flow still builds run 9.

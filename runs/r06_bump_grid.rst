Run 6: supply mesh sized for alternating bumps
==============================================

Until run 5 the IR drop was judged with each rail fed over its own M9 pin shapes,
which is not what the chip provides. The bump array has a 50 um pitch and
neighbouring bumps alternate between VDD and VSS, so each rail has one bump per
5,000 um2, 70.7 um from its nearest neighbours of the same rail. The IR estimate
(``make ir``) now runs after the clock tree with one 16 um pad at each bump, for
eight alignments of the array on a 25 um step, and the sign-off configuration
takes the same pads at the worst alignment (``signoff/bumps.toml``, written by
``scripts/bump_sources``).

On the run 5 layout the estimate read 3.76% at the worst alignment against the
2.4% limit. A trial in a scratch session rebuilt the grid on the run 5 clock-tree
database and compared the estimates at the same alignment:

====================================================== ===========
Grid (M8 and M9 straps)                                Worst drop
====================================================== ===========
1.6 um every 12.8 um for each rail (run 5)             3.30%
2.0 um every 6 um for each rail                        1.38%
the same, with M7 straps every 6.4 um instead of 12.8  1.30%
====================================================== ===========

The drop is mostly sideways spreading in M8 and M9, which carry no signals, so
both layers are now filled to their width and spacing limits. Doubling M7 gained
only 0.08 points and would cost signal tracks, so M7 stays as it was.

=============================================== ================== ==================
Figure                                          Run 5              Run 6
=============================================== ================== ==================
IR estimate, worst of eight alignments          3.76%              1.84% (VSS, (50, 25) um)
sign-off ir, bumps at that alignment            not run            1.80% (12.6 mV)
setup WNS, SS (flow / sign-off)                 +32.5 / +38.5 ps   +22.2 / +27.5 ps
hold WNS, FF (flow / sign-off)                  +5.2 / +4.9 ps     +8.8 / +6.8 ps
sign-off slack and electrical                   84 of 84, 25 of 25 84 of 84, 25 of 25
router violations                               0                  0
=============================================== ================== ==================

The sign-off figures come from partial runs (ir alone, and slack with
electrical) on the layout of commit 2dc04ed. The IR figure rests on the SRAMs'
assumed power, so it is an estimate. The global router's own measure of tracks
over the derated capacity rose from 540 to 1,383, although M8 and M9 carry no
signals; detailed routing still finished with no violation, and the cause was not
found.

A shift simulation written at this time showed that this layout could not shift:
see run 7.

Release 1.4: run 14's layout with the release bars
==================================================

Release 1.4 is the layout of run 14. ``make signoff SIGNOFF_FLAGS=--record`` on
a clean clone of commit 6b39e89, with an empty build folder and an empty HOME,
built it, passed the whole sign-off run with 27 checks and every own check, and
recorded the figures in ``runs/signoff.csv`` (run 14 record). ``make release``
then ran the sign-off command's release bars on the same build, against those
figures.

Release bars
------------

``make release THREADS=8`` found the layout up to date and ran the sign-off
command with ``--release`` (four threads), from 19:02 to 20:17 (75 minutes),
alone on the machine but for its first minutes, which overlapped the end of
the own checks of ``make signoff``:

.. code-block:: text

   PASS  slack        84 of 84 items passed, 1292 s
   PASS  ir           2 of 2 items passed, 2408 s
   PASS  drc          3 of 3 items passed, 4271 s
   PASS  mutants      2 of 2 items passed, 4485 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS salu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures equal run 14's: setup +29.3 ps and hold +9.6 ps over every mode and
corner, 223.9 mW at the workload (SRAMs at their assumed power), 18,568 um2 of
cells, 1.377 m of wire, 71,806 um2 of die against the goal of 71,806 um2, and
1.84% of IR drop on VDD and 1.38% on VSS at the alignment in the bump file.
The DRC deck ran on 151 of the die's 752 windows of 10 um, the sample that the
command draws, and the 377,681 markers in the 15 rules that stock blocks also
break are not judged by it.

Own checks
----------

The own checks ran on the same build at the end of ``make signoff``, and their
results are in the run 14 record: floorplan 13 of 13, equivalence proved (exit
0), clock report, SLVT share 7.0%, scan chains, port buffers, the shift through
all 16 chains (no mismatch in 59,400 bits), no unknown control output after
reset on the RTL and the netlist, BIST with a fault planted in each SRAM in turn
(21 of 21), idle power 5.8% of full load, the views (12 of 12) and the scan
fault coverage (96.90% of the testable faults).

What the verdicts leave out
---------------------------

The lock comparison is not applicable in a clone that has no locked limits
beside it. The project's own open item in ``signoff/pending`` is not among the
sign-off command's items, and it stays open at this release:

======================================= ============================================================
Item                                    Figure
======================================= ============================================================
issue rate with masks that split a lane 0.5 instruction a cycle into one bank against 1.0, a miss
group                                   against the throughput requirement
======================================= ============================================================

Three of thirty mutants (one of twenty in control logic) survive the sign-off
bench, as in runs 9 and 11 to 13. Sign-off's rtl check leaves one register bit,
``u_scalar.part_row[31]``, to random simulation (run 14 record). The DRC deck
ran on the 151 of the die's 752 windows that the command samples.

Release 1.3: run 13's layout with the release bars
==================================================

Release 1.3 is the layout of run 13. ``make signoff SIGNOFF_FLAGS=--record`` on
a clean clone of commit b3b2b1d, with an empty build folder and an empty HOME,
built it, passed the whole sign-off run with 27 checks and every own check, and
recorded the figures in ``runs/signoff.csv`` (run 13 record). ``make release``
then ran the sign-off command's release bars on the same build, against those
figures.

Release bars
------------

``make release THREADS=8`` found the layout up to date and ran the sign-off
command with ``--release`` (four threads), from 06:24 to 08:15 (110 minutes),
for its first 48 minutes beside a run of ``.ci/run`` on another clone:

.. code-block:: text

   PASS  slack        84 of 84 items passed, 2490 s
   PASS  ir           2 of 2 items passed, 3975 s
   PASS  drc          3 of 3 items passed, 5932 s
   PASS  mutants      2 of 2 items passed, 6290 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS salu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures equal run 13's: setup +29.7 ps and hold +9.4 ps over every mode and
corner, 224.4 mW at the workload (SRAMs at their assumed power), 18,507 um2 of
cells, 1.385 m of wire, 71,806 um2 of die against the goal of 71,806 um2, and
1.83% of IR drop on VDD and 1.52% on VSS at the alignment in the bump file.

The DRC deck ran on 151 of the die's 752 windows of 10 um, the sample that the
sign-off command draws, as in the sign-off run ("the deck ran on 151 of the
die's 752 windows; --seed draws others"). The 377,519 markers in the 15 rules
that stock blocks also break are not judged by the command.

Further DRC draws
-----------------

After the release bars, ``signoff run signoff/salu.toml -j 12 --only drc
--seed N``, each with its own ``--out``, drew five other samples of 151 windows
on the same build, from 08:16 to 09:24 (12 to 14 minutes each). Every draw
passed with no marker in a judged rule:

======= ============ ================================
Seed    drc          Markers in the 15 unjudged rules
======= ============ ================================
2       3 of 3 pass  381,553
3       3 of 3 pass  378,320
4       3 of 3 pass  387,314
5       3 of 3 pass  380,142
6       3 of 3 pass  378,855
======= ============ ================================

The draws can overlap, so the six samples together cover part of the die and
not all of it.

Own checks
----------

The own checks ran on the same build at the end of ``make signoff``, and their
results are in the run 13 record: floorplan 13 of 13, equivalence proved (exit 0), clock
report, SLVT share 7.0%, scan chains, port buffers, the shift through all 16
chains (no mismatch in 59,400 bits), no unknown control output after reset on
the RTL and the netlist, BIST with a fault planted in each SRAM in turn (21 of
21), idle power 6.2% of full load, the views (12 of 12) and the scan fault
coverage (96.82% of the testable faults). ``make ir-alignments`` on the same
build passed at all eight alignments of the bump array.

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
bench, as in runs 9, 11 and 12. Sign-off's rtl check leaves one register bit,
``u_scalar.part_row[31]``, to random simulation (run 13 record).

Release 1.0: sign-off and release bars from a clean clone
=========================================================

Release 1.0 is the layout of run 9, built again from a clean clone of commit
d55a906 with an empty build folder and an empty HOME. The commits after run 9
change the abstract's obstructions, the views check, the release target and
documents, and none of them reaches the layout, so the rebuild gave run 9's
layout again, line for line.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran from 04:14 to 05:49 (95 minutes,
eight threads for the flow and four for the sign-off command). The flow repeated
run 9's stage results, the command ended in SIGNOFF PASS, and every own check
passed after it (exit 0). The recorded figures equal those of run 9, so
``runs/signoff.csv`` is unchanged.

.. code-block:: text

   salu route: 3 tracks over the derated capacity, setup slack 6.5 ps
   salu eco: cells added 171
   salu eco: nets rerouted 314
   salu eco: router violations 0
   PASS  slack        84 of 84 items passed, 1638 s
   PASS  drc          3 of 3 items passed, 4319 s
   PASS  mutants      2 of 2 items passed, 4630 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS salu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The own checks on the same build passed. The equivalence step (``make equiv``)
proved the final netlist equal to the RTL in 36 s, and the others printed:

.. code-block:: text

   13 passed, 0 failed                                      (make check)
   clock report: pass                                       (make clocks)
   PASS SLVT share 6.7%, limit 28%                          (make cells)
   PASS scan chains: 0 faults                               (make scan)
   PASS port buffers: 0 ports without their own buffer      (make ports)
   scan-flush PASS: 16 of 16 chains, 1687 to 1688 cycles, 0 mismatches in 59400 bits, no x after flush
   xcheck PASS: rtl and netlist
   bist_faults PASS: 21 of 21 cases, every planted fault reported on its own macro alone (61 s)
   idle_power PASS: idle 5.14 mW, full load 95.38 mW, ratio 5.4% (limit 15%)
   views PASS: 12 of 12 checks, against 2305 ports and 109027 nets
   scan_fault_coverage: 86.80% fault coverage, 96.81% test coverage, 691208 of 796324 faults detected PASS

The views check held the new abstract to its edges and layers:

.. code-block:: text

   views salu.lef PASS: 464.13 x 154.71 um, 2305 signal pins on M4 M5 M6 M7 on their edges, VDD and VSS on M8 M9, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 SLVTN SLVTP
   views corners PASS: median clock to output fast 273.2 ps, typical 346.1 ps, slow 476.3 ps

Release bars
------------

``make release`` then ran the sign-off command with ``--release`` on the same
build, from 05:51 to 07:09 (78 minutes, four threads). It passed every check
again, and this time compared the figures with ``runs/signoff.csv``, which the
recording run had written rather than compared:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS salu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

What the verdicts leave out
---------------------------

The lock comparison is not applicable in a clone that has no locked limits
beside it. It was run on the working checkout at the same commit and passed.

The release bars judge the sign-off command's own items. The project's own
open items in ``signoff/pending`` are not among them, and they stay open at
this release:

======================================= ============================================================
Item                                    Figure
======================================= ============================================================
issue rate with masks that split a lane 0.5 instruction a cycle into one bank against 1.0, a miss
group                                   against the throughput requirement
global routing overflow                 3 tracks over the derated capacity, router DRC clean
======================================= ============================================================

Two items that are no target stay open as well: ``aclk`` arrives +23.3 ps (SS)
and -8.2 ps (FF) off the mean of its ``clk`` partners, and three of thirty
mutants (one of twenty in control logic) survive the sign-off bench. Both are
described in the run 9 record.

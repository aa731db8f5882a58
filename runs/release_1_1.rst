Release 1.1: run 11's layout with the release bars, from a clean clone
======================================================================

Release 1.1 is the layout of run 11, built again from a clean clone of commit
09b27bf with an empty build folder and an empty HOME, on a machine that had
been replaced since run 11's sign-off run. The commits after run 11 change
documents only, and the rebuild gave run 11's routed DEF again (same
checksum). Run 11's own sign-off run (``make signoff SIGNOFF_FLAGS=--record`` on
commit 53b731a) had recorded the figures in ``runs/signoff.csv``, so this run
judged the release bars against them.

Release bars
------------

``make release THREADS=8`` built the layout and ran the sign-off command with
``--release`` (four threads), from 16:32 to 18:11 (99 minutes, about 6 of them
for the flow). It passed every check and compared the figures with
``runs/signoff.csv``:

.. code-block:: text

   salu route: 1 tracks over the derated capacity, setup slack 17.9 ps
   salu eco: cells added 117
   salu eco: nets rerouted 215
   salu eco: router violations 0
   salu final: slow setup 24.6 ps, hold 29.1 ps
   salu final: fast setup 186.4 ps, hold 10.0 ps
   PASS  slack        84 of 84 items passed, 1898 s
   PASS  ir           2 of 2 items passed, 2672 s
   PASS  drc          3 of 3 items passed, 5368 s
   PASS  mutants      2 of 2 items passed, 5576 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS salu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures equal run 11's: setup +30.9 ps and hold +9.8 ps over every mode and
corner, 224.9 mW at the workload (SRAMs at their assumed power), 18,580 um2 of
cells, 1.420 m of wire, 71,806 um2 of die against the goal of 71,806 um2.

Own checks
----------

The own checks then ran on the same build, one after another:

.. code-block:: text

   13 passed, 0 failed                                        (make check)
   equivalence proved, exit 0 after 43 s                      (make equiv)
   clock report: pass                                         (make clocks)
   PASS SLVT share 7.2%, limit 28%                            (make cells)
   PASS scan chains: 0 faults                                 (make scan)
   PASS port buffers: 0 ports without their own buffer        (make ports)
   scan-flush PASS: 16 of 16 chains, 1687 to 1688 cycles, 0 mismatches in 59400 bits, no x after flush
   xcheck PASS: rtl and netlist
   bist_faults PASS: 21 of 21 cases, every planted fault reported on its own macro alone (70 s)
   idle_power PASS: idle 5.81 mW, full load 94.14 mW, ratio 6.2% (limit 15%)
   views PASS: 12 of 12 checks, against 2305 ports and 109972 nets
   scan_fault_coverage: 86.74% fault coverage, 96.85% test coverage, 695696 of 802012 faults detected PASS

The fault coverage failed at first, because the new machine had no python-sat,
which the script's proof of leftover faults imports:

.. code-block:: text

   error: python-sat is not installed (No module named 'pysat'); run with --no-sat to skip the SAT pass
   scan_fault_coverage: could not be measured FAIL

``make fault-coverage`` now installs the packages of ``requirements.txt`` into a
virtual environment under ``build/`` first (commit cdfa687). With that Makefile
copied into the clone, the check ran again on the same build and passed, with
the figures above, which equal run 11's. The other checks ran at commit
09b27bf.

The clock report of the release build gives these insertion delays, skews and
slews (ps); the ``aclk`` registers arrive +12.8 ps after their 147 ``clk``
partners at SS, -0.2 ps at TT and -11.1 ps at FF.

======= ======= ======= ============= ====== =========
Clock   Corner  Mean    Earliest to   Skew   Slew max
                        latest
======= ======= ======= ============= ====== =========
clk     SS      372.9   354.7, 390.8  36.0   32.9
clk     TT      275.9   262.6, 294.1  31.5   24.6
clk     FF      222.0   209.3, 240.1  30.7   21.1
aclk    SS      385.5   384.5, 386.6  2.1    23.1
aclk    FF      214.2   212.6, 215.1  2.4    14.8
tck     SS      156.2   153.6, 157.5  3.9    13.7
======= ======= ======= ============= ====== =========

The views' check read a median clock to output of 281.7 ps in the fast view,
357.4 ps in the typical one and 492.1 ps in the slow one, each written in a
session of its own corner.

What the verdicts leave out
---------------------------

The lock comparison is not applicable in a clone that has no locked limits
beside it; it passed on the working checkout at run 11. ``make signoff`` was
not run again on this machine: the release bars repeat every check of the
sign-off run, and the own checks ran separately as above.

The project's own open items in ``signoff/pending`` are not among the sign-off
command's items, and they stay open at this release:

======================================= ============================================================
Item                                    Figure
======================================= ============================================================
issue rate with masks that split a lane 0.5 instruction a cycle into one bank against 1.0, a miss
group                                   against the throughput requirement
global routing overflow                 1 track over the derated capacity, router DRC clean
======================================= ============================================================

Three of thirty mutants (one of twenty in control logic) survive the sign-off
bench, as in run 9, and 1,692 of the 4,178 hold buffers sit on lane outputs,
most of them from the repair's padding of ends that meet hold narrowly (run 11
record).

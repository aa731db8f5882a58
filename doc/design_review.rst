=============
Design review
=============

The plan was worked through against the requirements before design work. Each
row below is a case that broke the plan, with its severity, its fix or the
reason for none, and the test or run that covers it. R1 to R12 were found in the
plan as first written, and R13 to R17 in the plan after those fixes. R16
replaces the fix of R6.

Bench runs are named by their ``+test=`` argument, own checks by their ``make``
target, and implementation runs by their number in the table of runs. Figures
quoted here name their run, and the run records have the rest.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - 
     - Failing case
     - Severity
     - Fix, or why none
     - Covered by
   * - R1
     - Mask 0x7FFF, sources in banks 1 to 3, every destination unflagged in
       bank 0. The SRAM has no bit mask, so each write is a read and a write of
       one macro, bank 0 commits every other cycle and issue falls to 0.5 a
       cycle although the bank condition holds.
     - serious
     - Each SRAM of a bank is written separately. Full groups are written
       directly, empty groups are left alone, and only a split group is read
       first, as an arbitrated bank access. Group-aligned masks (0x00FF, 0x0FFF)
       then issue one a cycle. A mask that splits a group cannot with these
       SRAMs, and that rate is in the specification (Throughput) and stays on
       the list of misses.
     - ``+test=workload`` (issue rate with full masks), ``+test=masks``
       (group-aligned and split masks)
   * - R2
     - Mask 0x00FF, two uniform instructions back to back into unflagged
       registers of bank 0. The first holds the bank for a read-merge-write, and
       the second scalar result has nowhere to wait.
     - serious
     - Every dispatched instruction, lane or scalar, takes a result slot, and
       scalar results wait in the same buffer as lane results.
     - ``+test=uniform``
   * - R3
     - The arbitrate stage was budgeted to a group register, but the SRAM
       samples the address on that edge. With the early SRAM clock, the collar
       multiplexer, SRAM setup and 270 um to the farthest group the slack was
       about -36 ps.
     - serious
     - Each group keeps a copy of the entries' row addresses and only the
       grants cross the block, on M6/M7. Placed timing of run 1 still missed
       by 129 ps, so the spare cycle went into this stage and the grants are
       registered beside the SRAMs (Floorplan and clocking plan, Timing
       budgets).
     - placed timing at the slow corner, reporting this path (-129 ps in run 1,
       gone from the failing paths in run 2, and WNS +10.9 ps at placement in
       run 3)
   * - R4
     - From a random start state the flags sit behind a clock gate that opens
       only on a flag write. Nothing writes a flag in reset, so the flags keep
       random values and the first instruction reads an unwritten uniform word.
     - serious
     - Each domain's synchronized reset opens every clock gate in its domain,
       and a BIST start opens the flag gate.
     - ``+test=scan``, which starts from a random state (Verilator's
       random initial values), resets the core and checks through the
       ``CONFLICTS`` counter that the flags of never-written registers are
       clear; ``+test=resets`` checks the first instruction after each reset,
       and also starts from a random state and writes every SRAM after each
       reset and reads it back. The first access of 12 of the 20 SRAMs (banks
       0 and 1 of each group and the four uniform banks) is a checked write,
       which catches a reset that leaves the SRAM pair gates shut. Banks 2 and
       3 are read first, so a stale collar there goes unseen. Which collars
       start in a BIST state depends on the simulator's random seed (the run
       uses seed 5), so a change of simulator version can blunt this run
       without warning.
   * - R5
     - After a BIST the start bit stays set. A core reset cleared the record of
       the finished run, BIST started again two edges after release with the
       scheduler port open, and an instruction taken meanwhile read March
       patterns.
     - serious
     - BIST starts on a rising edge of the synchronized start bit, and the
       core's copy follows the synchronizer during reset. The start bit is
       updated on the falling edge of ``tck`` in Update-DR, so a bit that rises
       during a reset has passed the synchronizer by the release.
       ``sched_ready`` is low from the start request, BIST waits for the
       pipeline to drain, and the port stays closed until done.
     - ``+test=bist`` (core reset with the start bit set, then traffic, and an
       instruction offered during BIST) and ``+test=resets`` (a start bit
       updated 10 ns before the release of a 60-cycle reset, at ``tck`` 40 ns)
   * - R6
     - With VDD and VSS alternating on the bump array, each rail has half the
       feeds, and the drop scales to about 3.6% at the workload against 2.4%.
     - serious
     - The array was read as a feed for each rail every 50 um. That reading was
       wrong and R16 replaces it.
     - see R16
   * - R7
     - Sixteen credited results draining one every two cycles leave about nine
       waiting, about 10,000 cells against the 4,500 planned.
     - minor
     - The buffer depth is derived in the specification, now 16 slots (R13),
       and the cell estimate is raised (Floorplan and clocking plan, Area and
       outline).
     - the cell count at first synthesis (run 1), ``+test=backpressure``
   * - R8
     - A 12 um channel less halos leaves rows under 14 um, where the stock tap
       command places nothing, and ASAP7 wants every cell within 30 um of a tap.
     - minor
     - The flow's tap step adds a tap at each end of every row piece that the
       stock command left without one, the channel rows among them.
     - ``make check`` on the floorplan and the placed design, and
       ``signoff run --early`` on the placed design, both in the landing
       checks
   * - R9
     - The kit's SRAM models OR a write into the old word, so a March C- ``w0``
       after ``w1`` reads back 1.
     - minor
     - Plain-overwrite models of the three SRAM modules, checked against the
       Liberty pin lists, are used in all simulations and named as the
       macros' models for sign-off.
     - ``+test=bist`` on RTL, and ``make bist-netlist`` on the final netlist
       (run 9, 21 of 21 cases)
   * - R10
     - A chain that ends on the first stage of the BIST start synchronizer fails
       the crossing check after layout.
     - minor
     - The stitcher keeps synchronizer stages in order and never ends a chain on
       a first stage.
     - the sign-off command's crossings check on the routed layout (passed in
       the release run on the build of run 9). ``make scan`` traces the chains
       and their lockup latches but does not look for synchronizers.
   * - R11
     - A status read during a core reset can sample bits while they change.
     - minor
     - The specification makes a capture while ``rst_n`` is low undefined, and
       every later one valid. ``rst_n`` clears the TAP's copy of the done bit
       at once, so a capture just after the release reads done 0.
     - ``+test=bist`` (capture during and after a core reset, and a capture 4
       to 6 ``clk`` cycles after a 40-cycle reset at ``tck`` 20 and 60 ns) and
       ``+test=tap`` (the same capture after a failing BIST)
   * - R12
     - 12 lanes would need 28 SRAMs.
     - minor
     - ``LANES`` is 16 or 8, both with 20 SRAMs.
     - All runs use 16. No run covers 8 yet.

Review of the fixed plan
========================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - 
     - Failing case
     - Severity
     - Fix, or why none
     - Covered by
   * - R13
     - Lane latency 8, mask 0x7FFF, destinations in one bank. Results commit one
       every two cycles, and a buffer of nine overflows with 16 credits, so
       results are lost.
     - serious
     - Sixteen result slots, one for each credit (specification, Result slots
       and credits).
     - ``+test=backpressure``
   * - R14
     - Neither scan nor BIST tests the logic around the SRAMs, so a stuck
       crossbar input or write-data bit escapes.
     - serious
     - In scan mode the SRAMs are not accessed. Each collar's bypass register
       captures what the macro's pins would see (enable, write enable and
       address after the BIST multiplexers, and the write word after the
       merge), returns it as read data, and feeds the merge and the BIST
       compare (specification, Scan). Up to run 8 the capture took the
       functional inputs ahead of the BIST multiplexers and the merge, which
       left 47,752 stuck-at faults blocked in the collars.
     - ``+test=scan``'s collar check against the specification's formula on
       every scan-mode edge, and ``make fault-coverage`` on the final netlist
       (run 9: 96.81% test coverage, 86.80% fault coverage; run 8: 91.31% and 81.51%)
   * - R15
     - A lane result from before a core reset arrives after it and is written
       to a new instruction's destination.
     - serious
     - Lane latency is at most 32 cycles and ``rst_n`` is held for at least 40,
       so all such results arrive during the reset and are dropped.
     - ``+test=resets``
   * - R16
     - The IR model had twice the bumps that the array provides, because it fed
       each rail every 50 um.
     - serious
     - Neighbouring bumps are modelled 50 um apart, alternating VDD and VSS, at
       the worst alignment to the block, and the grid is sized for that before
       the outline is frozen (Floorplan and clocking plan, Power grid and IR
       drop).
     - the IR estimate after the clock tree at eight alignments (3.76% with
       the first mesh in run 5, 1.84% once M8 and M9 were filled in run 6,
       1.96% with the M3 straps of run 9), then sign-off's ir check with pads
       (1.80% in run 6, 2.05% in run 8 at one alignment, and at every one of
       the eight in run 9, worst 2.13% on VSS, in run 11, worst 1.90% on
       VDD, and in runs 12 and 13, worst 1.83% on VDD; in run 14 1.84% on
       VDD at that alignment alone), all estimates on the SRAMs' assumed
       power
   * - R17
     - A synchronizer on the release of ``trst_n`` made the TAP ignore the first
       two ``tck`` edges after it.
     - serious
     - ``trst_n`` goes straight to the asynchronous resets of the TAP flops, and
       ``tap_tms`` must be high while ``trst_n`` rises.
     - ``+test=tap``

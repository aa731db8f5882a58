Runs
====

One row for each implementation run that decided something. Slack is at the
slow corner (SS, 0.63 V, 100 C) against the 740.7 ps clock, with 5% derates and
22 ps of setup uncertainty; hold is at the fast corner. A dash means the stage
was not reached.

===== ========================== ========= ======== ========= ======= ======== ===== ============
Run   Stage reached              Cells     WNS ps   TNS ns    Hold    Overflow DRC   Area um2
===== ========================== ========= ======== ========= ======= ======== ===== ============
1     placement                  111,290   -129     -32.5     181 v   -        -     39,976
2     placement                  120,444   -95      -7.6      128 v   -        -     40,408
3     placement                  83,204    +10.9    0         119 v   -        -     37,627
4     GDS, whole sign-off        83,204    +18.0    0         -6.5    425      0     44,116 cells
5     GDS, partial sign-off      83,204    +32.5    0         +4.9    540      0     44,234 cells
6     GDS, partial sign-off      83,204    +22.2    0         +6.8    1,383    0     44,056 cells
7     GDS, partial sign-off      83,204    +11.2    0         +6.3    1,116    0     44,118 cells
8     GDS, whole sign-off        83,204    +11.5    0         +8.9    705      0     42,562 cells
9     GDS, whole sign-off        86,556    +20.5    0         +9.0    3        0     42,838 cells
11    GDS, whole sign-off        86,556    +24.6    0         +9.8    1        0     42,456 cells
12    GDS, whole sign-off        86,556    +25.7    0         +9.4    1        0     42,383 cells
13    GDS, whole sign-off        86,556    +24.0    0         +9.4    0        0     42,383 cells
14    GDS, whole sign-off        86,452    +12.9    0         +9.6    0        0     42,723 cells
===== ========================== ========= ======== ========= ======= ======== ===== ============

Hold counts marked v are violating endpoints with ideal clocks before any hold
repair; other hold figures are the worst slack in ps at the fast corner. Overflow
is the global router's count of tracks over the derated capacity. Area is the
synthesized cell and SRAM area, or the placed cell area where it says so.

Records:

- `Run 1 <r01_trial_placement.rst>`_: first full-size placement; arbitration to the SRAM pins
- `Run 2 <r02_registered_grants.rst>`_: grants registered beside the SRAMs; clock-gate inference
- `Run 3 <r03_sram_inputs_registered.rst>`_: every SRAM input registered beside its macro
- `Run 4 <r04_first_gds.rst>`_: clock tree, routing, GDS and the first whole sign-off run
- `Run 5 <r05_port_buffers.rst>`_: port buffers kept through placement; slack and electrical pass
- `Run 6 <r06_bump_grid.rst>`_: IR drop fed from alternating bumps; M8 and M9 filled with the mesh
- `Run 7 <r07_gate_test_enable.rst>`_: inferred clock gates open with ``scan_en``, so the chains shift
- `Run 8 <r08_stitch_by_subtree.rst>`_: chains stitched by clock subtree; the first whole sign-off
  run of a layout
- `Run 9 <r09_final_layout.rst>`_: scan capture at the SRAM pins, M3 straps and density screens
  against the routing bottleneck, HB delay cells for hold, the post-route ECO stage
- `Run 10 <r10_overflow_trials.rst>`_: 41 trials on run 9's netlist against the last global-routing
  overflow, which sits where the detector's nets converge; run 9's settings stay
- `Run 11 <r11_final_grid.rst>`_: single M6 straps north of the SRAMs with denser M7 straps; the
  last track over the derated capacity and the attempts against it
- `Run 12 <r12_scan_order.rst>`_: scan chains stitched in strips two flops wide, so that their
  steps run on the vertical layers; a route-stage hook that moves apart the cells under a
  router violation
- `Run 13 <r13_route_edges.rst>`_: the hook after global routing moves the nets off any gcell edge that
  the router leaves over its derated capacity; the first layout with none
- `Run 14 <r14_tap_scan_enable.rst>`_: the TAP's update registers on the falling edge of ``tck``,
  ``rst_n`` clearing the TAP's copy of BIST done, and ``scan_en`` timed in shift mode
- `Release 1.0 <release_1_0.rst>`_: run 9's layout rebuilt from a clean clone of d55a906,
  sign-off and the release bars
- `Release 1.1 <release_1_1.rst>`_: run 11's layout rebuilt from a clean clone of 09b27bf on a
  new machine, the release bars and every own check
- `Release 1.2 <release_1_2.rst>`_: run 12's layout, the release bars on the build of its
  sign-off run
- `Release 1.3 <release_1_3.rst>`_: run 13's layout, the release bars on the build of its
  sign-off run
- `Release 1.4 <release_1_4.rst>`_: run 14's layout, the release bars on the build of its
  sign-off run
- `Run 9, test simulation <r09_test_simulation.rst>`_: BIST with planted SRAM faults, scan
  flush through every chain and unknown outputs after reset, on the final netlist

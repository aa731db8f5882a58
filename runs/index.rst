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
===== ========================== ========= ======== ========= ======= ======== ===== ============

Hold counts marked v are violating endpoints with ideal clocks before any hold
repair. Area is the synthesized cell and SRAM area.

Records:

- `Run 1 <r01_trial_placement.rst>`_: first full-size placement; arbitration to the SRAM pins
- `Run 2 <r02_registered_grants.rst>`_: grants registered beside the SRAMs; clock-gate inference

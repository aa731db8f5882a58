Run 5: port buffers kept through placement
==========================================

Run 4 failed the port-buffer rule on ``lane_res_mask[2]`` and ``sched_valid``,
and missed hold at the fast corner by 6.5 ps on the first of them. Comparing the
databases stage by stage showed the cause inside timing-driven global placement:
the stock step adds 655 input buffers, and the placer's own repair pass then
dropped those two, so they met an AO32 and a NAND2 directly already in the
placed design. (The commit that fixed it speaks of a repair step after
placement, which is not quite where it happened.)

The flow now buffers the ports in its own hook just before global placement and
marks each port-to-buffer net dont-touch, so repair may resize the buffer but
not remove it. The scan port buffers are moved next to their pins, because the
first try left them at the chain ends and their input slew reached 1.18 ns
against a 0.32 ns limit. An own check (``make ports``) fails when a signal port
meets anything but a single buffer or inverter; it failed on the run 4 layout
for exactly those two ports.

The same commit b1a5ba1 was built in a scratch folder and again as the project's
build, with identical results.

====================================== ================== ==================
Figure                                 Run 4              Run 5
====================================== ================== ==================
standard cells (no fill, taps)         123,437            124,764
utilization                            64%                64%
global route, tracks over derated      425, +7.0 ps       540, +17.6 ps
capacity, setup
setup WNS, SS (flow / sign-off)        +18.0 / +21.1 ps   +32.5 / +38.5 ps
hold WNS, FF (flow / sign-off)         -4.1 / -6.5 ps     +5.2 / +4.9 ps
sign-off electrical                    24 of 25           25 of 25
sign-off slack (4 modes, 3 corners)    76 of 84           84 of 84
``clk`` skew, SS                       41 ps              47.1 ps
port groups (lane, sched, axi), SS     -19.5 to +8.4 ps   -19.3 to +13.8 ps
``aclk`` against its ``clk`` partners  +19.8 ps (SS)      +14.4 ps SS, -11.9 FF
SLVT share                             4.6%               3.8%
scan chains                            1,684 to 1,685     1,687 to 1,688
====================================== ================== ==================

The worst hold path is now a scan-input path. ``aclk`` stays 12 to 14 ps off its
partners: after routing the ``clk`` tree comes out 16 to 21 ps faster at SS than
the estimate that the ``aclk`` delay chain is tuned on, and the 26 ps spread
between SS and FF means another buffer count only trades one corner for the
other. The fix is to tune the chain after global routing, or to build part of the
delay from wire.

Checked on run 5 by the sign-off command, in partial runs: electrical and slack
in every mode and corner, and structure, crossings, gate simulation (24 of 24
runs on the synthesized and final netlists), power (226.7 mW, of which 134.4 mW
is the SRAMs at their assumed figures, so an estimate) and static IR drop (1.31%,
9.2 mV, with each rail fed over its 36 M9 pin shapes, not over the bump array
that the requirement describes). The CI script passed on a clean clone. Not yet
run whole on this layout, so no figures are recorded in runs/signoff.csv.

include = ["signoff/salu.limits.toml", "signoff/bumps.toml"]
design = "design.json"
patience = 3

# The Makefile's build folder; -D build=FOLDER judges another one.
[vars]
build = "build/salu"

[files]
synth = "$build/synth/salu.v"
def = "$build/results/asap7/salu/base/6_final.def"
gds = "$build/results/asap7/salu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the control port answers only OKAY and SLVERR, whose low bit is 0"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.done", "u_tap.bist_start"]
reason = "BIST done enters the TCK domain and the TAP's start bit the core domain, each through two flops"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_core.meta", "u_reset_sync_core.sync", "u_tap.u_done_sync.meta", "u_tap.u_done_sync.sync"]
modes = ["func", "bist"]
reason = "the core reset is asserted asynchronously and released through its two-stage synchronizer; it also clears the TAP's copy of BIST done at once, whose input the reset holds at 0 by the release"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
to = ["u_reset_sync_axi.meta", "u_reset_sync_axi.sync"]
modes = ["func", "bist"]
reason = "the AXI reset is asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "static"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "while shifting, the scan-mode bypass takes both resets straight to the synchronous reset of every flop, and the tester holds them high for the whole shift"

[[crossing]]
scheme = "qualified"
from = ["g_group[*].u_group.g_bank[*].u_sram.bist_fail", "u_uniform_bank.g_bank[*].u_sram.bist_fail"]
to = ["u_tap.dr_shift"]
reason = "the fail bits hold still once BIST is done, and the TAP captures them only after the synchronized done bit"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.bist_start", "u_tap.dr_shift", "u_tap.ir", "u_tap.ir_shift", "u_tap.state", "u_tap.tdo"]
reason = "trst_n resets the TAP's flops directly so that the TAP follows TMS from the first TCK edge after release; TMS is held high while trst_n rises, so no TAP flop changes at the release edge"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk to aclk flops, added by the stitching after global placement"

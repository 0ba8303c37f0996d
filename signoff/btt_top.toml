include = "signoff/btt_top.limits.toml"
design = "design.json"
patience = 4

[vars]
build = "build/flow"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched after the first global placement"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches where a scan chain changes clock domain"

# POWER
# Feed points from signoff/power_sources.py on the routed DEF.
[power]
workload = "test=full_load"
from_ns = "sweep_start_ns"
to_ns = "sweep_end_ns"
sources.VDD = [["TopMetal1", 520.0, 2217.38], ["TopMetal1", 520.0, 5.26], ["TopMetal1", 1480.0, 2217.38], ["TopMetal1", 1480.0, 5.26], ["TopMetal1", 2440.0, 2217.38], ["TopMetal1", 2440.0, 5.26]]
sources.VSS = [["TopMetal1", 490.0, 2217.38], ["TopMetal1", 490.0, 5.26], ["TopMetal1", 1510.0, 2217.38], ["TopMetal1", 1510.0, 5.26], ["TopMetal1", 2470.0, 2217.38], ["TopMetal1", 2470.0, 5.26]]

# CROSSINGS
# Capture takes every reset straight from its pin (test_mode bypasses the synchronizers).
[[crossing]]
scheme = "other"
from = ["hrst_n", "rst_n", "trst_n"]
modes = ["capture"]
reason = "test_mode bypasses the reset synchronizers in capture, so the tester controls each reset directly"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_core_reset_host.stage1", "u_core_reset_host.stage2"]
reason = "core reset, released through a synchronizer in clk and, for the register port, in hclk"

[[crossing]]
scheme = "reset"
from = ["hrst_n"]
to = ["u_host_reset.stage1", "u_host_reset.stage2"]
reason = "host reset, released through a synchronizer in hclk"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP is reset directly by trst_n, asynchronously and without a synchronizer, to stay in step with the chip's other TAPs"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.acknowledge", "u_host.request", "u_sequencer.run_active", "u_tap.mbist_start", "u_mbist.done", "u_config.tables_valid", "u_indexer.locked", "u_mbist.running"]
reason = "register-port request and acknowledge, BIST start and done, and status levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_host.request_write", "u_host.request_addr", "u_host.request_wdata"]
to = ["u_config.write", "u_config.addr", "u_config.wdata"]
reason = "request fields have no reset and change in hclk only at the edge that raises the request, so they stay stable, through a host reset too, until clk has taken them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_host.response_data"]
to = ["u_host.reg_rdata"]
reason = "read data is held in clk while the acknowledge is up and registered in hclk on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail", "u_mbist.signature"]
to = ["u_tap.dr_shift"]
reason = "fail flags and signatures are held after a run and captured in tck only while the synchronized done is high"

# DECKS
# Over 10,000 cells a release leaves the extra rules out too; they take most of an hour on this die.
[decks]
extra_rules = false

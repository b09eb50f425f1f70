include = "signoff/dss_slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dss_slice/1_synth.v"
odb = "build/dss_slice/6_final.odb"
gds = "build/dss_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched by placement after synthesis"

# outputs that a mode does not use still get a delay, so that no endpoint is unconstrained
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "status_*"
modes = ["shift"]
output_ns = [0.0, 3.0]

# the lanes, timebase and resets are held static while the chains shift (constraints/shift.sdc)
[[timing.port]]
name = "rx_data*"
modes = ["shift"]
input_ns = [0.5, 3.0]

[[timing.port]]
name = "rx_ctrl"
modes = ["shift"]
input_ns = [0.5, 3.0]

[[timing.port]]
name = "rx_rst_n"
modes = ["shift"]
input_ns = [0.5, 3.0]

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.5, 3.0]

[[timing.port]]
name = "time_*"
modes = ["shift"]
input_ns = [0.5, 3.0]

# nothing samples the tx lanes while the chains shift, and their launch flops run on the early tap, about
# 240 ps ahead of the tree's mean, so their hold bound in this mode allows that lead
[[timing.port]]
name = "tx_*"
modes = ["shift"]
output_ns = [0.3, 3.0]

# the tx launch flops (R7) and the rx capture flops (R14) sit on early taps so that the lanes meet their
# pin windows; their ports are timed against the pins
[[timing.offset]]
name = ["u_tx_framer.launch_*", "u_lane_rx.u_capture.*"]
reason = "TX launch and RX capture flip-flops are clocked from early taps for the source-synchronous pin windows"

# bump feed points of the chip grid, 50 um apart a rail on M9, as flow/dss_slice/pdn.tcl places them
[power]
sources.VDD = [["M9", 387.500, 12.500], ["M9", 387.500, 62.500], ["M9", 387.500, 112.500], ["M9", 387.500, 162.500], ["M9", 387.500, 212.500], ["M9", 387.500, 262.500], ["M9", 337.500, 12.500], ["M9", 337.500, 62.500], ["M9", 337.500, 112.500], ["M9", 337.500, 162.500], ["M9", 337.500, 212.500], ["M9", 337.500, 262.500], ["M9", 287.500, 12.500], ["M9", 287.500, 62.500], ["M9", 287.500, 112.500], ["M9", 287.500, 162.500], ["M9", 287.500, 212.500], ["M9", 287.500, 262.500], ["M9", 237.500, 12.500], ["M9", 237.500, 62.500], ["M9", 237.500, 112.500], ["M9", 237.500, 162.500], ["M9", 237.500, 212.500], ["M9", 237.500, 262.500], ["M9", 187.500, 162.500], ["M9", 187.500, 212.500], ["M9", 187.500, 262.500], ["M9", 137.500, 162.500], ["M9", 137.500, 212.500], ["M9", 137.500, 262.500], ["M9", 87.500, 162.500], ["M9", 87.500, 212.500], ["M9", 87.500, 262.500], ["M9", 37.500, 162.500], ["M9", 37.500, 212.500], ["M9", 37.500, 262.500]]
sources.VSS = [["M9", 362.500, 37.500], ["M9", 362.500, 87.500], ["M9", 362.500, 137.500], ["M9", 362.500, 187.500], ["M9", 362.500, 237.500], ["M9", 312.500, 37.500], ["M9", 312.500, 87.500], ["M9", 312.500, 137.500], ["M9", 312.500, 187.500], ["M9", 312.500, 237.500], ["M9", 262.500, 37.500], ["M9", 262.500, 87.500], ["M9", 262.500, 137.500], ["M9", 262.500, 187.500], ["M9", 262.500, 237.500], ["M9", 212.500, 37.500], ["M9", 212.500, 87.500], ["M9", 212.500, 137.500], ["M9", 212.500, 187.500], ["M9", 212.500, 237.500], ["M9", 162.500, 187.500], ["M9", 162.500, 237.500], ["M9", 112.500, 187.500], ["M9", 112.500, 237.500], ["M9", 62.500, 187.500], ["M9", 62.500, 237.500], ["M9", 12.500, 187.500], ["M9", 12.500, 237.500]]

# clock-domain crossings (specification, Lane crossing and Resets)
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage_first", "u_core_reset_sync.stage_last", "u_rx_reset_sync.stage_first", "u_rx_reset_sync.stage_last"]
modes = ["func"]
reason = "core_rst_n asserts both domains' resets asynchronously and each is released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset_sync.stage_first", "u_rx_reset_sync.stage_last"]
modes = ["func"]
reason = "rx_rst_n from the PHY resets the rx_fclk domain through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_cdc.flush", "u_lane_cdc.wr_gray", "u_lane_cdc.wr_ptr[2]", "u_lane_rx.aligned", "u_rx_reset_sync.stage_last"]
reason = "the FIFO's Gray write pointer (its top bit is the binary pointer's, which synthesis merged), the flush state, the aligned flag and the rx-side reset state each enter a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_lane_cdc.entry_data", "u_lane_cdc.entry_ctrl"]
to = ["u_lane_cdc.rd_data", "u_lane_cdc.rd_ctrl"]
reason = "FIFO words are read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "other"
from = ["u_lane_cdc.entry_data"]
to = ["scan_out"]
reason = "the rx_fclk chain ends on a FIFO entry, and scan_out carries it only while the chains shift; in func mode nothing samples scan_out"


include = "signoff/dss_slice.limits.toml"
design = "design.json"
# every tool's time-out, times this: in run15's whole run, with the other checks and the project's own beside it,
# the rtl check took 6,736 s, matched 2,212 fewer registers and gave its proof a conflict limit of 100 instead
# of 3,000, and failed; alone on the same build it passed in 521 s, and in the release run in 4,300 s
patience = 8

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

# the bench's cases past the twelve runs that the design file may hold; they do not count at a release
[[extra_bench]]
top = "dss_slice_tb"
files = ["tb/dss_slice_tb.sv"]
plusargs = ["+case=one_absent", "+case=link_losses", "+case=request_loss", "+case=stop_slot", "+case=stop_enable"]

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

# feed points of the chip's bumps, 50 um apart on each rail: three on every M9 strap of the rail that a 16 um pad
# covers, as flow/dss_slice/pdn.tcl writes them to build/dss_slice/power_sources.toml
[power]
sources.VDD = [["M9", 219.405, 11.370], ["M9", 219.405, 18.370], ["M9", 219.405, 25.370], ["M9", 211.072, 11.370], ["M9", 211.072, 18.370], ["M9", 211.072, 25.370], ["M9", 269.403, 11.370], ["M9", 269.403, 18.370], ["M9", 269.403, 25.370], ["M9", 261.070, 11.370], ["M9", 261.070, 18.370], ["M9", 261.070, 25.370], ["M9", 319.401, 11.370], ["M9", 319.401, 18.370], ["M9", 319.401, 25.370], ["M9", 311.068, 11.370], ["M9", 311.068, 18.370], ["M9", 311.068, 25.370], ["M9", 369.399, 11.370], ["M9", 369.399, 18.370], ["M9", 369.399, 25.370], ["M9", 361.066, 11.370], ["M9", 361.066, 18.370], ["M9", 361.066, 25.370], ["M9", 244.404, 61.370], ["M9", 244.404, 68.370], ["M9", 244.404, 75.370], ["M9", 236.071, 61.370], ["M9", 236.071, 68.370], ["M9", 236.071, 75.370], ["M9", 294.402, 61.370], ["M9", 294.402, 68.370], ["M9", 294.402, 75.370], ["M9", 286.069, 61.370], ["M9", 286.069, 68.370], ["M9", 286.069, 75.370], ["M9", 344.400, 61.370], ["M9", 344.400, 68.370], ["M9", 344.400, 75.370], ["M9", 336.067, 61.370], ["M9", 336.067, 68.370], ["M9", 336.067, 75.370], ["M9", 394.398, 61.370], ["M9", 394.398, 68.370], ["M9", 394.398, 75.370], ["M9", 386.065, 61.370], ["M9", 386.065, 68.370], ["M9", 386.065, 75.370], ["M9", 219.405, 111.370], ["M9", 219.405, 118.370], ["M9", 219.405, 125.370], ["M9", 211.072, 111.370], ["M9", 211.072, 118.370], ["M9", 211.072, 125.370], ["M9", 269.403, 111.370], ["M9", 269.403, 118.370], ["M9", 269.403, 125.370], ["M9", 261.070, 111.370], ["M9", 261.070, 118.370], ["M9", 261.070, 125.370], ["M9", 319.401, 111.370], ["M9", 319.401, 118.370], ["M9", 319.401, 125.370], ["M9", 311.068, 111.370], ["M9", 311.068, 118.370], ["M9", 311.068, 125.370], ["M9", 369.399, 111.370], ["M9", 369.399, 118.370], ["M9", 369.399, 125.370], ["M9", 361.066, 111.370], ["M9", 361.066, 118.370], ["M9", 361.066, 125.370], ["M9", 44.412, 161.370], ["M9", 44.412, 168.370], ["M9", 44.412, 175.370], ["M9", 36.079, 161.370], ["M9", 36.079, 168.370], ["M9", 36.079, 175.370], ["M9", 94.410, 161.370], ["M9", 94.410, 168.370], ["M9", 94.410, 175.370], ["M9", 86.077, 161.370], ["M9", 86.077, 168.370], ["M9", 86.077, 175.370], ["M9", 144.408, 161.370], ["M9", 144.408, 168.370], ["M9", 144.408, 175.370], ["M9", 136.075, 161.370], ["M9", 136.075, 168.370], ["M9", 136.075, 175.370], ["M9", 194.406, 161.370], ["M9", 194.406, 168.370], ["M9", 194.406, 175.370], ["M9", 186.073, 161.370], ["M9", 186.073, 168.370], ["M9", 186.073, 175.370], ["M9", 244.404, 161.370], ["M9", 244.404, 168.370], ["M9", 244.404, 175.370], ["M9", 236.071, 161.370], ["M9", 236.071, 168.370], ["M9", 236.071, 175.370], ["M9", 294.402, 161.370], ["M9", 294.402, 168.370], ["M9", 294.402, 175.370], ["M9", 286.069, 161.370], ["M9", 286.069, 168.370], ["M9", 286.069, 175.370], ["M9", 344.400, 161.370], ["M9", 344.400, 168.370], ["M9", 344.400, 175.370], ["M9", 336.067, 161.370], ["M9", 336.067, 168.370], ["M9", 336.067, 175.370], ["M9", 394.398, 161.370], ["M9", 394.398, 168.370], ["M9", 394.398, 175.370], ["M9", 386.065, 161.370], ["M9", 386.065, 168.370], ["M9", 386.065, 175.370], ["M9", 19.413, 211.370], ["M9", 19.413, 218.370], ["M9", 19.413, 225.370], ["M9", 11.080, 211.370], ["M9", 11.080, 218.370], ["M9", 11.080, 225.370], ["M9", 69.411, 211.370], ["M9", 69.411, 218.370], ["M9", 69.411, 225.370], ["M9", 61.078, 211.370], ["M9", 61.078, 218.370], ["M9", 61.078, 225.370], ["M9", 119.409, 211.370], ["M9", 119.409, 218.370], ["M9", 119.409, 225.370], ["M9", 111.076, 211.370], ["M9", 111.076, 218.370], ["M9", 111.076, 225.370], ["M9", 169.407, 211.370], ["M9", 169.407, 218.370], ["M9", 169.407, 225.370], ["M9", 161.074, 211.370], ["M9", 161.074, 218.370], ["M9", 161.074, 225.370], ["M9", 219.405, 211.370], ["M9", 219.405, 218.370], ["M9", 219.405, 225.370], ["M9", 211.072, 211.370], ["M9", 211.072, 218.370], ["M9", 211.072, 225.370], ["M9", 269.403, 211.370], ["M9", 269.403, 218.370], ["M9", 269.403, 225.370], ["M9", 261.070, 211.370], ["M9", 261.070, 218.370], ["M9", 261.070, 225.370], ["M9", 319.401, 211.370], ["M9", 319.401, 218.370], ["M9", 319.401, 225.370], ["M9", 311.068, 211.370], ["M9", 311.068, 218.370], ["M9", 311.068, 225.370], ["M9", 369.399, 211.370], ["M9", 369.399, 218.370], ["M9", 369.399, 225.370], ["M9", 361.066, 211.370], ["M9", 361.066, 218.370], ["M9", 361.066, 225.370], ["M9", 44.412, 261.370], ["M9", 44.412, 268.370], ["M9", 44.412, 275.370], ["M9", 36.079, 261.370], ["M9", 36.079, 268.370], ["M9", 36.079, 275.370], ["M9", 94.410, 261.370], ["M9", 94.410, 268.370], ["M9", 94.410, 275.370], ["M9", 86.077, 261.370], ["M9", 86.077, 268.370], ["M9", 86.077, 275.370], ["M9", 144.408, 261.370], ["M9", 144.408, 268.370], ["M9", 144.408, 275.370], ["M9", 136.075, 261.370], ["M9", 136.075, 268.370], ["M9", 136.075, 275.370], ["M9", 194.406, 261.370], ["M9", 194.406, 268.370], ["M9", 194.406, 275.370], ["M9", 186.073, 261.370], ["M9", 186.073, 268.370], ["M9", 186.073, 275.370], ["M9", 244.404, 261.370], ["M9", 244.404, 268.370], ["M9", 244.404, 275.370], ["M9", 236.071, 261.370], ["M9", 236.071, 268.370], ["M9", 236.071, 275.370], ["M9", 294.402, 261.370], ["M9", 294.402, 268.370], ["M9", 294.402, 275.370], ["M9", 286.069, 261.370], ["M9", 286.069, 268.370], ["M9", 286.069, 275.370], ["M9", 344.400, 261.370], ["M9", 344.400, 268.370], ["M9", 344.400, 275.370], ["M9", 336.067, 261.370], ["M9", 336.067, 268.370], ["M9", 336.067, 275.370], ["M9", 394.398, 261.370], ["M9", 394.398, 268.370], ["M9", 394.398, 275.370], ["M9", 386.065, 261.370], ["M9", 386.065, 268.370], ["M9", 386.065, 275.370]]
sources.VSS = [["M9", 240.238, 11.370], ["M9", 240.238, 18.370], ["M9", 240.238, 25.370], ["M9", 231.905, 11.370], ["M9", 231.905, 18.370], ["M9", 231.905, 25.370], ["M9", 290.236, 11.370], ["M9", 290.236, 18.370], ["M9", 290.236, 25.370], ["M9", 281.903, 11.370], ["M9", 281.903, 18.370], ["M9", 281.903, 25.370], ["M9", 340.234, 11.370], ["M9", 340.234, 18.370], ["M9", 340.234, 25.370], ["M9", 331.901, 11.370], ["M9", 331.901, 18.370], ["M9", 331.901, 25.370], ["M9", 390.232, 11.370], ["M9", 390.232, 18.370], ["M9", 390.232, 25.370], ["M9", 381.899, 11.370], ["M9", 381.899, 18.370], ["M9", 381.899, 25.370], ["M9", 215.239, 61.370], ["M9", 215.239, 68.370], ["M9", 215.239, 75.370], ["M9", 206.906, 61.370], ["M9", 206.906, 68.370], ["M9", 206.906, 75.370], ["M9", 265.237, 61.370], ["M9", 265.237, 68.370], ["M9", 265.237, 75.370], ["M9", 256.904, 61.370], ["M9", 256.904, 68.370], ["M9", 256.904, 75.370], ["M9", 315.235, 61.370], ["M9", 315.235, 68.370], ["M9", 315.235, 75.370], ["M9", 306.902, 61.370], ["M9", 306.902, 68.370], ["M9", 306.902, 75.370], ["M9", 365.233, 61.370], ["M9", 365.233, 68.370], ["M9", 365.233, 75.370], ["M9", 356.900, 61.370], ["M9", 356.900, 68.370], ["M9", 356.900, 75.370], ["M9", 240.238, 111.370], ["M9", 240.238, 118.370], ["M9", 240.238, 125.370], ["M9", 231.905, 111.370], ["M9", 231.905, 118.370], ["M9", 231.905, 125.370], ["M9", 290.236, 111.370], ["M9", 290.236, 118.370], ["M9", 290.236, 125.370], ["M9", 281.903, 111.370], ["M9", 281.903, 118.370], ["M9", 281.903, 125.370], ["M9", 340.234, 111.370], ["M9", 340.234, 118.370], ["M9", 340.234, 125.370], ["M9", 331.901, 111.370], ["M9", 331.901, 118.370], ["M9", 331.901, 125.370], ["M9", 390.232, 111.370], ["M9", 390.232, 118.370], ["M9", 390.232, 125.370], ["M9", 381.899, 111.370], ["M9", 381.899, 118.370], ["M9", 381.899, 125.370], ["M9", 15.247, 161.370], ["M9", 15.247, 168.370], ["M9", 15.247, 175.370], ["M9", 6.914, 161.370], ["M9", 6.914, 168.370], ["M9", 6.914, 175.370], ["M9", 65.245, 161.370], ["M9", 65.245, 168.370], ["M9", 65.245, 175.370], ["M9", 56.912, 161.370], ["M9", 56.912, 168.370], ["M9", 56.912, 175.370], ["M9", 115.243, 161.370], ["M9", 115.243, 168.370], ["M9", 115.243, 175.370], ["M9", 106.910, 161.370], ["M9", 106.910, 168.370], ["M9", 106.910, 175.370], ["M9", 165.241, 161.370], ["M9", 165.241, 168.370], ["M9", 165.241, 175.370], ["M9", 156.908, 161.370], ["M9", 156.908, 168.370], ["M9", 156.908, 175.370], ["M9", 215.239, 161.370], ["M9", 215.239, 168.370], ["M9", 215.239, 175.370], ["M9", 206.906, 161.370], ["M9", 206.906, 168.370], ["M9", 206.906, 175.370], ["M9", 265.237, 161.370], ["M9", 265.237, 168.370], ["M9", 265.237, 175.370], ["M9", 256.904, 161.370], ["M9", 256.904, 168.370], ["M9", 256.904, 175.370], ["M9", 315.235, 161.370], ["M9", 315.235, 168.370], ["M9", 315.235, 175.370], ["M9", 306.902, 161.370], ["M9", 306.902, 168.370], ["M9", 306.902, 175.370], ["M9", 365.233, 161.370], ["M9", 365.233, 168.370], ["M9", 365.233, 175.370], ["M9", 356.900, 161.370], ["M9", 356.900, 168.370], ["M9", 356.900, 175.370], ["M9", 40.246, 211.370], ["M9", 40.246, 218.370], ["M9", 40.246, 225.370], ["M9", 31.913, 211.370], ["M9", 31.913, 218.370], ["M9", 31.913, 225.370], ["M9", 90.244, 211.370], ["M9", 90.244, 218.370], ["M9", 90.244, 225.370], ["M9", 81.911, 211.370], ["M9", 81.911, 218.370], ["M9", 81.911, 225.370], ["M9", 140.242, 211.370], ["M9", 140.242, 218.370], ["M9", 140.242, 225.370], ["M9", 131.909, 211.370], ["M9", 131.909, 218.370], ["M9", 131.909, 225.370], ["M9", 190.240, 211.370], ["M9", 190.240, 218.370], ["M9", 190.240, 225.370], ["M9", 181.907, 211.370], ["M9", 181.907, 218.370], ["M9", 181.907, 225.370], ["M9", 240.238, 211.370], ["M9", 240.238, 218.370], ["M9", 240.238, 225.370], ["M9", 231.905, 211.370], ["M9", 231.905, 218.370], ["M9", 231.905, 225.370], ["M9", 290.236, 211.370], ["M9", 290.236, 218.370], ["M9", 290.236, 225.370], ["M9", 281.903, 211.370], ["M9", 281.903, 218.370], ["M9", 281.903, 225.370], ["M9", 340.234, 211.370], ["M9", 340.234, 218.370], ["M9", 340.234, 225.370], ["M9", 331.901, 211.370], ["M9", 331.901, 218.370], ["M9", 331.901, 225.370], ["M9", 390.232, 211.370], ["M9", 390.232, 218.370], ["M9", 390.232, 225.370], ["M9", 381.899, 211.370], ["M9", 381.899, 218.370], ["M9", 381.899, 225.370], ["M9", 15.247, 261.370], ["M9", 15.247, 268.370], ["M9", 15.247, 275.370], ["M9", 6.914, 261.370], ["M9", 6.914, 268.370], ["M9", 6.914, 275.370], ["M9", 65.245, 261.370], ["M9", 65.245, 268.370], ["M9", 65.245, 275.370], ["M9", 56.912, 261.370], ["M9", 56.912, 268.370], ["M9", 56.912, 275.370], ["M9", 115.243, 261.370], ["M9", 115.243, 268.370], ["M9", 115.243, 275.370], ["M9", 106.910, 261.370], ["M9", 106.910, 268.370], ["M9", 106.910, 275.370], ["M9", 165.241, 261.370], ["M9", 165.241, 268.370], ["M9", 165.241, 275.370], ["M9", 156.908, 261.370], ["M9", 156.908, 268.370], ["M9", 156.908, 275.370], ["M9", 215.239, 261.370], ["M9", 215.239, 268.370], ["M9", 215.239, 275.370], ["M9", 206.906, 261.370], ["M9", 206.906, 268.370], ["M9", 206.906, 275.370], ["M9", 265.237, 261.370], ["M9", 265.237, 268.370], ["M9", 265.237, 275.370], ["M9", 256.904, 261.370], ["M9", 256.904, 268.370], ["M9", 256.904, 275.370], ["M9", 315.235, 261.370], ["M9", 315.235, 268.370], ["M9", 315.235, 275.370], ["M9", 306.902, 261.370], ["M9", 306.902, 268.370], ["M9", 306.902, 275.370], ["M9", 365.233, 261.370], ["M9", 365.233, 268.370], ["M9", 365.233, 275.370], ["M9", 356.900, 261.370], ["M9", 356.900, 268.370], ["M9", 356.900, 275.370]]

# clock-domain crossings (specification, Lane crossing and Resets)
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage_first", "u_core_reset_sync.stage_hold_n", "u_rx_reset_sync.stage_first", "u_rx_reset_sync.stage_hold_n"]
modes = ["func"]
reason = "core_rst_n asserts both domains' resets asynchronously and each is released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset_sync.stage_first", "u_rx_reset_sync.stage_hold_n"]
modes = ["func"]
reason = "rx_rst_n from the PHY resets the rx_fclk domain through its synchronizer, whose later stages only stretch the release"

[[crossing]]
scheme = "other"
from = ["u_lane_rx.aligned"]
to = ["scan_out"]
reason = "the rx_fclk chain ends on the lane receiver's aligned flag; scan_out carries it only while the chains shift, and in func mode nothing samples scan_out"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_cdc.flush", "u_lane_cdc.wr_gray", "u_lane_rx.aligned", "u_rx_reset_sync.stage_hold_n[6]"]
reason = "the FIFO's Gray write pointer, the flush state, the aligned flag and the rx-side reset state each enter a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_lane_cdc.entry_data", "u_lane_cdc.entry_ctrl"]
to = ["u_lane_cdc.rd_data", "u_lane_cdc.rd_ctrl"]
reason = "FIFO words are read only once the synchronized write pointer shows them written"

`verilator_config

// scan chains are stitched in the layout, so the rtl leaves these inputs unread
lint_off -rule UNUSEDSIGNAL -file "*rtl/dss_slice.sv" -match "*scan_en*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/dss_slice.sv" -match "*scan_in*"

// reserved control word bits are ignored
lint_off -rule UNUSEDSIGNAL -file "*rtl/ctrl_decode.sv" -match "*in_ctrl*24:16*"

// the behavioural sram models carry the bench's error injection and collision probe, written in the
// blocking style of a simulation model
lint_off -rule BLKSEQ -file "*tb/models/*"
lint_off -rule PROCASSINIT -file "*tb/models/*"
lint_off -rule UNUSEDSIGNAL -file "*tb/models/fakeram_256x128.v" -match "*other*"

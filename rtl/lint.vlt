`verilator_config

// scan chains are stitched in the layout, so the rtl leaves these inputs unread
lint_off -rule UNUSEDSIGNAL -file "*rtl/dss_slice.sv" -match "*scan_en*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/dss_slice.sv" -match "*scan_in*"

// reserved control word bits are ignored
lint_off -rule UNUSEDSIGNAL -file "*rtl/ctrl_decode.sv" -match "*in_ctrl*24:16*"

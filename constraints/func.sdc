set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 904.2 [get_ports core_clk]
create_clock -name rx_fclk -period 2034.5 [get_ports rx_fclk]

# tx_fclk leaves from its divider flop, so its lanes are timed against the clock at the pin
create_generated_clock -name tx_fclk -source [get_ports core_clk] -divide_by 2 [get_ports tx_fclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# test_mode low selects core_clk and rx_fclk at both clock muxes
set_case_analysis 0 [get_ports test_mode]
# scan_en low keeps every scan flop on its functional input and every clock gate on its enable
set_case_analysis 0 [get_ports scan_en]

# the scan inputs and scan_clk are held in functional mode
set_case_analysis 0 [get_ports {scan_clk scan_in*}]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 4 [get_ports {tx_data* tx_fclk}]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# timebase and status
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 450 [get_ports time_*]
set_input_delay {*}$core_outside -min 0 [get_ports time_*]
set_output_delay {*}$core_outside -max 400 [get_ports status_*]
set_output_delay {*}$core_outside -min 0 [get_ports status_*]

# rx lanes, center-aligned ddr
set rx_lanes [get_ports {rx_data* rx_ctrl}]
set_input_delay -clock rx_fclk -max 827 $rx_lanes
set_input_delay -clock rx_fclk -min 190 $rx_lanes
set_input_delay -clock rx_fclk -clock_fall -add_delay -max 827 $rx_lanes
set_input_delay -clock rx_fclk -clock_fall -add_delay -min 190 $rx_lanes

# tx lanes, edge-aligned ddr, every bit within 50 ps of the tx_fclk edge at the pins
set tx_lanes [get_ports tx_data*]
set_output_delay -clock tx_fclk -max -50 $tx_lanes
set_output_delay -clock tx_fclk -min 50 $tx_lanes
set_output_delay -clock tx_fclk -clock_fall -add_delay -max -50 $tx_lanes
set_output_delay -clock tx_fclk -clock_fall -add_delay -min 50 $tx_lanes

# a lane bit and the tx_fclk edge that it travels with leave on the same core_clk edge
set_multicycle_path 0 -setup -start -to $tx_lanes
set_multicycle_path -1 -hold -start -to $tx_lanes

# lane crossing
# the fifo's gray pointers and held words must settle within a core_clk period, wherever the trees end
set_max_delay 900 -ignore_clock_latency -from [get_clocks rx_fclk] -to [get_clocks core_clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_fclk]
# both directions are resampled by two-flop synchronizers, which have no hold relation to the source
set_false_path -hold -from [get_clocks rx_fclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_fclk]

# synchronizer stages
set sync_first [get_cells {u_lane_cdc.u_*_sync.stage_first* u_core_reset_sync.stage_first* u_rx_reset_sync.stage_first*}]
set sync_second [get_pins {u_lane_cdc.u_*_sync.stage_last_n*/D u_core_reset_sync.stage_hold_n*/D u_rx_reset_sync.stage_hold_n?0?*/D}]
# a second stage has the rest of the period to resolve only while nothing but a wire follows the first one, so
# the path between them is held far inside the period, which keeps repair and placement from spending it
set_max_delay 200 -from $sync_first -to $sync_second

# scan outputs follow the last flop of each chain and take the status budget
set_output_delay {*}$core_outside -max 400 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# resets
# both resets assert asynchronously and are released through their own synchronizers
set_max_delay 900 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n}]
# a reset pin has no clock, so it has no hold relation to either domain
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n}]

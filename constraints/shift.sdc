set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode
# test_mode high selects scan_clk at both clock muxes and holds both reset synchronizers released
set_case_analysis 1 [get_ports test_mode]
# scan_en high puts every scan flop on its scan input and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# scan ports
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]

# the lanes, timebase and resets are held static while the chains shift, so their hold bound allows the
# capture tap's lead over the tree
set held_inputs [get_ports {rx_data* rx_ctrl time_* core_rst_n rx_rst_n}]
set_input_delay {*}$scan_outside -max 3000 $held_inputs
set_input_delay {*}$scan_outside -min 500 $held_inputs

# every output is sampled like a scan output while the chains shift
set_output_delay {*}$scan_outside -max 3000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
# nothing samples the tx lanes while the chains shift, and their launch flops lead the tree by about 240 ps
set_output_delay {*}$scan_outside -min 300 [get_ports {tx_data* tx_fclk}]

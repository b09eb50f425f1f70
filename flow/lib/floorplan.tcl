source flow/lib/common.tcl
source flow/lib/scan.tcl
read_kit
read_verilog $build_dir/1_synth.v
link_design $design

source flow/$design/floorplan.tcl

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 0 -halo_width_y 0

source flow/$design/pdn.tcl

swap_scan_flops

save_stage 2_floorplan

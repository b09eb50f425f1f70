# timing repair over all three flavors, the slvt share held by the floorplan check
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes 500

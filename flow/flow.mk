FLOW_DIR  := $(BUILD)/$(DESIGN)
FLOW_LOGS := $(FLOW_DIR)/logs
NUM_CORES ?= 8
OPENROAD  := openroad -exit -no_splash -threads $(NUM_CORES)
ROUTE_ITERATIONS ?= 64
FLOW_ENV  := DESIGN=$(DESIGN) NUM_CORES=$(NUM_CORES) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)
FLOW_LIB  := flow/lib/common.tcl flow/$(DESIGN)/setup.tcl

.PHONY: synth floorplan place cts global-route route eco final gds flow-ci check-floorplan early layout-image routed-image clean-flow

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
global-route: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/5_6_clock.odb
final gds: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/1_synth.v: $(RTL) flow/lib/synth.tcl flow/$(DESIGN)/setup.tcl
	mkdir -p $(FLOW_LOGS)
	$(FLOW_ENV) yosys -c flow/lib/synth.tcl > $(FLOW_LOGS)/1_synth.log 2>&1 || (tail -20 $(FLOW_LOGS)/1_synth.log; exit 1)
	grep -A2 "cells$$" $(FLOW_DIR)/1_synth_stat.txt | head -3

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v $(FLOW_LIB) flow/lib/floorplan.tcl flow/$(DESIGN)/floorplan.tcl \
  flow/$(DESIGN)/pdn.tcl
	$(FLOW_ENV) $(OPENROAD) flow/lib/floorplan.tcl > $(FLOW_LOGS)/2_floorplan.log 2>&1 || (tail -20 $(FLOW_LOGS)/2_floorplan.log; exit 1)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/2_floorplan.odb flow/lib/place.tcl flow/lib/scan.tcl flow/$(DESIGN)/place.tcl \
  flow/$(DESIGN)/tx_lanes.tcl flow/$(DESIGN)/scan_inputs.tcl \
  constraints/func.sdc
	$(FLOW_ENV) $(OPENROAD) flow/lib/place.tcl > $(FLOW_LOGS)/3_place.log 2>&1 || (tail -20 $(FLOW_LOGS)/3_place.log; exit 1)
	cat $(FLOW_DIR)/3_place.rpt

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_place.odb flow/lib/cts.tcl flow/lib/mirror.tcl flow/$(DESIGN)/clock.tcl constraints/func.sdc \
  flow/lib/lane_slack.tcl
	$(FLOW_ENV) $(OPENROAD) flow/lib/cts.tcl > $(FLOW_LOGS)/4_cts.log 2>&1 || (tail -20 $(FLOW_LOGS)/4_cts.log; exit 1)
	cat $(FLOW_DIR)/4_cts.rpt

$(FLOW_DIR)/4_2_shift.odb: $(FLOW_DIR)/4_cts.odb flow/lib/shift_hold.tcl constraints/shift.sdc
	$(FLOW_ENV) $(OPENROAD) flow/lib/shift_hold.tcl > $(FLOW_LOGS)/4_2_shift.log 2>&1 || (tail -20 $(FLOW_LOGS)/4_2_shift.log; exit 1)
	grep -A3 "worst slack" $(FLOW_LOGS)/4_2_shift.log

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/4_2_shift.odb flow/lib/global_route.tcl flow/lib/lane_slack.tcl
	$(FLOW_ENV) $(OPENROAD) flow/lib/global_route.tcl > $(FLOW_LOGS)/5_1_grt.log 2>&1 || (tail -20 $(FLOW_LOGS)/5_1_grt.log; exit 1)
	grep -A12 "Final congestion report" $(FLOW_LOGS)/5_1_grt.log
	cat $(FLOW_DIR)/5_1_grt.rpt

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_1_grt.odb flow/lib/route.tcl
	$(FLOW_ENV) $(OPENROAD) flow/lib/route.tcl > $(FLOW_LOGS)/5_route.log 2>&1 || (tail -20 $(FLOW_LOGS)/5_route.log; exit 1)
	grep "violations" $(FLOW_LOGS)/5_route.log | tail -1

$(FLOW_DIR)/5_2_eco.odb: $(FLOW_DIR)/5_route.odb flow/lib/eco.tcl flow/lib/eco_apply.tcl
	$(FLOW_ENV) $(OPENROAD) flow/lib/eco.tcl > $(FLOW_LOGS)/5_2_eco.log 2>&1 || (tail -20 $(FLOW_LOGS)/5_2_eco.log; exit 1)
	$(FLOW_ENV) $(OPENROAD) flow/lib/eco_apply.tcl >> $(FLOW_LOGS)/5_2_eco.log 2>&1 || (tail -20 $(FLOW_LOGS)/5_2_eco.log; exit 1)
	grep "^eco" $(FLOW_LOGS)/5_2_eco.log

# core_clk skew: flavour swaps on the clock tree, a slow pass at SS, then fast passes at FF whose swaps are
# each kept only where SS allows them
SKEW_PASSES := slow fast verify fast verify
$(FLOW_DIR)/5_2_skew.odb: $(FLOW_DIR)/5_2_eco.odb flow/lib/eco_skew.tcl flow/$(DESIGN)/skew.tcl flow/lib/eco_apply.tcl
	rm -f $(FLOW_DIR)/5_2_skew_swaps.txt $(FLOW_DIR)/5_2_skew_swaps.txt.slow $(FLOW_DIR)/5_2_skew_swaps.txt.refused
	: > $(FLOW_LOGS)/5_2_skew.log
	for pass in $(SKEW_PASSES); do \
	  ECO_PASS=$$pass ECO_SOURCE=5_2_eco ECO_SWAPS=$(FLOW_DIR)/5_2_skew_swaps.txt $(FLOW_ENV) $(OPENROAD) \
	    flow/lib/eco_skew.tcl >> $(FLOW_LOGS)/5_2_skew.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_2_skew.log; exit 1; }; \
	done
	ECO_SOURCE=5_2_eco ECO_TARGET=5_2_skew $(FLOW_ENV) $(OPENROAD) flow/lib/eco_apply.tcl >> $(FLOW_LOGS)/5_2_skew.log 2>&1 || (tail -20 $(FLOW_LOGS)/5_2_skew.log; exit 1)
	grep -E "^eco skew .*(start|end)|^eco applied" $(FLOW_LOGS)/5_2_skew.log

$(FLOW_DIR)/5_3_hold.odb: $(FLOW_DIR)/5_2_skew.odb flow/lib/eco_hold.tcl constraints/func.sdc constraints/shift.sdc
	ECO_MODE=func ECO_SOURCE=5_2_skew ECO_TARGET=5_3_hold_func $(FLOW_ENV) $(OPENROAD) flow/lib/eco_hold.tcl \
	  > $(FLOW_LOGS)/5_3_hold.log 2>&1 || (tail -20 $(FLOW_LOGS)/5_3_hold.log; exit 1)
	ECO_MODE=shift ECO_SOURCE=5_3_hold_func ECO_TARGET=5_3_hold $(FLOW_ENV) $(OPENROAD) flow/lib/eco_hold.tcl \
	  >> $(FLOW_LOGS)/5_3_hold.log 2>&1 || (tail -20 $(FLOW_LOGS)/5_3_hold.log; exit 1)
	grep "^eco hold" $(FLOW_LOGS)/5_3_hold.log

$(FLOW_DIR)/5_4_eco_route.odb: $(FLOW_DIR)/5_3_hold.odb flow/lib/eco_route.tcl flow/lib/eco_route.sh
	$(FLOW_ENV) BUILD_DIR=$(FLOW_DIR) OPENROAD="$(OPENROAD)" bash flow/lib/eco_route.sh $(FLOW_LOGS)/5_4_eco_route.log \
	  || (tail -20 $(FLOW_LOGS)/5_4_eco_route.log; exit 1)
	grep -E "^eco|violations =" $(FLOW_LOGS)/5_4_eco_route.log | tail -5

# the block routed again reads some ps apart, so the flavour swaps run once more on its wires
$(FLOW_DIR)/5_5_eco.odb: $(FLOW_DIR)/5_4_eco_route.odb flow/lib/eco.tcl flow/lib/eco_apply.tcl
	ECO_SOURCE=5_4_eco_route ECO_TARGET=5_5_eco $(FLOW_ENV) $(OPENROAD) flow/lib/eco.tcl > $(FLOW_LOGS)/5_5_eco.log 2>&1 || (tail -20 $(FLOW_LOGS)/5_5_eco.log; exit 1)
	ECO_SOURCE=5_4_eco_route ECO_TARGET=5_5_eco $(FLOW_ENV) $(OPENROAD) flow/lib/eco_apply.tcl >> $(FLOW_LOGS)/5_5_eco.log 2>&1 || (tail -20 $(FLOW_LOGS)/5_5_eco.log; exit 1)
	grep "^eco" $(FLOW_LOGS)/5_5_eco.log

# core_clk clock ECO on the parasitics after the hold ECO's routing: the insertion search at SS and the search on
# the latest path at FF (flow/lib/eco_clock.tcl), the skew ECO's passes from its resizes (flow/lib/eco_skew.tcl), checks in func and
# shift mode at both corners, a report at both corners, the changes, and the routing of the
# resized cells' nets
CLOCK_ECO_CHECKS := slow:func fast:func fast:shift slow:shift
CLOCK_ECO_ENV := ECO_SOURCE=5_5_eco ECO_SIZES=$(FLOW_DIR)/5_6_clock_sizes.txt $(FLOW_ENV)
$(FLOW_DIR)/5_6_clock.odb: $(FLOW_DIR)/5_5_eco.odb flow/lib/eco_clock.tcl flow/lib/eco_skew.tcl flow/$(DESIGN)/skew.tcl \
  flow/lib/eco_route.tcl flow/lib/eco_route.sh
	rm -f $(FLOW_DIR)/5_6_clock_sizes.txt $(FLOW_DIR)/5_6_clock_sizes.txt.slow $(FLOW_DIR)/5_6_clock_sizes.txt.refused
	ECO_PASS=slow $(CLOCK_ECO_ENV) $(OPENROAD) flow/lib/eco_clock.tcl > $(FLOW_LOGS)/5_6_clock.log 2>&1 || \
	  (tail -20 $(FLOW_LOGS)/5_6_clock.log; exit 1)
	ECO_PASS=fast $(CLOCK_ECO_ENV) $(OPENROAD) flow/lib/eco_clock.tcl >> $(FLOW_LOGS)/5_6_clock.log 2>&1 || \
	  (tail -20 $(FLOW_LOGS)/5_6_clock.log; exit 1)
	for pass in $(SKEW_PASSES); do \
	  ECO_PASS=$$pass ECO_AFTER_HOLD=1 ECO_SOURCE=5_5_eco ECO_SWAPS=$(FLOW_DIR)/5_6_clock_sizes.txt $(FLOW_ENV) $(OPENROAD) \
	    flow/lib/eco_skew.tcl >> $(FLOW_LOGS)/5_6_clock.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_6_clock.log; exit 1; }; \
	done
	for check in $(CLOCK_ECO_CHECKS); do \
	  ECO_PASS=check ECO_CORNER=$${check%:*} ECO_MODE=$${check#*:} $(CLOCK_ECO_ENV) $(OPENROAD) flow/lib/eco_clock.tcl \
	    >> $(FLOW_LOGS)/5_6_clock.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_6_clock.log; exit 1; }; \
	done
	for corner in slow fast; do \
	  ECO_PASS=report ECO_CORNER=$$corner $(CLOCK_ECO_ENV) $(OPENROAD) flow/lib/eco_clock.tcl >> $(FLOW_LOGS)/5_6_clock.log 2>&1 || \
	    { tail -20 $(FLOW_LOGS)/5_6_clock.log; exit 1; }; \
	done
	ECO_PASS=apply ECO_TARGET=5_6_clock_placed $(CLOCK_ECO_ENV) $(OPENROAD) flow/lib/eco_clock.tcl >> $(FLOW_LOGS)/5_6_clock.log 2>&1 || \
	  (tail -20 $(FLOW_LOGS)/5_6_clock.log; exit 1)
	ECO_SOURCE=5_6_clock_placed ECO_TARGET=5_6_clock ECO_CHANGED=$(FLOW_DIR)/5_6_clock_placed_changed.txt $(FLOW_ENV) \
	  BUILD_DIR=$(FLOW_DIR) OPENROAD="$(OPENROAD)" bash flow/lib/eco_route.sh $(FLOW_LOGS)/5_6_clock_route.log \
	  || (tail -20 $(FLOW_LOGS)/5_6_clock_route.log; exit 1)
	grep -E "^eco (clock|skew) .*(start|end|report|apply)" $(FLOW_LOGS)/5_6_clock.log
	grep -E "^eco|violations =" $(FLOW_LOGS)/5_6_clock_route.log | tail -5

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_6_clock.odb flow/lib/final.tcl flow/lib/lane_slack.tcl
	$(FLOW_ENV) $(OPENROAD) flow/lib/final.tcl > $(FLOW_LOGS)/6_final.log 2>&1 || (tail -20 $(FLOW_LOGS)/6_final.log; exit 1)
	cat $(FLOW_DIR)/6_final.rpt

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb flow/lib/stream.py
	$(FLOW_ENV) klayout -zz -rd design=$(DESIGN) -rd build_dir=$(FLOW_DIR) -r flow/lib/stream.py \
	  > $(FLOW_LOGS)/6_stream.log 2>&1 || (tail -20 $(FLOW_LOGS)/6_stream.log; exit 1)

check-floorplan: $(FLOW_DIR)/3_place.odb
	$(FLOW_ENV) $(OPENROAD) scripts/check_floorplan.tcl

early: $(FLOW_DIR)/3_place.odb
	signoff run $(SIGNOFF) --early $(FLOW_DIR)/3_place.odb

flow-ci: check-floorplan early

IMAGE_STAGE ?= 3_place
layout-image: $(FLOW_DIR)/$(IMAGE_STAGE).odb
	$(FLOW_ENV) IMAGE_STAGE=$(IMAGE_STAGE) $(OPENROAD) flow/lib/image.tcl > $(FLOW_LOGS)/image.log 2>&1
	python3 flow/lib/image.py $(FLOW_DIR)/$(IMAGE_STAGE).boxes $(FLOW_DIR)/$(IMAGE_STAGE).png

routed-image: $(FLOW_DIR)/6_final.gds flow/lib/gds_image.py
	$${PYTHON_EXE:-python3} flow/lib/gds_image.py $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final_routing.png

clean-flow:
	rm -rf $(FLOW_DIR)

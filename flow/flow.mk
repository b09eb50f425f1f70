FLOW_DIR  := $(BUILD)/$(DESIGN)
FLOW_LOGS := $(FLOW_DIR)/logs
NUM_CORES ?= 8
OPENROAD  := openroad -exit -no_splash -threads $(NUM_CORES)
FLOW_ENV  := DESIGN=$(DESIGN) NUM_CORES=$(NUM_CORES)
FLOW_LIB  := $(wildcard flow/lib/*.tcl) flow/$(DESIGN)/setup.tcl

.PHONY: synth floorplan place flow-ci check-floorplan early layout-image clean-flow

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/1_synth.v: $(RTL) $(FLOW_LIB)
	mkdir -p $(FLOW_LOGS)
	$(FLOW_ENV) yosys -c flow/lib/synth.tcl > $(FLOW_LOGS)/1_synth.log 2>&1 || (tail -20 $(FLOW_LOGS)/1_synth.log; exit 1)
	grep -A2 "cells$$" $(FLOW_DIR)/1_synth_stat.txt | head -3

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pdn.tcl
	$(FLOW_ENV) $(OPENROAD) flow/lib/floorplan.tcl > $(FLOW_LOGS)/2_floorplan.log 2>&1 || (tail -20 $(FLOW_LOGS)/2_floorplan.log; exit 1)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/2_floorplan.odb flow/$(DESIGN)/place.tcl constraints/func.sdc
	$(FLOW_ENV) $(OPENROAD) flow/lib/place.tcl > $(FLOW_LOGS)/3_place.log 2>&1 || (tail -20 $(FLOW_LOGS)/3_place.log; exit 1)
	cat $(FLOW_DIR)/3_place.rpt

check-floorplan: $(FLOW_DIR)/3_place.odb
	$(FLOW_ENV) $(OPENROAD) scripts/check_floorplan.tcl

early: $(FLOW_DIR)/3_place.odb
	signoff run $(SIGNOFF) --early $(FLOW_DIR)/3_place.odb

flow-ci: check-floorplan early

layout-image: $(FLOW_DIR)/3_place.odb
	$(FLOW_ENV) IMAGE_STAGE=3_place $(OPENROAD) flow/lib/image.tcl > $(FLOW_LOGS)/image.log 2>&1
	python3 flow/lib/image.py $(FLOW_DIR)/3_place.boxes $(FLOW_DIR)/3_place.png

clean-flow:
	rm -rf $(FLOW_DIR)

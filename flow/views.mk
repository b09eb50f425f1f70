VIEWS_STAGE ?= 6_final
VIEWS_DIR   := $(FLOW_DIR)/views
VIEWS_ENV   := $(FLOW_ENV) STAGE=$(VIEWS_STAGE) BUILD_DIR=$(FLOW_DIR)
VIEWS_LOGS  := $(FLOW_DIR)/views_check
VIEWS_LIBS  := $(foreach corner,SS FF,$(foreach edge,late early,$(VIEWS_DIR)/$(DESIGN)_$(corner)_$(edge).lib))

.PHONY: views views-check pin-table

# parasitics and layout exist for the final database only; earlier stages are timed on placement estimates
VIEWS_SPEF := $(if $(filter 6_final,$(VIEWS_STAGE)),$(FLOW_DIR)/6_final.spef)
VIEWS_FINAL := $(if $(filter 6_final,$(VIEWS_STAGE)),$(VIEWS_DIR)/$(DESIGN).spef $(VIEWS_DIR)/$(DESIGN).gds)

views: $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN)_func.sdc $(VIEWS_DIR)/$(DESIGN)_shift.sdc $(VIEWS_LIBS) \
  $(VIEWS_FINAL)

$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v &: $(FLOW_DIR)/$(VIEWS_STAGE).odb flow/lib/views.tcl constraints/func.sdc
	mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
	$(VIEWS_ENV) $(OPENROAD) flow/lib/views.tcl > $(VIEWS_LOGS)/views.log 2>&1 || (tail -20 $(VIEWS_LOGS)/views.log; exit 1)
	grep "^views:" $(VIEWS_LOGS)/views.log

# one mode a session
$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(FLOW_DIR)/$(VIEWS_STAGE).odb $(VIEWS_SPEF) flow/lib/views_sdc.tcl constraints/%.sdc
	mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
	$(VIEWS_ENV) MODE=$* $(OPENROAD) flow/lib/views_sdc.tcl > $(VIEWS_LOGS)/sdc_$*.log 2>&1 || (tail -20 $(VIEWS_LOGS)/sdc_$*.log; exit 1)
	grep "^views:" $(VIEWS_LOGS)/sdc_$*.log

# one corner and one edge a session
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN)_func.sdc $(VIEWS_SPEF) flow/lib/views_liberty.tcl
	corner=$(word 1,$(subst _, ,$*)); edge=$(word 2,$(subst _, ,$*)); \
	$(VIEWS_ENV) CORNER=$$corner EDGE=$$edge $(OPENROAD) flow/lib/views_liberty.tcl > $(VIEWS_LOGS)/liberty_$*.log 2>&1 || \
	  (tail -20 $(VIEWS_LOGS)/liberty_$*.log; exit 1)
	grep "^views:" $(VIEWS_LOGS)/liberty_$*.log

# the early model takes its input pins from the late one
$(VIEWS_DIR)/$(DESIGN)_SS_early.lib: $(VIEWS_DIR)/$(DESIGN)_SS_late.lib
$(VIEWS_DIR)/$(DESIGN)_FF_early.lib: $(VIEWS_DIR)/$(DESIGN)_FF_late.lib

# the kit has one set of extraction rules, so one file of parasitics serves SS and FF
$(VIEWS_DIR)/$(DESIGN).spef: $(FLOW_DIR)/6_final.spef
	ln -f $< $@

$(VIEWS_DIR)/$(DESIGN).gds: $(FLOW_DIR)/6_final.gds
	ln -f $< $@

# the three checks on the views as they stand; a check without a verdict line counts as failed
views-check:
	@mkdir -p $(VIEWS_LOGS)
	@status=0; \
	$(VIEWS_ENV) $(OPENROAD) scripts/check_lef.tcl > $(VIEWS_LOGS)/check_lef.log 2>&1 || status=1; \
	grep -h "^LEF CHECK" $(VIEWS_LOGS)/check_lef.log || { echo "LEF CHECK FAIL: no verdict in $(VIEWS_LOGS)/check_lef.log"; status=1; }; \
	$(VIEWS_ENV) tclsh scripts/check_liberty.tcl > $(VIEWS_LOGS)/check_liberty.log 2>&1 || status=1; \
	grep -h "^LIBERTY CHECK" $(VIEWS_LOGS)/check_liberty.log || { echo "LIBERTY CHECK FAIL: no verdict in $(VIEWS_LOGS)/check_liberty.log"; status=1; }; \
	verdicts=""; sdc=PASS; \
	for mode in func shift; do \
	  $(VIEWS_ENV) MODE=$$mode sta -no_splash -exit scripts/check_sdc_views.tcl > $(VIEWS_LOGS)/check_sdc_$$mode.log 2>&1 || sdc=FAIL; \
	  verdict=$$(grep -h "^SDC CHECK" $(VIEWS_LOGS)/check_sdc_$$mode.log | sed 's/^SDC CHECK //'); \
	  [ -n "$$verdict" ] || { verdict="FAIL $$mode: no verdict"; sdc=FAIL; }; \
	  verdicts="$$verdicts, $$verdict"; \
	done; \
	echo "SDC CHECK $$sdc: $${verdicts#, }"; \
	[ $$sdc = PASS ] || status=1; \
	exit $$status

# the pin, supply and scan tables of the integration notes, from the database
pin-table: $(FLOW_DIR)/$(VIEWS_STAGE).odb flow/lib/views_tables.tcl
	mkdir -p $(VIEWS_LOGS)
	$(VIEWS_ENV) $(OPENROAD) flow/lib/views_tables.tcl > $(VIEWS_LOGS)/tables.log 2>&1 || (tail -20 $(VIEWS_LOGS)/tables.log; exit 1)
	grep "^tables:" $(VIEWS_LOGS)/tables.log

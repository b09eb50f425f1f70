SHELL := /bin/bash
export TMPDIR ?= /tmp

DESIGN   := dss_slice
BUILD    := build
RTL      := rtl/dss_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/mem/*.sv)) $(filter-out rtl/dss_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MODELS   := $(sort $(wildcard tb/models/*.v))
BENCH    := $(filter-out $(MODELS),$(sort $(wildcard tb/*.sv)))
CASES    := workload rx_reset core_reset both_resets tables unlocked weak_interleaved offsets open_slot dss_traffic ecc_inject r12_collision one_absent link_losses request_loss stop_slot stop_enable
SIGNOFF  := signoff/$(DESIGN).toml

.PHONY: check-floorplan-final scan-check sync-check clock-report xcheck all lint unit cases bench check ci test test-function test-flow signoff signoff-function clean

all: lint bench

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module $(DESIGN) rtl/lint.vlt $(RTL) $(MODELS)

unit:
	bash scripts/run_unit.sh

cases:
	python3 model/make_cases.py

$(BUILD)/bench/Vdss_slice_tb: $(RTL) $(MODELS) $(BENCH)
	mkdir -p $(BUILD)/bench
	verilator --binary --timing -O3 -Wno-fatal --top-module dss_slice_tb -Mdir $(BUILD)/bench/obj -o ../Vdss_slice_tb $(RTL) $(MODELS) $(BENCH) > $(BUILD)/bench/build.log 2>&1 || (tail -40 $(BUILD)/bench/build.log; exit 1)

bench: $(BUILD)/bench/Vdss_slice_tb
	@failed=""; for c in $(CASES); do \
	  echo "== $$c"; \
	  $(BUILD)/bench/Vdss_slice_tb +case=$$c +period_ns=0.9042 > $(BUILD)/bench/$$c.log 2>&1; \
	  grep -v "^- " $(BUILD)/bench/$$c.log | tail -3; \
	  if ! grep -qx "BENCH PASS" $(BUILD)/bench/$$c.log || grep -q "BENCH FAIL" $(BUILD)/bench/$$c.log; then failed="$$failed $$c"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failing cases:$$failed"; exit 1; fi

check:
	python3 -m model.selftest

-include flow/flow.mk
-include flow/views.mk

signoff-function:
	signoff run $(SIGNOFF) --only lock,design,bench,mutants

ci:
	bash .ci/run

# the checks that every landing runs: function sign-off groups and the flow through placement, side by side
test:
	$(MAKE) lint
	$(MAKE) check
	$(MAKE) -j 3 test-function test-flow unit

test-function:
	mkdir -p $(BUILD)
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/function

test-flow:
	$(MAKE) NUM_CORES=8 place
	$(MAKE) NUM_CORES=8 flow-ci

clean:
	rm -rf $(BUILD)/bench

# four-state check of the synthesized netlist
xcheck: $(BUILD)/$(DESIGN)/1_synth.v
	bash scripts/xcheck.sh $<

# clock insertion and skew, and the per-lane skew report, one corner a session
CLOCK_STAGE ?= 6_final
clock-report:
	mkdir -p $(BUILD)/reports
	for corner in SS FF; do \
	  STAGE=$(CLOCK_STAGE) CORNER=$$corner DESIGN=$(DESIGN) NUM_CORES=4 openroad -no_splash -exit scripts/clock_report.tcl \
	    > $(BUILD)/reports/clock_$${corner}.log 2>&1; status=$$?; \
	  grep -E "^FIGURE|^ +(data|lane|late|with)|^parasitics|^core_clk:|^resolution_time|^CLOCK" $(BUILD)/reports/clock_$${corner}.log; \
	  [ $$status -eq 0 ] || failed=1; \
	done; [ -z "$$failed" ]

# shift a pattern through every scan chain of a database's netlist
SCAN_STAGE ?= 6_final
check-floorplan-final:
	CHECK_STAGE=$(BUILD)/$(DESIGN)/6_final.odb DESIGN=$(DESIGN) openroad -no_splash -exit -threads 4 scripts/check_floorplan.tcl

scan-check:
	bash scripts/scan_check.sh $(SCAN_STAGE)

# no cell between the first and second stage of any synchronizer, in the synthesized and the final netlist
SYNC_NETLISTS ?= $(BUILD)/$(DESIGN)/1_synth.v $(BUILD)/$(DESIGN)/6_final.odb
sync-check:
	mkdir -p $(BUILD)/reports
	for netlist in $(SYNC_NETLISTS); do \
	  log=$(BUILD)/reports/sync_check_$$(basename $$netlist).log; \
	  CHECK_NETLIST=$$netlist DESIGN=$(DESIGN) openroad -no_splash -exit -threads 4 scripts/check_synchronizers.tcl \
	    > $$log 2>&1; status=$$?; \
	  grep -E "^(pass|FAIL|SYNCHRONIZER)|rror" $$log; \
	  [ $$status -eq 0 ] || failed=1; \
	done; [ -z "$$failed" ]

# the full run: every stage to GDS, then the sign-off command side by side with the views and the project's own
# checks, whose output follows the verdict; SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_JOBS ?= 10
signoff:
	$(MAKE) gds
	mkdir -p $(BUILD)/reports
	status=0; \
	signoff run $(SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) & signoff_pid=$$!; \
	( own=0; \
	  $(MAKE) NUM_CORES=4 views || own=1; \
	  $(MAKE) NUM_CORES=4 views-check || own=1; \
	  bash scripts/xcheck.sh $(BUILD)/$(DESIGN)/1_synth.v || own=1; \
	  CHECK_STAGE=$(BUILD)/$(DESIGN)/6_final.odb $(MAKE) check-floorplan-final || own=1; \
	  $(MAKE) scan-check || own=1; \
	  $(MAKE) sync-check || own=1; \
	  $(MAKE) clock-report || own=1; \
	  exit $$own ) > $(BUILD)/reports/own_checks.log 2>&1; own=$$?; \
	wait $$signoff_pid || status=1; \
	echo "== the project's own checks ($(BUILD)/reports/own_checks.log)"; cat $(BUILD)/reports/own_checks.log; \
	[ $$own -eq 0 ] || status=1; \
	exit $$status

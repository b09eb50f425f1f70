SHELL := /bin/bash
export TMPDIR ?= /tmp

DESIGN   := dss_slice
BUILD    := build
RTL      := rtl/dss_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/mem/*.sv)) $(filter-out rtl/dss_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MODELS   := $(sort $(wildcard tb/models/*.v))
BENCH    := $(filter-out $(MODELS),$(sort $(wildcard tb/*.sv)))
CASES    := workload rx_reset core_reset both_resets tables collision unlocked weak_interleaved offsets
SIGNOFF  := signoff/$(DESIGN).toml

.PHONY: all lint unit cases bench check ci signoff signoff-function early clean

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
	@set -e; for c in $(CASES); do \
	  echo "== $$c"; \
	  $(BUILD)/bench/Vdss_slice_tb +case=$$c +period_ns=0.9042 | tail -3; \
	done

check:
	python3 model/selftest.py

-include flow/flow.mk

signoff-function:
	signoff run $(SIGNOFF) --only lock,design,bench,mutants

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/bench

# Stitcher build

SHELL := /bin/bash
CONFIG := signoff/dbf_stitcher.toml
SIGNOFF_CORES ?= 8

.PHONY: help lint unit bench late-bench ci signoff early clean
help:
	@echo "make lint        lint the RTL"
	@echo "make unit        unit benches of the engine, the write-back path and the model"
	@echo "make bench       top-level bench, coverage and mutants through the sign-off command"
	@echo "make synth ... finish, eco   layout stages (flow/flow.mk)"
	@echo "make ci          what CI runs"
	@echo "make signoff     every result from a clean checkout, both sign-off runs and the own checks"
	@echo "make late        the late change on the frozen layout (flow/late.mk)"
	@echo "make handoff     hand-off views of both builds, with a manifest and a read-back check"
	@echo "make model       protocol models (outside CI)"
	@echo "make unit-cells  cell counts of the engine and its lanes"

include flow/flow.mk
include flow/late.mk
include flow/handoff.mk
include scripts/checks.mk
include scripts/pin_order.mk
include scripts/tilings.mk
include model/murphi/model.mk

# RTL
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -f rtl/files.f tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.sv --top-module dbf_stitcher
	@echo "lint: combinational loops"
	@mkdir -p build
	@yosys -q -p "read_verilog -sv -lib tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.sv; read_slang --top dbf_stitcher -Irtl $$(tr '\n' ' ' < rtl/files.f); proc; flatten; opt_clean; check -assert" > build/lint_loops.log 2>&1 \
		|| { grep -i -A3 "loop" build/lint_loops.log | head -20; echo "lint: a combinational loop or another structural fault"; exit 1; }

# Unit benches
unit:
	tests/model/run.sh
	tests/engine/run.sh
	tests/writeback/run.sh

# Top-level bench through the sign-off command
bench:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# Constraints and taps on the stitched placement
early: $(stitch_stamp)
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_BUILD)/$(CHECK_STAGE).def --out build/signoff/early

# The late change's bench on its patched copy
late-bench: late-source
	signoff run signoff/dbf_stitcher_late.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/late_bench

ci: lint unit bench selftest-abstract-pins late-bench late-unit late-unit-selftest tilings tilings-selftest own-checks-selftest selftest-check-pin-order flow-checks early

clean:
	rm -rf build/*

# Bump feed points of the power check, from the floorplan
.PHONY: bumps
bumps: $(floorplan_stamp)
	python3 scripts/bump_sources.py $(FLOW_BUILD)/reports/bumps.tsv signoff/dbf_stitcher.bumps.toml

# Every result from a clean checkout: the frozen design and the late change, each with its whole
# sign-off run and the own checks
signoff: eco views image bumps late-views late-image late-prove
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/full; \
		frozen=$$?; \
		signoff run signoff/dbf_stitcher_late.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/late; \
		late=$$?; \
		$(MAKE) --no-print-directory own-checks; \
		checks=$$?; \
		$(MAKE) --no-print-directory late-own-checks; \
		late_checks=$$?; \
		$(MAKE) --no-print-directory late-unit; \
		late_unit=$$?; \
		$(MAKE) --no-print-directory check-pin-order; \
		pins=$$?; \
		$(MAKE) --no-print-directory check-pin-order FLOW_BUILD=$(LATE_BUILD); \
		late_pins=$$?; \
		$(MAKE) --no-print-directory handoff-gather; \
		exit $$(( frozen || late || checks || late_checks || late_unit || pins || late_pins || $$? ))

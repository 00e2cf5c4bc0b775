# Layout flow stages

include tools/tools.mk
include tools/units.mk

FLOW_BUILD ?= build/flow
FILE_LIST ?= rtl/files.f
FLOW_SDC ?= constraints/flow.sdc
export FLOW_BUILD FLOW_SDC

STAMPS := $(FLOW_BUILD)/stamps
LOGS := $(FLOW_BUILD)/logs

# Stage keys
# A stage's key hashes the content of what it reads and the key of the stage before it, so a
# stage runs again when and only when a file in its chain changes, whatever the file dates say.
key = $(shell { echo '$(1)'; cat $(sort $(wildcard $(2))); } | sha256sum | cut -c1-16)

rtl_sources := $(filter-out +incdir% -I%,$(shell sed -e 's://.*::' $(FILE_LIST) 2>/dev/null))
constraint_files := constraints/clock.tcl constraints/ports.tcl constraints/drive.tcl $(FLOW_SDC)
common_inputs := tools/tools.mk tools/layout_hooks.tcl flow/kit.tcl flow/setup.tcl $(constraint_files)

synth_key := $(call key,,$(FILE_LIST) $(rtl_sources) tools/synth.tcl tools/tools.mk flow/kit.tcl $(constraint_files))
synth_stamp := $(STAMPS)/synth.$(synth_key)

.PHONY: synth
synth: $(synth_stamp)

$(synth_stamp):
	@mkdir -p $(STAMPS) $(LOGS)
	@rm -f $(STAMPS)/synth.*
	@echo "synth: $(FILE_LIST) into $(FLOW_BUILD)/synth"
	@$(call synthesize,$(FILE_LIST),$(FLOW_SDC),$(FLOW_BUILD)/synth) > $(LOGS)/synth.log 2>&1 \
		|| { tail -20 $(LOGS)/synth.log; echo "synth: failed, see $(LOGS)/synth.log"; exit 1; }
	@cat $(FLOW_BUILD)/synth/summary.txt
	@touch $@

# Cell counts of the engine and its lanes, each synthesized alone
# The lanes are the part of the block that LINES scales.
count_units := filter_engine luma_filter chroma_filter luma_decision edge_params

.PHONY: unit-cells
unit-cells:
	@mkdir -p $(LOGS)
	@for unit in $(count_units); do \
		$(call unit_cells,$(FILE_LIST),$$unit,$(FLOW_BUILD)/units/$$unit) > $(LOGS)/unit_$$unit.log 2>&1 \
			|| { tail -20 $(LOGS)/unit_$$unit.log; echo "unit-cells: $$unit failed"; exit 1; }; \
		count=$$(awk '$$NF == "cells" {print $$1; exit}' $(FLOW_BUILD)/units/$$unit/cells.rpt); \
		[ -n "$$count" ] || { echo "unit-cells: no count for $$unit"; exit 1; }; \
		echo "unit-cells: $$unit $$count"; \
	done

# The commit that the work tree holds, and whether it differs from it, for a stage's stamp
made_from = { git rev-parse --short=12 HEAD 2>/dev/null || echo 'no commit'; \
	git status --porcelain --untracked-files=no 2>/dev/null | grep -q . && echo '(work tree modified)'; true; }

# One layout stage: name, stage before it, script, further inputs
# Its stamp holds the commit that the stage was run from.
define layout_stage
$(1)_key := $$(call key,$$($(2)_key),$(3) $(4) $$(common_inputs))
$(1)_stamp := $$(STAMPS)/$(1).$$($(1)_key)

.PHONY: $(1)
$(1): $$($(1)_stamp)

$$($(1)_stamp): $$($(2)_stamp)
	@mkdir -p $$(STAMPS) $$(LOGS)
	@rm -f $$(STAMPS)/$(1).*
	@echo "$(1): $(3)"
	@FLOW_STAGE=$(1) $$(call layout,$(3)) > $$(LOGS)/$(1).log 2>&1 \
		|| { tail -20 $$(LOGS)/$(1).log; echo "$(1): failed, see $$(LOGS)/$(1).log"; exit 1; }
	@$$(made_from) > $$@
endef

$(eval $(call layout_stage,floorplan,synth,flow/floorplan.tcl,flow/macros.tcl flow/pins.tcl flow/pdn.tcl))
$(eval $(call layout_stage,scan,floorplan,flow/scan_swap.tcl))
$(eval $(call layout_stage,place_global,scan,flow/place.tcl))
$(eval $(call layout_stage,stitch,place_global,flow/scan_stitch.tcl))
$(eval $(call layout_stage,place,stitch,flow/place.tcl))
$(eval $(call layout_stage,cts,place,flow/cts.tcl))
$(eval $(call layout_stage,reorder,cts,flow/scan_reorder.tcl))
$(eval $(call layout_stage,route,reorder,flow/route.tcl,flow/reroute.tcl))
$(eval $(call layout_stage,finish,route,flow/finish.tcl,flow/handoff.tcl flow/stream.py))
$(eval $(call layout_stage,eco,finish,flow/eco.tcl,flow/handoff.tcl flow/stream.py flow/reroute.tcl))

# Hand-off views of the final layout
# Each corner's timing view comes from a session of its own. The abstract's whole-layer
# obstructions are then opened over the pins, so that the chip's router can reach them.
tech_lef = $(shell echo 'source flow/kit.tcl; puts $$tech_lef' | tclsh)

.PHONY: views image
views: $(eco_stamp)
	@for corner in slow fast; do \
		echo "views: $$corner"; \
		FLOW_CORNER=$$corner $(call layout,flow/views.tcl) > $(LOGS)/views_$$corner.log 2>&1 \
			|| { tail -20 $(LOGS)/views_$$corner.log; echo "views: $$corner failed"; exit 1; }; \
	done
	@python3 scripts/abstract_pins.py --tech $(tech_lef) $(FLOW_BUILD)/dbf_stitcher_cover.lef \
		$(FLOW_BUILD)/dbf_stitcher.lef
	@for mode in func shift; do \
		echo "views: constraints of $$mode"; \
		FLOW_MODE=$$mode $(call layout,flow/mode_sdc.tcl) > $(LOGS)/mode_sdc_$$mode.log 2>&1 \
			|| { tail -20 $(LOGS)/mode_sdc_$$mode.log; echo "views: constraints of $$mode failed"; exit 1; }; \
	done

# Draw the placed layout for the run records
image: $(eco_stamp)
	@QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_BUILD)/final.def FLOW_IMAGE=$(FLOW_BUILD)/final.png \
		openroad -no_init -no_splash -exit flow/image.tcl > $(LOGS)/image.log 2>&1 \
		|| { tail -20 $(LOGS)/image.log; echo "image: failed"; exit 1; }
	@echo "image: $(FLOW_BUILD)/final.png"

# Checks of the stitched design
# The flow runs through global placement and the scan stitch, then holds the database to the
# constraints and the floorplan, and proves its netlist equal to the RTL.
CHECK_STAGE ?= stitch

.PHONY: flow-checks check-constraints check-floorplan check-floorplan-cases prove-synth prove-layout
flow-checks: check-constraints check-floorplan check-floorplan-cases prove-synth prove-layout

check-constraints: $(stitch_stamp)
	@CHECK_STAGE=$(CHECK_STAGE) $(call layout,scripts/check_placed.tcl) > $(LOGS)/check_placed.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|check)' $(LOGS)/check_placed.log; exit $$status

check-floorplan: $(stitch_stamp)
	@CHECK_STAGE=$(CHECK_STAGE) $(call layout,scripts/check_floorplan.tcl) > $(LOGS)/check_floorplan.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|NOTE|check)' $(LOGS)/check_floorplan.log; exit $$status

# Each case spoils a copy of the database, and the check must then fail on the item it names.
floorplan_cases := $(wildcard tests/cases/floorplan/*.tcl)
check-floorplan-cases: $(stitch_stamp)
	@for case in $(floorplan_cases); do \
		name=$$(basename $$case .tcl); \
		CHECK_STAGE=$(CHECK_STAGE) CHECK_SPOIL=$$case $(call layout,scripts/check_floorplan.tcl) \
			> $(LOGS)/case_$$name.log 2>&1 && { echo "case $$name: the check passed a spoiled design"; exit 1; }; \
		expected=$$(sed -n 's/^# fails: //p' $$case); \
		grep -q "^FAIL $$expected" $(LOGS)/case_$$name.log \
			|| { echo "case $$name: no FAIL $$expected"; exit 1; }; \
		echo "case $$name: failed as expected on $$expected"; \
	done; \
	[ -n "$(floorplan_cases)" ] || { echo "no cases in tests/cases/floorplan"; exit 1; }

prove-synth: $(synth_stamp)
	@$(call prove,synth,$(FLOW_BUILD)/synth/synth.v,$(FLOW_BUILD)/synth/stages,$(FLOW_BUILD)/prove_synth)

# The layout's netlist is proved against the synthesized one, which prove-synth proves against the RTL.
prove-layout: $(stitch_stamp)
	@$(call prove,layout,$(FLOW_BUILD)/$(CHECK_STAGE).v,$(FLOW_BUILD)/synth/synth.v,$(FLOW_BUILD)/prove_layout)

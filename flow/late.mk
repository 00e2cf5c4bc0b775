# Late change: a bypass side keeps its samples, the other side is filtered

LATE_BUILD ?= build/late
LATE_SOURCE := $(LATE_BUILD)/src
LATE_PATCHES := eco/rtl.patch eco/bench.patch eco/engine_test.patch

.PHONY: late-source late-synth late late-views late-image late-report

# Copy the frozen sources and apply the change to the copy
late-source:
	@rm -rf $(LATE_SOURCE)
	@mkdir -p $(LATE_SOURCE)
	@cp -r rtl tb model tests $(LATE_SOURCE)/
	@for patch in $(LATE_PATCHES); do \
		patch -d $(LATE_SOURCE) -p1 --quiet --forward < $$patch \
			|| { echo "late-source: $$patch does not apply"; exit 1; }; \
	done
	@sed -e 's#^rtl/#$(LATE_SOURCE)/rtl/#' rtl/files.f > $(LATE_SOURCE)/rtl/files.f
	@sed -e 's#"\(rtl\|tb\|model\)/#"$(LATE_SOURCE)/\1/#' design.json > $(LATE_SOURCE)/design.json
	@echo "late-source: $(LATE_PATCHES) applied to a copy in $(LATE_SOURCE)"

# Run the engine's unit test on the changed copy, from the copy's own root
.PHONY: late-unit late-unit-selftest
late-unit: late-source
	@echo "late-unit: $(LATE_SOURCE)/tests/engine/run.sh"
	@BUILD_DIR=$(abspath $(LATE_BUILD))/unit $(LATE_SOURCE)/tests/engine/run.sh \
		|| { echo "late-unit: FAIL"; exit 1; }

# Check that the test tells the rules apart: the changed test on the frozen engine and the frozen
# test on the changed engine must each end in mismatches, not in a build or lint failure
late-unit-selftest:
	@for case in frozen_engine:eco/engine_test.patch frozen_test:eco/rtl.patch; do \
		name=$${case%%:*}; \
		patch=$${case#*:}; \
		copy=$(LATE_BUILD)/selftest/$$name; \
		rm -rf $$copy; \
		mkdir -p $$copy; \
		cp -r rtl tb tests $$copy/; \
		patch -d $$copy -p1 --quiet --forward < $$patch \
			|| { echo "late-unit-selftest: $$patch does not apply"; exit 1; }; \
		echo "late-unit-selftest: $$name, $$patch alone, seed 1"; \
		if SEEDS=1 BUILD_DIR=$(abspath $(LATE_BUILD))/selftest/$$name/build $$copy/tests/engine/run.sh > $$copy.log 2>&1; then \
			echo "late-unit-selftest: $$name passes, so the test does not tell the rules apart, FAIL"; exit 1; \
		fi; \
		grep "filter_engine_tb: PASS\|engine: seed" $$copy.log; \
		grep -q "filter_engine_tb: PASS [0-9]* FAIL [1-9]" $$copy.log \
			|| { tail -20 $$copy.log; echo "late-unit-selftest: $$name failed without a mismatch, FAIL"; exit 1; }; \
		echo "late-unit-selftest: $$name fails on mismatches, as it must"; \
	done
	@echo "late-unit-selftest: PASS"

# Synthesize the changed RTL, the reference of the equivalence check
late-synth: late-source
	@mkdir -p $(LATE_BUILD)/logs
	@echo "late-synth: $(LATE_SOURCE)/rtl/files.f into $(LATE_BUILD)/synth"
	@$(call synthesize,$(LATE_SOURCE)/rtl/files.f,$(FLOW_SDC),$(LATE_BUILD)/synth) > $(LATE_BUILD)/logs/synth.log 2>&1 \
		|| { tail -20 $(LATE_BUILD)/logs/synth.log; echo "late-synth: failed"; exit 1; }
	@cat $(LATE_BUILD)/synth/summary.txt

# Change the frozen layout and write its hand-off files
late: $(eco_stamp) late-synth
	@echo "late: flow/late_change.tcl on $(FLOW_BUILD)/eco.odb"
	@LATE_BUILD=$(LATE_BUILD) $(call layout,flow/late_change.tcl) > $(LATE_BUILD)/logs/late.log 2>&1 \
		|| { tail -20 $(LATE_BUILD)/logs/late.log; echo "late: failed"; exit 1; }
	@grep -a '^late_change:' $(LATE_BUILD)/logs/late.log
	@$(made_from) > $(LATE_BUILD)/made_from
	@$(MAKE) --no-print-directory late-report

late-report:
	@FLOW_BUILD=$(LATE_BUILD) $(call layout,flow/layout_report.tcl) > $(LATE_BUILD)/logs/report.log 2>&1 \
		|| { tail -20 $(LATE_BUILD)/logs/report.log; echo "late-report: failed"; exit 1; }
	@grep -a '^layout_report:' $(LATE_BUILD)/logs/report.log

late-views: late
	@for corner in slow fast; do \
		echo "late-views: $$corner"; \
		FLOW_BUILD=$(LATE_BUILD) FLOW_CORNER=$$corner $(call layout,flow/views.tcl) > $(LATE_BUILD)/logs/views_$$corner.log 2>&1 \
			|| { tail -20 $(LATE_BUILD)/logs/views_$$corner.log; echo "late-views: $$corner failed"; exit 1; }; \
	done
	@python3 scripts/abstract_pins.py --tech $(tech_lef) $(LATE_BUILD)/dbf_stitcher_cover.lef \
		$(LATE_BUILD)/dbf_stitcher.lef
	@for mode in func shift; do \
		echo "late-views: constraints of $$mode"; \
		FLOW_BUILD=$(LATE_BUILD) FLOW_MODE=$$mode $(call layout,flow/mode_sdc.tcl) > $(LATE_BUILD)/logs/mode_sdc_$$mode.log 2>&1 \
			|| { tail -20 $(LATE_BUILD)/logs/mode_sdc_$$mode.log; echo "late-views: constraints of $$mode failed"; exit 1; }; \
	done

late-image: late
	@QT_QPA_PLATFORM=offscreen FLOW_DEF=$(LATE_BUILD)/final.def FLOW_IMAGE=$(LATE_BUILD)/final.png \
		openroad -no_init -no_splash -exit flow/image.tcl > $(LATE_BUILD)/logs/image.log 2>&1 \
		|| { tail -20 $(LATE_BUILD)/logs/image.log; echo "late-image: failed"; exit 1; }
	@echo "late-image: $(LATE_BUILD)/final.png"

# Prove the changed synthesis equal to the changed RTL, and the changed layout equal to that synthesis
.PHONY: late-prove
late-prove:
	@FILE_LIST=$(LATE_SOURCE)/rtl/files.f $(call prove,synth,$(LATE_BUILD)/synth/synth.v,$(LATE_BUILD)/synth/stages,$(LATE_BUILD)/prove_synth)
	@FILE_LIST=$(LATE_SOURCE)/rtl/files.f $(call prove,layout,$(LATE_BUILD)/final.v,$(LATE_BUILD)/synth/synth.v,$(LATE_BUILD)/prove_layout)

# Own checks of the late build; utilization is the frozen floorplan's and does not change
.PHONY: late-own-checks
late-own-checks:
	@$(MAKE) --no-print-directory FLOW_BUILD=$(LATE_BUILD) FILE_LIST=$(LATE_SOURCE)/rtl/files.f \
		OWN_CHECKS="check-slvt check-clock check-pins check-scan check-reset" own-checks

# Project checks beyond sign-off

FLOW_BUILD ?= build/flow
FILE_LIST ?= rtl/files.f
CHECK_BUILD ?= build/checks
CHECK_CASES := tests/cases/checks
export CHECK_BUILD

# Cell and macro LEF files, as the flow reads them
kit_lefs = $(shell echo 'source flow/kit.tcl; puts [concat $$cell_lefs $$macro_lefs]' | tclsh)

OWN_CHECKS := check-slvt check-utilization check-clock check-pins check-reset check-scan

.PHONY: own-checks own-checks-selftest $(OWN_CHECKS) check-reset-netlist $(addprefix selftest-,$(OWN_CHECKS))

# Run every check, and fail at the end if any failed
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

check-slvt:
	python3 scripts/slvt_share.py $(FLOW_BUILD)/final.v

check-utilization:
	python3 scripts/utilization.py $(FLOW_BUILD)/scan.def --lef $(kit_lefs)

# The limits hold at both corners; the fast corner's arrivals also serve the integration notes.
check-clock:
	scripts/clock_tree.sh $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.spef constraints/func.sdc
	CHECK_CORNER=fast scripts/clock_tree.sh $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.spef constraints/func.sdc

check-pins:
	python3 scripts/pin_sides.py $(FLOW_BUILD)/final.def

check-reset:
	tools/reset_xcheck.sh $(FILE_LIST)

# The same reset check on the final netlist, with the kit's cell models
check-reset-netlist:
	tools/reset_xcheck.sh $(FLOW_BUILD)/final.v

check-scan:
	tools/scan_shift.sh $(FLOW_BUILD)/final.v

# Run each check once on its bad input, which it must refuse for the stated reason
own-checks-selftest:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) selftest-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks-selftest: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks-selftest: PASS"

selftest-check-slvt:
	@scripts/expect_failure.sh slvt "SLVT share above the limit" \
		python3 scripts/slvt_share.py $(CHECK_CASES)/slvt_heavy.v

selftest-check-utilization:
	@scripts/expect_failure.sh utilization "utilization off target" \
		python3 scripts/utilization.py $(CHECK_CASES)/utilization_low.def --lef $(kit_lefs)

selftest-check-clock:
	@scripts/expect_failure.sh clock "1 of 1 macros not ahead of the registers" \
		scripts/clock_tree.sh $(CHECK_CASES)/clock_late_macro.def $(CHECK_CASES)/clock_late_macro.spef \
		$(CHECK_CASES)/clock_late_macro.sdc

selftest-check-pins:
	@scripts/expect_failure.sh pins "in2_valid: on the west edge, planned east" \
		python3 scripts/pin_sides.py $(CHECK_CASES)/pins_swapped.def

selftest-check-reset:
	@scripts/expect_failure.sh reset "in2_ready is unknown after reset acts" \
		tools/reset_xcheck.sh $(CHECK_CASES)/reset_x/files.f

selftest-check-scan:
	@scripts/expect_failure.sh scan "chain 5 does not shift" \
		tools/scan_shift.sh $(CHECK_CASES)/scan_broken.v

# Hand-off to chip integration

HANDOFF_DIR ?= build/handoff
HANDOFF_SIGNOFF ?= build/signoff/full
LATE_HANDOFF_SIGNOFF ?= build/signoff/late
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_SELFTEST_FROM ?= $(HANDOFF_DIR)/dbf_stitcher
HANDOFF_SELFTEST_DIR = $(HANDOFF_DIR)/selftest
handoff_cases := $(filter-out %/spoil.py,$(wildcard tests/cases/handoff/*.py))

.PHONY: handoff check-handoff selftest-check-handoff

# Gather both builds and read every view back
# A build whose sign-off run is missing is still gathered and checked, so that every fault is listed,
# and the target then fails.
handoff: views late-views
	@$(MAKE) --no-print-directory handoff-gather

# Gather the views already built and read them back. make signoff calls this after the builds' whole runs,
# since making late-views again there would remake the late build after its run had judged it.
.PHONY: handoff-gather
handoff-gather:
	@status=0; \
	python3 scripts/gather_handoff.py --build $(FLOW_BUILD) --signoff $(HANDOFF_SIGNOFF) \
		--out $(HANDOFF_DIR)/dbf_stitcher || status=1; \
	python3 scripts/gather_handoff.py --build $(LATE_BUILD) --signoff $(LATE_HANDOFF_SIGNOFF) \
		--out $(HANDOFF_DIR)/dbf_stitcher_late || status=1; \
	$(HANDOFF_PYTHON) scripts/check_handoff.py $(HANDOFF_DIR)/dbf_stitcher $(HANDOFF_DIR)/dbf_stitcher_late \
		|| status=1; \
	exit $$status

check-handoff:
	$(HANDOFF_PYTHON) scripts/check_handoff.py $(HANDOFF_DIR)/dbf_stitcher $(HANDOFF_DIR)/dbf_stitcher_late

# Spoil copies of a hand-off, one case each, and expect the check to fail on the item that the case names
# The copies share the large files with the hand-off through hard links, so a case must write a new file
# and never edit one in place.
selftest-check-handoff:
	@[ -f $(HANDOFF_SELFTEST_FROM)/MANIFEST.tsv ] \
		|| { echo "selftest check_handoff: no hand-off in $(HANDOFF_SELFTEST_FROM), make handoff first"; exit 1; }
	@[ -n "$(handoff_cases)" ] || { echo "selftest check_handoff: no cases in tests/cases/handoff"; exit 1; }
	@rm -rf $(HANDOFF_SELFTEST_DIR)
	@mkdir -p $(HANDOFF_SELFTEST_DIR)
	@cp -al $(HANDOFF_SELFTEST_FROM) $(HANDOFF_SELFTEST_DIR)/unspoiled
	@echo "selftest check_handoff: $(HANDOFF_SELFTEST_FROM) as it is"
	@$(HANDOFF_PYTHON) scripts/check_handoff.py $(HANDOFF_SELFTEST_DIR)/unspoiled \
		> $(HANDOFF_SELFTEST_DIR)/unspoiled.log 2>&1; \
		grep "^check_handoff: .*\(PASS\|FAIL\)" $(HANDOFF_SELFTEST_DIR)/unspoiled.log | sed 's/^/    /'
	@for case in $(handoff_cases); do \
		name=$$(basename $$case .py); \
		item=$$(sed -n 's/^# fails: //p' $$case); \
		reason=$$(sed -n 's/^# reason: //p' $$case); \
		copy=$(HANDOFF_SELFTEST_DIR)/$$name; \
		grep -q "^PASS $$item: " $(HANDOFF_SELFTEST_DIR)/unspoiled.log \
			|| { echo "case $$name: $$item does not pass on the unspoiled hand-off, so the case shows nothing"; exit 1; }; \
		cp -al $(HANDOFF_SELFTEST_FROM) $$copy; \
		python3 $$case $$copy || { echo "case $$name: the spoil did not apply"; exit 1; }; \
		$(HANDOFF_PYTHON) scripts/check_handoff.py $$copy > $$copy.log 2>&1 \
			&& { echo "case $$name: the check passed a spoiled hand-off"; exit 1; }; \
		grep "^FAIL $$item: " $$copy.log | grep -qF -- "$$reason" \
			|| { echo "case $$name: no FAIL $$item with \"$$reason\", see $$copy.log"; exit 1; }; \
		grep "^FAIL $$item: " $$copy.log | sed 's/^/    /'; \
		echo "case $$name: failed as expected on $$item"; \
	done
	@echo "selftest check_handoff: PASS"

# The pin opener on a small abstract: its output passes the abstract check, its input fails it,
# and a pin drawn as a polygon stops it
ABSTRACT_CASES = tests/cases/abstract
ABSTRACT_SELFTEST_DIR = build/selftest/abstract

.PHONY: selftest-abstract-pins
selftest-abstract-pins:
	@mkdir -p $(ABSTRACT_SELFTEST_DIR)
	@python3 scripts/abstract_pins.py --tech $(tech_lef) $(ABSTRACT_CASES)/cover.lef $(ABSTRACT_SELFTEST_DIR)/opened.lef
	@python3 scripts/check_handoff.py --abstract $(ABSTRACT_SELFTEST_DIR)/opened.lef
	@scripts/expect_failure.sh abstract "4 pins obstructed" \
		python3 scripts/check_handoff.py --abstract $(ABSTRACT_CASES)/cover.lef
	@scripts/expect_failure.sh abstract_pins "POLYGON is not handled" \
		python3 scripts/abstract_pins.py --tech $(tech_lef) $(ABSTRACT_CASES)/polygon.lef $(ABSTRACT_SELFTEST_DIR)/polygon.lef
	@echo "selftest-abstract-pins: PASS"

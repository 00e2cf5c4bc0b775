# Protocol models

MODEL_DIR ?= model/murphi
MODEL_BUILD ?= build/model
MODEL_NAMES := pairing pipeline
MODEL_THREADS ?= 2
MODEL_LIMIT ?= 300

.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_NAMES)))

# Generate the checker, compile it and run it. A run that finds an error, or
# that is stopped at the time limit, fails the target.
$(MODEL_BUILD)/%.log: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating $*"
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --colour off $< -o $(MODEL_BUILD)/$*.c
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model: checking $* (limit $(MODEL_LIMIT) s)"
	@timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.out 2>&1; \
	status=$$?; \
	tail -n 4 $(MODEL_BUILD)/$*.out; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.out; then \
	  echo "model: $* failed, see $(MODEL_BUILD)/$*.out"; exit 1; fi
	@mv $(MODEL_BUILD)/$*.out $@

# Tool command lines

# synthesize FILE_LIST SDC OUT_DIR
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3)

# layout SCRIPT, from the project root; the stage comes in FLOW_STAGE
layout = laypnr -exit -no_init -no_splash $(1)

# prove synth NETLIST STAGES_DIR WORK_DIR, or layout NETLIST SYNTH_NETLIST WORK_DIR
prove = tools/equivalence.sh $(1) $(2) $(3) $(4)

# simulate FILE_LIST TOP, with further options after
simulate = poppy sim -f $(1) --top $(2)

# Versions, for the run records
tool_versions = { gatesyn --version; laypnr --version; poppy --version; eqcheck --version; } 2>&1

# Fail at once when a tool that the flow calls is missing
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck signoff verilator yosys openroad; do \
		command -v $$tool > /dev/null || { echo "tools-check: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools-check: every tool found"

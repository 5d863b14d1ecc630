# Synthesis command of the Jasper-JTP flow

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# Synthesis: the script writes the netlist, its reference, stages and hints
define SYNTH_RUN
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(TOP) $(STACK_DIR) \
	  $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-04[0-6]|synth:' $(SYNTH_DIR)/synth.log
endef

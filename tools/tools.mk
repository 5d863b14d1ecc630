# Tool commands of the Jasper-JTP flow

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
EQCHECK_VERSION := $(shell eqcheck --version 2>/dev/null)

# Layout tool for the flow's stages
PNR = laypnr -no_splash -exit -threads $(NUM_THREADS)

# Synthesis: the script writes the netlist, its reference, stages and hints
define SYNTH_RUN
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(TOP) $(STACK_DIR) \
	  $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-04[0-6]|synth:' $(SYNTH_DIR)/synth.log
endef

# Equivalence of a netlist with the RTL. The checker refuses inputs in its working folder and
# paths through a link, so it runs in the real folder with its inputs one folder below.
EQCHECK_WALL ?= 3600
define EQCHECK_RUN
	rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in
	cp $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(EQCHECK_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $(EQCHECK_DIR)/in/
	cp $(EQCHECK_NETLIST) $(EQCHECK_DIR)/in/netlist.v
	sed -e 's|@NETLIST@|netlist.v|' -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(NUM_THREADS)|' \
	  -e 's|@WALL@|$(EQCHECK_WALL)|' -e "s|@LIBERTY@|$(EQCHECK_LIBERTY)|" tools/eqcheck_job.yaml.in > $(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -5 run.log; echo "eqcheck exit $$status"; exit $$status
endef

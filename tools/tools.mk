# Tool commands of the Jasper-JTP flow

# Synthesis, in a file of its own, since synthesis is redone when that file changes
include tools/synth.mk

EQCHECK_VERSION := $(shell eqcheck --version 2>/dev/null)

# Layout tool for the flow's stages, its repair settings for every stage, and its own repair
# steps for the ECO stage
PNR = laypnr -no_splash -exit -threads $(NUM_THREADS)
export PD_REPAIR_HOOKS := tools/repair_settings.tcl
export PD_ECO_HOOKS := tools/eco_repair.tcl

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

# Equivalence of the routed netlist with the RTL. The chains drive scan_out, which the RTL ties
# low, so the port leaves the reference and the netlist copy, and scan_en is held at 0. Fill,
# tap and decap cells have no Liberty view and leave the copy too.
EQCHECK_ROUTED_DIR ?= $(BUILD)/eqcheck-routed/final
EQCHECK_ROUTED_NETLIST ?= $(PD_BUILD)/final.v
EQCHECK_REF_LIBS = $(shell ls $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*.lib* \
  $(PLATFORM)/lib/NLDM/fakeram_256x64.lib | sed 's/^/--lib /')
define EQCHECK_ROUTED_RUN
	rm -rf $(EQCHECK_ROUTED_DIR) && mkdir -p $(EQCHECK_ROUTED_DIR)/in
	gatesyn ref --top $(TOP) $(EQCHECK_REF_LIBS) $(addprefix -G ,$(SYNTH_PARAMETERS)) --remove-port scan_out \
	  --findings $(EQCHECK_ROUTED_DIR)/reference.findings -o $(EQCHECK_ROUTED_DIR)/in/reference.v $(RTL_FILES) \
	  > $(EQCHECK_ROUTED_DIR)/reference.log 2>&1 || (tail -20 $(EQCHECK_ROUTED_DIR)/reference.log; exit 1)
	cp -r $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $(EQCHECK_ROUTED_DIR)/in/
	$(PYTHON) tools/eqcheck_netlist.py $(EQCHECK_ROUTED_NETLIST) $(EQCHECK_ROUTED_DIR)/in/netlist.v --remove-port scan_out
	sed -e 's|@NETLIST@|netlist.v|' -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(NUM_THREADS)|' \
	  -e 's|@WALL@|$(EQCHECK_WALL)|' -e "s|@LIBERTY@|$(EQCHECK_LIBERTY)|" tools/eqcheck_job.yaml.in > $(EQCHECK_ROUTED_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_ROUTED_DIR)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -5 run.log; echo "eqcheck exit $$status"; exit $$status
endef

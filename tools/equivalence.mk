# Equivalence targets of the Jasper-JTP flow
#
# The Makefile includes this file after the layout stages, and its ci target calls
# equivalence and equivalence-routed.

.PHONY: equivalence equivalence-routed test-equivalence-routed

equivalence: eqcheck
equivalence-routed: eqcheck-routed
test-equivalence-routed: test-eqcheck-routed

EQCHECK_DIR := $(BUILD)/equivalence

# Equivalence of the synthesized netlist with the RTL
EQCHECK_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
EQCHECK_LIBERTY = $(shell ls $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*.lib* \
  $(PLATFORM)/lib/NLDM/fakeram_256x64.lib | sed "s/.*/'&'/" | paste -sd, -)
# The stamp hashes the netlist and its reference once synthesis has written them
EQCHECK_STAMP := $(EQCHECK_DIR).sha

$(EQCHECK_STAMP): $(EQCHECK_NETLIST) $(SYNTH_DIR)/reference.v tools/eqcheck_job.yaml.in FORCE
	$(call stamp_recipe,$(filter-out FORCE,$^),$(EQCHECK_VERSION))

eqcheck: $(EQCHECK_DIR)/passed

$(EQCHECK_DIR)/passed: $(SYNTH_DIR)/$(TOP).v $(EQCHECK_STAMP)
	$(EQCHECK_RUN)
	touch $@

# Equivalence of the last netlist of the flow with the RTL
EQCHECK_ROUTED_INPUT = $(if $(filter $(PD_BUILD)/final.v,$(EQCHECK_ROUTED_NETLIST)),$(PD_BUILD)/final.odb,\
  $(if $(filter $(PD_BUILD)/routed.v,$(EQCHECK_ROUTED_NETLIST)),$(PD_BUILD)/routed.odb,$(EQCHECK_ROUTED_NETLIST)))

.PHONY: eqcheck-routed test-eqcheck-routed

eqcheck-routed: $(EQCHECK_ROUTED_DIR)/passed

$(EQCHECK_ROUTED_DIR)/passed: $(EQCHECK_ROUTED_INPUT) $(SYNTH_DIR)/$(TOP).v design.json $(RTL_FILES) \
    tools/tools.mk tools/eqcheck_job.yaml.in tools/eqcheck_netlist.py
	$(EQCHECK_ROUTED_RUN)
	touch $@

# Show that the check fails on a copy of the netlist with one gate swapped (about 20 minutes)
test-eqcheck-routed: $(EQCHECK_ROUTED_INPUT) $(SYNTH_DIR)/$(TOP).v
	tools/test_eqcheck_routed.sh $(EQCHECK_ROUTED_NETLIST) $(BUILD)/eqcheck-routed/mutant


# Jasper-JTP build

SHELL := /bin/bash
NUM_THREADS ?= 8
PYTHON ?= python3
PYTHON_EXE ?= python3
TOP := jtp_top
BUILD := build
export NUM_THREADS

STACK_DIR := $(BUILD)/stack
SYNTH_DIR := $(BUILD)/synth
FUNC_SDC := constraints/jtp_func.sdc
SHIFT_SDC := constraints/jtp_shift.sdc
PLATFORM := $(FLOW_HOME)/platforms/asap7
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

include tools/tools.mk

.PHONY: all stack synth check-slvt test signoff-design early clean-synth

all: synth

# Write the hash of a list of files and words into a stamp, but only when it changes. Each
# stage depends on its stamp, so it is redone when its inputs' content changes, not their dates.
define stamp
$(shell mkdir -p $(dir $(1)); \
  sum=$$( (sha256sum $(2); echo '$(3)') | sha256sum | cut -c1-64); \
  [ -f $(1) ] && [ "$$(cat $(1))" = "$$sum" ] || echo "$$sum" > $(1))$(1)
endef

# The same stamp written by a recipe, for inputs that the build itself makes: the stamp's rule
# lists those inputs and FORCE, so the hash is taken only once they exist, and the stamp's date
# moves only when the hash changes. $(1) is the list of files, $(2) the words.
define stamp_recipe
@mkdir -p $(dir $@); sum=$$( (sha256sum $(1); echo '$(2)') | sha256sum | cut -c1-64); \
  [ -f $@ ] && [ "$$(cat $@)" = "$$sum" ] || echo "$$sum" > $@
endef

.PHONY: FORCE
FORCE:

# Reduced M1-M7 stack
STACK_INPUTS := scripts/make_stack.py $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM)/rcx_patterns.rules $(PLATFORM)/KLayout/asap7.lyt $(PLATFORM)/KLayout/asap7.lyp
STACK_STAMP := $(call stamp,$(STACK_DIR)/inputs.sha,$(STACK_INPUTS),$(abspath $(STACK_DIR)))

stack: $(STACK_DIR)/asap7_tech_m7.lef

$(STACK_DIR)/asap7_tech_m7.lef: $(STACK_STAMP)
	$(PYTHON) scripts/make_stack.py --out $(STACK_DIR)

# Synthesis of the top against SS with the functional constraints. Clock gate test pins
# that synthesis ties low are moved to scan_en afterwards.
SYNTH_INPUTS := design.json $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/synth.mk \
  scripts/connect_test_enable.py $(STACK_INPUTS)
SYNTH_STAMP := $(call stamp,$(SYNTH_DIR)/inputs.sha,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(PLATFORM))

synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_STAMP) $(STACK_DIR)/asap7_tech_m7.lef
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN)
	$(PYTHON) scripts/connect_test_enable.py $(SYNTH_DIR)/$(TOP).mapped.v $@.new
	mv $@.new $@
	$(PYTHON) scripts/check_slvt.py $@

# Synthesis writes the equivalence reference beside the netlist
$(SYNTH_DIR)/reference.v: $(SYNTH_DIR)/$(TOP).v ;

check-slvt: $(SYNTH_DIR)/$(TOP).v
	$(PYTHON) scripts/check_slvt.py $<

# Project tests that need no layout
test:
	$(PYTHON_EXE) tests/test_gds_layers.py
	$(PYTHON) tests/test_check_slvt.py

# Sign-off configuration on the RTL alone, and the early constraint check on the netlist
signoff-design:
	signoff run signoff/jtp.toml --only lock,design

early: $(SYNTH_DIR)/$(TOP).v
	signoff run signoff/jtp.toml --early $< --out $(BUILD)/signoff/early-synth

clean-synth:
	rm -rf $(SYNTH_DIR) $(BUILD)/equivalence

# Layout stages
-include flow/flow.mk

ifeq ($(wildcard flow/flow.mk),)
.PHONY: floorplan place cts route finish
floorplan place cts route finish:
	@echo "$@: the layout stages are not in place yet"; exit 1
endif

# Project checks that the sign-off command does not make
-include scripts/checks.mk

# Hand-off views and the full sign-off run
-include flow/views.mk

# Equivalence of the synthesized and the routed netlist with the RTL
-include tools/equivalence.mk

# Flow gate: the routed database and the ECO stage's database against the pending list
.PHONY: flow-gate flow-gate-eco test-flow-gate

define flow_gate
	GATE_DB=$(1) GATE_DRC=$(2) $(PNR) scripts/flow_gate.tcl > $(3) 2>&1 || (grep '^gate' $(3); exit 1)
	grep '^gate' $(3)
	if grep -E 'STA-0(36[0-9]|471)' $(3); then grep -q '^jtp:sdc' signoff/pending; fi
endef

flow-gate: $(PD_BUILD)/routed.odb
	$(call flow_gate,$(PD_BUILD)/routed.odb,$(PD_BUILD)/route_drc.rpt,$(PD_BUILD)/gate.log)

flow-gate-eco: $(PD_BUILD)/final.odb
	$(call flow_gate,$(PD_BUILD)/final.odb,$(PD_BUILD)/eco_drc.rpt,$(PD_BUILD)/gate_final.log)

test-flow-gate: $(PD_BUILD)/routed.odb
	PNR="$(PNR)" tests/test_flow_gate.sh

# Unit benches of the QR array, the scaler and the top level, and the port testbench's runs
.PHONY: test-units

test-units:
	tests/unit/qr/run.sh
	tests/unit/scaler/run.sh
	tests/unit/top/run.sh
	tests/unit/top/ports.sh

# Continuous integration: sources, bench, mutants and coverage (90% of lines and branches, held
# from RTL freeze on), synthesis and equivalence, the flow through detailed routing with its
# gate, the ECO stage with the same gate on its database, the early sign-off on the placed
# design, the floorplan and scan checks, and the proof of the ECO stage's netlist
SIGNOFF_CI_ONLY ?= lock,design,bench,mutants,coverage

.PHONY: ci

ci:
	$(MAKE) test
	$(MAKE) test-units
	signoff run signoff/jtp.toml --only $(SIGNOFF_CI_ONLY) --out $(BUILD)/signoff/ci-function
	$(MAKE) synth
	$(MAKE) equivalence
	$(MAKE) route
	$(MAKE) flow-gate
	$(MAKE) test-flow-gate
	$(MAKE) eco
	$(MAKE) flow-gate-eco
	$(MAKE) test-checks
	signoff run signoff/jtp.toml --early $(PD_BUILD)/placed.def --out $(BUILD)/signoff/ci-early
	$(MAKE) check-floorplan
	$(MAKE) check-scan
	$(MAKE) equivalence-routed

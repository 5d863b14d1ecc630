# Layout stages

PD_BUILD ?= build/pd
PD_THREADS ?= $(or $(NUM_THREADS),8)
PD_NETLIST ?= build/synth/jtp_top.v
PD_SDC ?= constraints/jtp_func.sdc
PD_STACK_DIR ?= build/stack
PD_TECH_LEF ?= $(PD_STACK_DIR)/asap7_tech_m7.lef
PD_RCX_RULES ?= $(PD_STACK_DIR)/rcx_m7.rules
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KLAYOUT ?= klayout

# The layout tool, set in the tools include
PNR ?= openroad -no_splash -exit

export PD_BUILD PD_THREADS PD_NETLIST PD_SDC PD_STACK_DIR PD_TECH_LEF PD_RCX_RULES PLATFORM_DIR

PD_COMMON := flow/design.tcl flow/wire_rc.tcl $(PD_REPAIR_HOOKS)

.PHONY: floorplan place cts route eco finish ir-estimate bumps track-report layout-picture \
  check-floorplan test-floorplan-check

floorplan: $(PD_BUILD)/floorplan.odb
place: $(PD_BUILD)/placed.odb
cts: $(PD_BUILD)/cts.odb
route: $(PD_BUILD)/routed.odb
eco: $(PD_BUILD)/final.odb
finish: $(PD_BUILD)/final.gds

# Run a stage and show its summary lines
define pd_stage
	mkdir -p $(PD_BUILD)
	$(PNR) flow/$(1).tcl > $(PD_BUILD)/$(1).log 2>&1 || (tail -20 $(PD_BUILD)/$(1).log; exit 1)
	grep -E '^($(2))' $(PD_BUILD)/$(1).log || true
endef

$(PD_BUILD)/floorplan.odb: $(PD_NETLIST) $(PD_SDC) $(PD_TECH_LEF) $(PD_COMMON) flow/floorplan.tcl \
    flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/grid.tcl
	$(call pd_stage,floorplan,floorplan:|macros:|scan:|pins:)

$(PD_BUILD)/placed.odb: $(PD_BUILD)/floorplan.odb $(PD_COMMON) flow/place.tcl flow/port_regions.tcl \
    flow/scan_stitch.tcl flow/pins.tcl
	$(call pd_stage,place,regions:|pins:|worst|tns)

$(PD_BUILD)/cts.odb: $(PD_BUILD)/placed.odb $(PD_COMMON) flow/cts.tcl flow/port_timing.tcl flow/port_clock.tcl
	$(call pd_stage,cts,cts:|worst|tns)

$(PD_BUILD)/routed.odb: $(PD_BUILD)/cts.odb $(PD_COMMON) flow/route.tcl flow/port_timing.tcl
	$(call pd_stage,route,route:|worst|tns)

# Repair the last timing misses on the routed design, which sign-off then reads
$(PD_BUILD)/final.odb: $(PD_BUILD)/routed.odb $(PD_COMMON) flow/eco.tcl flow/vt_recover.tcl flow/port_timing.tcl $(PD_ECO_HOOKS)
	$(call pd_stage,eco,eco:|vt:|worst|tns)

# Stream the final design with the reduced stack's layer map and hold it to M7
$(PD_BUILD)/final.gds: $(PD_BUILD)/final.odb flow/gds.py
	PD_GDS_DEF=$(PD_BUILD)/final.def PD_GDS=$@ $(KLAYOUT) -zz -r flow/gds.py
	$(PYTHON) scripts/check_gds_layers.py $@
	$(PYTHON) scripts/check_slvt.py $(PD_BUILD)/final.def

# Write the bump feed points for sign-off and the grid estimate
bumps: $(PD_BUILD)/floorplan.odb scripts/bumps.tcl
	mkdir -p $(PD_BUILD)/ir
	BUMPS_DB=$< BUMPS_TOML=scripts/bumps.toml BUMPS_VSRC_DIR=$(PD_BUILD)/ir $(PNR) scripts/bumps.tcl

# Estimate static IR drop on the final design at full-load activity
ir-estimate: bumps $(PD_BUILD)/final.odb flow/ir.tcl
	PD_IR_DB=$(PD_BUILD)/final.odb $(PNR) flow/ir.tcl > $(PD_BUILD)/ir.log 2>&1 || (tail -20 $(PD_BUILD)/ir.log; exit 1)
	grep -E 'Net  |Total power|Worstcase IR|Average IR|Percentage' $(PD_BUILD)/ir.log

# Report the tracks that the grid and the signals take on M4 to M7 of the final design
track-report: $(PD_BUILD)/final.odb scripts/track_report.tcl
	TRACK_DB=$< TRACK_REPORT=$(PD_BUILD)/tracks.rpt $(PNR) scripts/track_report.tcl
	cat $(PD_BUILD)/tracks.rpt

# Draw the layout picture for the README from the final design
layout-picture: $(PD_BUILD)/final.odb flow/picture.py
	PD_PICTURE_DEF=$(PD_BUILD)/final.def PD_PICTURE=doc/layout.png PD_PICTURE_WIDTH=640 \
	  $(PYTHON) flow/picture.py

# Hold the floorplan and, once placed, the chains to their targets
check-floorplan: $(PD_BUILD)/floorplan.odb
	CHECK_DB=$(PD_BUILD)/floorplan.odb $(PNR) scripts/check_floorplan.tcl
	if [ -f $(PD_BUILD)/placed.odb ]; then CHECK_DB=$(PD_BUILD)/placed.odb $(PNR) scripts/check_floorplan.tcl; fi

# Show that the check catches a broken orientation, pin side, test enable, channel and chain
test-floorplan-check: $(PD_BUILD)/floorplan.odb $(PD_BUILD)/placed.odb
	PNR="$(PNR)" tests/cases/floorplan/run_mutants.sh $(PD_BUILD)/floorplan.odb $(PD_BUILD)/placed.odb \
	  $(PD_BUILD)/mutants

# Compare the layers of the nets near the worst setup slack, of the buffers' read buses and of the
# macro outputs with those of all signal nets on the final design
.PHONY: layer-report

layer-report: $(PD_BUILD)/final.odb scripts/layer_report.tcl $(PD_RCX_RULES)
	LAYER_DB=$< LAYER_REPORT=$(PD_BUILD)/layers.rpt $(PNR) scripts/layer_report.tcl \
	  > $(PD_BUILD)/layer_report.log 2>&1 || (tail -20 $(PD_BUILD)/layer_report.log; exit 1)
	grep '^layer_report' $(PD_BUILD)/layer_report.log
	cat $(PD_BUILD)/layers.rpt

# Report the worst setup and hold slack between clk and aclk at SS and at FF, one corner a session
.PHONY: clock-pairs

clock-pairs: $(PD_BUILD)/final.odb scripts/clock_pairs.tcl $(PD_RCX_RULES)
	for corner in SS FF; do \
	  CHECK_DB=$< CHECK_WORK=$(PD_BUILD)/clock_pairs CLOCK_PAIRS_CORNER=$$corner $(PNR) scripts/clock_pairs.tcl \
	    > $(PD_BUILD)/clock_pairs_$$corner.log 2>&1 || { tail -20 $(PD_BUILD)/clock_pairs_$$corner.log; exit 1; }; \
	  grep '^clock_pairs' $(PD_BUILD)/clock_pairs_$$corner.log; \
	done

# List the registers next to each port group with their distance from the pins' edge
.PHONY: port-registers

port-registers: $(PD_BUILD)/final.odb scripts/port_registers.tcl
	CHECK_DB=$< PORT_REGISTERS_LIST=$(PD_BUILD)/port_registers.tsv $(PNR) scripts/port_registers.tcl > $(PD_BUILD)/port_registers.log 2>&1 || \
	  (tail -20 $(PD_BUILD)/port_registers.log; exit 1)
	grep '^port_registers' $(PD_BUILD)/port_registers.log

# Layout stages

PD_BUILD ?= build/pd
PD_THREADS ?= $(or $(NUM_THREADS),8)
PD_NETLIST ?= build/synth/jtp_top.v
PD_SDC ?= constraints/jtp_func.sdc
PD_TECH_LEF ?= build/stack/asap7_tech_m7.lef
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PD_CELL_AREA ?=

# The layout tool, set in the tools include
PNR ?= openroad -no_splash -exit

export PD_BUILD PD_THREADS PD_NETLIST PD_SDC PD_TECH_LEF PLATFORM_DIR PD_CELL_AREA

PD_COMMON := flow/design.tcl

.PHONY: floorplan place cts route finish layout-picture check-floorplan

floorplan: $(PD_BUILD)/floorplan.odb
place: $(PD_BUILD)/placed.odb
cts: $(PD_BUILD)/cts.odb
route: $(PD_BUILD)/routed.odb
finish: $(PD_BUILD)/final.gds

$(PD_BUILD)/placed.odb: $(PD_BUILD)/floorplan.odb $(PD_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/pins.tcl
	$(PNR) flow/place.tcl > $(PD_BUILD)/place.log 2>&1 || (tail -20 $(PD_BUILD)/place.log; exit 1)
	grep -E '^(pins|worst|tns)' $(PD_BUILD)/place.log

$(PD_BUILD)/floorplan.odb: $(PD_NETLIST) $(PD_SDC) $(PD_TECH_LEF) $(PD_COMMON) flow/floorplan.tcl \
    flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/grid.tcl
	mkdir -p $(PD_BUILD)
	$(PNR) flow/floorplan.tcl > $(PD_BUILD)/floorplan.log 2>&1 || (tail -20 $(PD_BUILD)/floorplan.log; exit 1)
	grep -E '^(floorplan|macros|scan):' $(PD_BUILD)/floorplan.log

# Hold the floorplan and, once placed, the chains to their targets
check-floorplan: $(PD_BUILD)/floorplan.odb
	CHECK_DB=$(PD_BUILD)/floorplan.odb $(PNR) scripts/check_floorplan.tcl
	if [ -f $(PD_BUILD)/placed.odb ]; then CHECK_DB=$(PD_BUILD)/placed.odb $(PNR) scripts/check_floorplan.tcl; fi

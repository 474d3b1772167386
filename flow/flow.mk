# ipm flow rules

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/config.mk

# kit views
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# build folders
# Paths stay relative to the checkout, which the stock flow alone sees as absolute.
IPM_BUILD ?= build/ipm
export FLOW_RESULTS = $(IPM_BUILD)
ORFS_WORK = $(IPM_BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base
STAGE_LOGS = $(IPM_BUILD)/logs
export FLOW_NETLIST = $(IPM_BUILD)/1_synth.v

OPENROAD_STAGE = openroad -exit -no_init -threads $(OPENROAD_THREADS)
TIMED = /usr/bin/time -f "$@: %e s elapsed, %M KB peak" -a -o $(STAGE_LOGS)/times.log
STAGE_COMMON = $(addprefix $(FLOW_DIR)/scripts/,load.tcl checks.tcl route_setup.tcl) $(FLOW_DIR)/config.mk

.PHONY: synth floorplan early-route place utilization check-floorplan

synth: $(IPM_BUILD)/1_synth.v $(IPM_BUILD)/1_synth_cells.rpt
floorplan: $(IPM_BUILD)/2_floorplan.odb
early-route: $(IPM_BUILD)/2_early_route.rpt
place: $(IPM_BUILD)/3_place.odb $(IPM_BUILD)/3_place.png

# synthesize with yosys through the stock flow
# The stock flow runs from its own folder, so only the netlist comes back from its work area.
$(IPM_BUILD)/1_synth.v: $(DESIGN_JSON) $(VERILOG_FILES) $(FLOW_DIR)/config.mk $(SDC_FILE)
	mkdir -p $(STAGE_LOGS) && $(TIMED) $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	  DESIGN_JSON=$(DESIGN_JSON) WORK_HOME=$(abspath $(ORFS_WORK)) NUM_CORES=$(OPENROAD_THREADS) \
	  $(abspath $(ORFS_RESULTS))/1_2_yosys.v > $(STAGE_LOGS)/1_synth.log 2>&1 || (tail -20 $(STAGE_LOGS)/1_synth.log; exit 1)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

$(IPM_BUILD)/1_synth_cells.rpt: $(IPM_BUILD)/1_synth.v $(FLOW_DIR)/scripts/cell_count.tcl $(STAGE_COMMON)
	$(OPENROAD_STAGE) $(FLOW_DIR)/scripts/cell_count.tcl > $(STAGE_LOGS)/1_synth_cells.log 2>&1 \
	  || (tail -20 $(STAGE_LOGS)/1_synth_cells.log; exit 1)
	cat $@

# floorplan, scan replacement, macros, pins and grid
$(IPM_BUILD)/2_floorplan.odb: $(IPM_BUILD)/1_synth.v $(IPM_BUILD)/1_synth_cells.rpt $(SDC_FILE) $(FLOW_DIR)/scripts/floorplan.tcl $(STAGE_COMMON)
	$(TIMED) $(OPENROAD_STAGE) $(FLOW_DIR)/scripts/floorplan.tcl > $(STAGE_LOGS)/2_floorplan.log 2>&1 \
	  || (tail -20 $(STAGE_LOGS)/2_floorplan.log; exit 1)
	grep -E "^(Netlist|Die|Macros|Pins|Scan|Supplies|Constraints):" $(STAGE_LOGS)/2_floorplan.log

# route the floorplan with macros and pins alone
$(IPM_BUILD)/2_early_route.rpt: $(IPM_BUILD)/2_floorplan.odb $(FLOW_DIR)/scripts/early_route.tcl $(STAGE_COMMON)
	$(TIMED) $(OPENROAD_STAGE) $(FLOW_DIR)/scripts/early_route.tcl > $(STAGE_LOGS)/2_early_route.log 2>&1 \
	  || (tail -20 $(STAGE_LOGS)/2_early_route.log; exit 1)
	grep -E "^Early route:" $(STAGE_LOGS)/2_early_route.log

# place, stitch the chains and legalize
$(IPM_BUILD)/3_place.odb: $(IPM_BUILD)/2_floorplan.odb $(IPM_BUILD)/2_early_route.rpt $(SDC_FILE) \
  $(addprefix $(FLOW_DIR)/scripts/,place.tcl scan.tcl spares.tcl rc.tcl) $(STAGE_COMMON)
	$(TIMED) $(OPENROAD_STAGE) $(FLOW_DIR)/scripts/place.tcl > $(STAGE_LOGS)/3_place.log 2>&1 \
	  || (tail -20 $(STAGE_LOGS)/3_place.log; exit 1)
	grep -E "^(Macros|Supplies|Constraints|Scan|Placed):" $(STAGE_LOGS)/3_place.log

$(IPM_BUILD)/3_place.png: $(IPM_BUILD)/3_place.odb $(FLOW_DIR)/scripts/layout_image.py
	$(OPENROAD_STAGE) -python $(FLOW_DIR)/scripts/layout_image.py $< $@ > $(STAGE_LOGS)/3_place_image.log 2>&1 \
	  || (tail -20 $(STAGE_LOGS)/3_place_image.log; exit 1)
	grep "^Image" $(STAGE_LOGS)/3_place_image.log

# hold the floorplan to its utilization
utilization: $(IPM_BUILD)/2_floorplan.odb
	CHECK_DATABASE=$< $(OPENROAD_STAGE) $(IPM_ROOT)/scripts/utilization.tcl

# hold the placed design to the floorplan and scan targets
check-floorplan: $(IPM_BUILD)/3_place.odb
	CHECK_DATABASE=$< $(OPENROAD_STAGE) $(IPM_ROOT)/scripts/check_floorplan.tcl

# ipm back-end rules

ifndef FLOW_DIR
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

# kit views
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)
export RCX_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUFFER = sg13g2_buf_4
export CTS_SINK_BUFFER = sg13g2_buf_4
export CTS_BALANCE_GATES = 0
export CTS_LEAF_SPAN = 300
export SRAM_CLOCK_BUFFER = sg13g2_buf_8
export CLOCK_DELAY_CELL = sg13g2_buf_4
export PORT_DRIVER_CELL = sg13g2_buf_2
# delay of a PORT_DRIVER_CELL with its registers at the slow corner, as a late group's move reckons it
export PORT_DRIVER_STEP = 0.15
export PORT_DELAY_CELL = sg13g2_dlygate4sd3_1
export PORT_DELAY_STEP = 0.5
# Registers on port paths are held within 0.5 ns of the mean clock arrival at sign-off; the tree
# puts them within 0.3 ns at placement so that routing has room.
export PORT_SKEW_TARGET = 0.3
# Unit gates are copied for each cluster of their registers within this span (half the
# perimeter), and a cluster is split only while both halves keep this many registers.
export GATE_CLONE_SPAN = 1000
export GATE_CLONE_MINIMUM = 128
# clock-gate enables whose gate lies farther than this from the driver take a buffer beside it
export GATE_ENABLE_REACH = 100
export GATE_ENABLE_BUFFER = sg13g2_buf_8

# timing repair
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05
# Hold repair never takes setup below the release margin.
export HOLD_SETUP_MARGIN = 0.1
# Transfers between clk and axil_clk are repaired this much above the hold margin, which they
# lost in detailed routing on ipm-c8 (constraints/ipm_func.sdc).
CROSSING_HOLD_MARGIN = 0.03
# The ECO repairs setup to a wider margin than the earlier stages, for the difference between
# the flow's extraction and sign-off's and for the nets that it routes again. Its second round
# on the first layout with spares repaired to 0.1 ns and signed off at 0.081 ns.
export ECO_SETUP_MARGIN = 0.15
# The flow's two-corner sessions time inputs against another reference register than sign-off's
# one-corner sessions (0.183 ns earlier at the slow corner on ipm-c7), so the ECO adds this to the
# inputs' -max delays (constraints/ipm_func.sdc).
ECO_INPUT_MARGIN = 0.2
export ECO_SPLIT_BUFFER = sg13g2_buf_8

# routing
export ROUTE_THREADS = 8
export ROUTE_ADJUST_METAL2 = 0.5
export ROUTE_ADJUST_METAL3 = 0.3
export ROUTE_ADJUST_UPPER = 0.1
# The ECO on extracted parasitics recovered 0.54 ns on ipm-c2, and the global-route estimate
# read 0.2 ns pessimistic on average over the 50 worst endpoints (make route-loss), so detailed
# routing starts from a global route up to 0.5 ns short.
export ROUTE_SETUP_FLOOR = -0.5
export ROUTE_HOLD_FLOOR = -0.05
export DETAILED_ROUTE_ITERATIONS = 40
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_ROUNDS = 3
# Each SRAM input, and each gate that an SRAM output drives, keeps a diode within this reach
# (flow/scripts/macro_diodes.tcl). In front of a pin the diode stands beyond the 10 um halo.
export MACRO_DIODE_REACH = 30

# finishing
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# views
VIEWS_BUILD ?= $(IPM_BUILD)/views
export VIEWS_RESULTS = $(VIEWS_BUILD)
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
VIEW_FILES = $(VIEWS_BUILD)/ipm.lef $(VIEWS_BUILD)/ipm.v $(foreach corner,$(VIEW_CORNERS),$(VIEWS_BUILD)/ipm_$(corner).lib \
  $(VIEWS_BUILD)/ipm_$(corner).spef) $(foreach mode,$(VIEW_MODES),$(VIEWS_BUILD)/ipm_$(mode).sdc) \
  $(VIEWS_BUILD)/ipm_spares.csv

.PHONY: cts route eco finish views backend-inputs

cts: $(IPM_BUILD)/4_cts.odb
route: $(IPM_BUILD)/5_route.odb
eco: $(IPM_BUILD)/5_eco_2.odb
finish: $(IPM_BUILD)/6_final.odb $(IPM_BUILD)/6_final.gds
views: $(VIEW_FILES)

# digest a stage's inputs
# A stage depends on the digest of its inputs, which is rewritten only when their content
# changes, so a touched but unchanged file rebuilds nothing. Paths count from the build folder
# and the checkout, so a copied build folder or a new checkout rebuilds nothing either.
DIGESTS = $(IPM_BUILD)/digests
BACKEND_COMMON = $(addprefix $(FLOW_DIR)/scripts/,load.tcl checks.tcl report.tcl repair.tcl rc.tcl route_setup.tcl) \
  $(FLOW_DIR)/config.mk $(FLOW_DIR)/backend.mk $(SDC_FILE)
define digest
	@mkdir -p $(dir $@)
	@sha256sum $(sort $(filter-out backend-inputs,$^)) | sed -e 's| $(abspath $(IPM_BUILD))/| |; s| $(IPM_BUILD)/| |; s| $(IPM_ROOT)/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(DIGESTS)/cts: $(IPM_BUILD)/3_place.odb $(FLOW_DIR)/scripts/cts.tcl $(BACKEND_COMMON) backend-inputs
	$(digest)
$(DIGESTS)/route: $(IPM_BUILD)/4_cts.odb $(addprefix $(FLOW_DIR)/scripts/,route.tcl macro_diodes.tcl) $(BACKEND_COMMON) \
  backend-inputs
	$(digest)
ROUTE_SPEFS = $(foreach corner,$(CORNERS),$(IPM_BUILD)/parasitics/5_route/$(corner).spef)
$(DIGESTS)/eco: $(IPM_BUILD)/5_route.odb $(ROUTE_SPEFS) $(addprefix $(FLOW_DIR)/scripts/,eco.tcl macro_diodes.tcl) \
  $(BACKEND_COMMON) backend-inputs
	$(digest)
ECO_SPEFS = $(foreach corner,$(CORNERS),$(IPM_BUILD)/parasitics/5_eco/$(corner).spef)
$(DIGESTS)/eco_2: $(IPM_BUILD)/5_eco.odb $(ECO_SPEFS) $(addprefix $(FLOW_DIR)/scripts/,eco.tcl macro_diodes.tcl) \
  $(BACKEND_COMMON) backend-inputs
	$(digest)
$(DIGESTS)/finish: $(IPM_BUILD)/5_eco_2.odb $(addprefix $(FLOW_DIR)/scripts/,finish.tcl stream_gds.py macro_diodes.tcl) \
  $(BACKEND_COMMON) backend-inputs
	$(digest)
$(DIGESTS)/views: $(IPM_BUILD)/6_final.odb $(FLOW_DIR)/scripts/views.tcl $(BACKEND_COMMON) \
  $(foreach mode,$(VIEW_MODES),$(IPM_ROOT)/constraints/ipm_$(mode).sdc) backend-inputs
	$(digest)

# run one stage in openroad, dropping its outputs when it fails
# $(1) names the script, $(2) the stage's outputs, $(3) the log and $(4) settings for the session.
define stage
	mkdir -p $(STAGE_LOGS)
	$(4) $(TIMED) $(OPENROAD_STAGE) $(FLOW_DIR)/scripts/$(1).tcl > $(STAGE_LOGS)/$(3).log 2>&1 \
	  || (tail -25 $(STAGE_LOGS)/$(3).log; rm -f $(2); exit 1)
	grep -E "^(Clock|Route|ECO|Final|Stream|Views|Report):" $(STAGE_LOGS)/$(3).log
endef

# build the clock trees and repair timing on them
$(IPM_BUILD)/4_cts.odb: $(DIGESTS)/cts
	$(call stage,cts,$@,4_cts,FLOW_CROSSING_MARGIN=$(CROSSING_HOLD_MARGIN))

# route globally, judge the result and route in detail
$(IPM_BUILD)/5_route.odb $(ROUTE_SPEFS) &: $(DIGESTS)/route
	$(call stage,route,$(IPM_BUILD)/5_route.odb $(IPM_BUILD)/5_1_global_route.odb $(ROUTE_SPEFS),5_route)

# repair what the extracted routing still misses
ECO_SETTINGS = FLOW_INPUT_MARGIN=$(ECO_INPUT_MARGIN) FLOW_CROSSING_MARGIN=$(CROSSING_HOLD_MARGIN)
$(IPM_BUILD)/5_eco.odb $(ECO_SPEFS) &: $(DIGESTS)/eco
	$(call stage,eco,$(IPM_BUILD)/5_eco.odb $(ECO_SPEFS),5_eco,ECO_FROM=5_route ECO_TO=5_eco $(ECO_SETTINGS))

# repair again what the first round's routing missed
# The first round times the nets that it changes from a placement estimate. On the first layout
# with spares, its pin swaps on a clock-gate enable looked 0.10 ns positive and routed 0.24 ns
# short, so a second round repairs on the extraction of the first. It writes the database
# unchanged when nothing misses.
$(IPM_BUILD)/5_eco_2.odb: $(DIGESTS)/eco_2
	$(call stage,eco,$@,5_eco_2,ECO_FROM=5_eco ECO_TO=5_eco_2 $(ECO_SETTINGS))

# fill and write the final database, DEF, netlist and GDS
$(IPM_BUILD)/6_final.odb $(IPM_BUILD)/6_final.def $(IPM_BUILD)/6_final.v $(IPM_BUILD)/6_final.gds &: $(DIGESTS)/finish
	$(call stage,finish,$(IPM_BUILD)/6_final.odb $(IPM_BUILD)/6_final.def $(IPM_BUILD)/6_final.v $(IPM_BUILD)/6_final.gds,6_final)

# write the views, each timing corner in a session of its own
$(VIEWS_BUILD)/ipm.lef: $(DIGESTS)/views
	mkdir -p $(VIEWS_BUILD)
	$(call stage,views,$@,views_lef,VIEW=lef)

$(VIEWS_BUILD)/ipm_%.lib $(VIEWS_BUILD)/ipm_%.spef: $(DIGESTS)/views
	mkdir -p $(VIEWS_BUILD)
	$(call stage,views,$(VIEWS_BUILD)/ipm_$*.spef $(VIEWS_BUILD)/ipm_$*_clock_edges.tcl,views_$*_edges,CORNERS=$* VIEW=edges)
	$(call stage,views,$(VIEWS_BUILD)/ipm_$*.lib $(VIEWS_BUILD)/ipm_$*.spef,views_$*,CORNERS=$* VIEW=corner)

$(VIEWS_BUILD)/ipm_%.sdc: $(DIGESTS)/views
	mkdir -p $(VIEWS_BUILD)
	$(call stage,views,$@,views_$*,VIEW=mode VIEW_MODE=$* MODE_SDC=$(IPM_ROOT)/constraints/ipm_$*.sdc)

$(VIEWS_BUILD)/ipm.v: $(IPM_BUILD)/6_final.v
	mkdir -p $(VIEWS_BUILD)
	cp $< $@

# list the spare cells for metal-only changes
# The list fails when a spare was moved, resized or removed after placement.
$(VIEWS_BUILD)/ipm_spares.csv: $(IPM_BUILD)/6_final.odb $(IPM_BUILD)/3_place.odb $(FLOW_DIR)/scripts/spares_list.tcl \
  $(FLOW_DIR)/config.mk
	mkdir -p $(VIEWS_BUILD) $(STAGE_LOGS)
	SPARES_DATABASE=$< SPARES_REFERENCE=$(IPM_BUILD)/3_place.odb SPARES_LIST=$@ \
	  $(OPENROAD_STAGE) $(FLOW_DIR)/scripts/spares_list.tcl > $(STAGE_LOGS)/views_spares.log 2>&1 \
	  || (tail -25 $(STAGE_LOGS)/views_spares.log; rm -f $@; exit 1)
	grep "^Spares:" $(STAGE_LOGS)/views_spares.log

# change connections of the final database in metal alone, into a build folder of its own
# ECO_CHANGE names a Tcl file of eco_connect and eco_disconnect calls. Every base cell keeps
# its master, place and orientation, so only the touched nets are routed again. The final
# database is not a prerequisite, so that a change never starts the flow again.
ECO_BUILD ?= $(IPM_BUILD)-eco
.PHONY: eco-metal
eco-metal:
	@test -f $(IPM_BUILD)/6_final.odb || (echo "eco-metal: $(IPM_BUILD)/6_final.odb is missing"; exit 1)
	@test -f "$(ECO_CHANGE)" || (echo "eco-metal: ECO_CHANGE must name a change file"; exit 1)
	mkdir -p $(ECO_BUILD)/logs
	ECO_BASE=$(IPM_BUILD) FLOW_RESULTS=$(ECO_BUILD) ECO_CHANGE=$(abspath $(ECO_CHANGE)) \
	  $(OPENROAD_STAGE) $(FLOW_DIR)/scripts/eco_metal.tcl > $(ECO_BUILD)/logs/eco_metal.log 2>&1 \
	  || (tail -25 $(ECO_BUILD)/logs/eco_metal.log; rm -f $(ECO_BUILD)/6_final.*; exit 1)
	grep -E "^(ECO|Report):" $(ECO_BUILD)/logs/eco_metal.log

# time a metal-only change in both modes at every corner
# ECO_NETS names nets whose paths are reported on their own. Any negative slack fails.
.PHONY: eco-metal-timing
eco-metal-timing:
	@test -f $(ECO_BUILD)/6_final.odb || (echo "eco-metal-timing: $(ECO_BUILD)/6_final.odb is missing"; exit 1)
	for mode in func shift; do for corner in slow typ fast; do \
	  ECO_BUILD=$(ECO_BUILD) ECO_MODE=$$mode ECO_CORNER=$$corner IPM_ROOT=$(IPM_ROOT) ECO_NETS="$(ECO_NETS)" \
	    openroad -exit -no_init -no_splash -threads 2 $(FLOW_DIR)/scripts/eco_metal_timing.tcl \
	    > $(ECO_BUILD)/logs/timing_$${mode}_$$corner.log 2>&1 & \
	done; done; wait
	@status=0; for mode in func shift; do for corner in slow typ fast; do \
	  log=$(ECO_BUILD)/logs/timing_$${mode}_$$corner.log; \
	  line=$$(grep "^ECO_TIMING " $$log) || { echo "eco-metal-timing: FAIL ($$log has no result)"; grep FAIL $$log; status=1; continue; }; \
	  echo "$$line"; \
	  echo "$$line" | awk '{ exit !($$5 < 0 || $$6 < 0 || $$8 < 0 || $$9 < 0) }' && status=1; \
	done; done; \
	if [ $$status = 0 ]; then echo "eco-metal-timing: PASS"; else echo "eco-metal-timing: FAIL"; fi; exit $$status

# change connections in metal alone on Metal2 and Metal3, holding Via3 and every layer above
# The change is routed in a scratch session from the patched DEF with every other net held as
# special wiring, and its wiring is spliced back into the final database.
ECO_LOW_TIMED = /usr/bin/time -f "eco-low: %e s elapsed, %M KB peak" -a -o $(ECO_BUILD)/logs/times.log
.PHONY: eco-low
eco-low:
	@test -f $(IPM_BUILD)/6_final.odb || (echo "eco-low: $(IPM_BUILD)/6_final.odb is missing"; exit 1)
	@test -f "$(ECO_CHANGE)" || (echo "eco-low: ECO_CHANGE must name a change file"; exit 1)
	mkdir -p $(ECO_BUILD)/logs
	ECO_BASE=$(IPM_BUILD) FLOW_RESULTS=$(ECO_BUILD) ECO_CHANGE=$(abspath $(ECO_CHANGE)) $(ECO_LOW_TIMED) \
	  $(OPENROAD_STAGE) $(FLOW_DIR)/scripts/eco_low.tcl > $(ECO_BUILD)/logs/eco_low.log 2>&1 \
	  || (tail -25 $(ECO_BUILD)/logs/eco_low.log; rm -f $(ECO_BUILD)/6_final.*; exit 1)
	grep -E "^(ECO|Report):" $(ECO_BUILD)/logs/eco_low.log

# compare the masks of a change with its base
# Every layer that a metal-only change on Metal2 and Metal3 must keep is held.
MASK_HELD = Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
MASK_PYTHON = $(or $(PYTHON_EXE),python3)
.PHONY: mask-diff
mask-diff:
	mkdir -p $(ECO_BUILD)/reports
	$(MASK_PYTHON) $(IPM_ROOT)/scripts/mask_diff.py $(IPM_BUILD)/6_final.gds $(ECO_BUILD)/6_final.gds \
	  --top $(DESIGN_NAME) --map $(PLATFORM_DIR)/sg13g2.map --held $(MASK_HELD) \
	  --report $(ECO_BUILD)/reports/mask_diff.rpt

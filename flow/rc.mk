# ipm parasitics calibration

RC_BUILD ?= $(IPM_BUILD)
RC_OUT ?= $(RC_BUILD)/rc_calibrate
RC_CORNER ?= slow

.PHONY: rc-calibrate

# compare the flow's estimates with the routed extraction
# The placement estimate is timed on the final netlist, the global-route estimate on the routing
# stage's guides, each against the extraction of the same netlist.
rc-calibrate:
	mkdir -p $(RC_OUT)
	RC_DATABASE=$(RC_BUILD)/6_final.odb RC_SPEF=$(RC_BUILD)/parasitics/6_final/$(RC_CORNER).spef \
	  RC_CORNER=$(RC_CORNER) RC_OUT=$(RC_OUT)/placement \
	  $(OPENROAD_STAGE) $(FLOW_DIR)/scripts/rc_calibrate.tcl > $(RC_OUT)/placement.log 2>&1 \
	  || (tail -5 $(RC_OUT)/placement.log; exit 1)
	RC_ESTIMATE=global_routing RC_DATABASE=$(RC_BUILD)/5_1_global_route.odb \
	  RC_SPEF=$(RC_BUILD)/parasitics/5_route/$(RC_CORNER).spef RC_CORNER=$(RC_CORNER) RC_OUT=$(RC_OUT)/global \
	  $(OPENROAD_STAGE) $(FLOW_DIR)/scripts/rc_calibrate.tcl > $(RC_OUT)/global.log 2>&1 \
	  || (tail -5 $(RC_OUT)/global.log; exit 1)
	grep -hE "^rc-calibrate: (slack gap|.*derived for)" -A9 $(RC_OUT)/placement.log $(RC_OUT)/global.log \
	  | grep -E "^(rc-calibrate|set_)"

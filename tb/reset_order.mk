# Reset release order simulation

RESET_ORDER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
RESET_ORDER_BUILD ?= $(RESET_ORDER_ROOT)/build/tb/reset_order
RESET_ORDER_RTL ?= $(RESET_ORDER_ROOT)/rtl
RESET_ORDER_BENCH := $(RESET_ORDER_ROOT)/tb/ipm_reset_order.sv

# Sources named in design.json, taken from RESET_ORDER_RTL, with the kit's cell and SRAM models
RESET_ORDER_FILES = $(addprefix $(RESET_ORDER_RTL)/,$(notdir $(shell python3 -c 'import json; \
  print(" ".join(json.load(open("$(RESET_ORDER_ROOT)/design.json"))["files"]))')))
RESET_ORDER_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
RESET_ORDER_MODELS = $(RESET_ORDER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(RESET_ORDER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(RESET_ORDER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(RESET_ORDER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

.PHONY: reset-order

# Release each reset's clear and step synchronizers one edge apart, in each order, in Icarus
# The run passes only on a clean exit whose last line of its own is RESET_ORDER PASS. A missing tool or file, a
# compile error, a time-out of 600 s or any miss fails it.
reset-order:
	@command -v iverilog > /dev/null && command -v vvp > /dev/null || { echo "reset-order: Icarus is not installed"; exit 1; }
	@test -n "$(PDK_ROOT)" || { echo "reset-order: PDK_ROOT is not set"; exit 1; }
	@test -n "$(strip $(RESET_ORDER_FILES))" || { echo "reset-order: no sources read from design.json"; exit 1; }
	@for file in $(RESET_ORDER_BENCH) $(RESET_ORDER_FILES) $(RESET_ORDER_MODELS); do \
	  test -r $$file || { echo "reset-order: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(RESET_ORDER_BUILD)
	@echo "reset-order: compiling $(words $(RESET_ORDER_FILES)) files from $(RESET_ORDER_RTL) in Icarus"
	@iverilog -g2012 -DFUNCTIONAL -s ipm_reset_order -o $(RESET_ORDER_BUILD)/reset_order.vvp \
	  $(RESET_ORDER_BENCH) $(RESET_ORDER_FILES) $(RESET_ORDER_MODELS) > $(RESET_ORDER_BUILD)/iverilog.log 2>&1 \
	  || { grep -v 'sorry: ifnone\|sorry: constant selects\|warning: Timing checks' $(RESET_ORDER_BUILD)/iverilog.log | sort -u | head -n 20; \
	       echo "reset-order: FAIL, Icarus cannot compile, see $(RESET_ORDER_BUILD)/iverilog.log"; exit 1; }
	@echo "reset-order: simulating"
	@{ timeout 600 vvp -n $(RESET_ORDER_BUILD)/reset_order.vvp; echo $$? > $(RESET_ORDER_BUILD)/sim.rc; } 2>&1 \
	  | tee $(RESET_ORDER_BUILD)/sim.log
	@if [ "$$(cat $(RESET_ORDER_BUILD)/sim.rc)" != 0 ] || grep -q 'RESET_ORDER FAIL\|RESET_ORDER MISS' $(RESET_ORDER_BUILD)/sim.log \
	    || [ "$$(grep -v '\$$finish called' $(RESET_ORDER_BUILD)/sim.log | tail -n 1)" != "RESET_ORDER PASS" ]; then \
	  echo "reset-order: FAIL (simulator exit $$(cat $(RESET_ORDER_BUILD)/sim.rc)), see $(RESET_ORDER_BUILD)/sim.log"; exit 1; \
	fi
	@echo "reset-order: PASS"

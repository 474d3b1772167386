# rigadoon-ipm build

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build
SIGNOFF_CONFIG := signoff/ipm.toml
export TMPDIR ?= /tmp

.PHONY: all ci bench mutants coverage early signoff views final-image clean
all: place

-include model/model.mk
-include model/murphi/murphi.mk
-include flow/flow.mk
-include tb/tb.mk
-include tb/reset_order.mk
-include scripts/own.mk
-include flow/backend.mk
-include flow/ir.mk
-include flow/rc.mk
-include scripts/views.mk
-include scripts/power.mk

# Fast checks of every landing
ci:
	bash scripts/ci_steps.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out $(BUILD)/signoff/coverage

early: $(BUILD)/ipm/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/ipm/3_place.odb --out $(BUILD)/signoff/early

# Whole flow to GDS, the whole sign-off run and the own scripts
# The own scripts read the final layout of $(IPM_BUILD), except the starting utilization, which
# is a floorplan figure. They run on after a failure, so that every miss is reported.
SIGNOFF_JOBS ?= 8
signoff: finish views
	signoff run $(SIGNOFF_CONFIG) -D layout=$(IPM_BUILD) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ipm; \
	  status=$$?; \
	  $(MAKE) --no-print-directory -k OWN_STAGE=final grid-cycles x-check operand-check gated-flops power-ratio \
	    power-report scan-flush utilization final-floorplan ir-sources clock-budget views-check antenna-strict \
	  || status=1; \
	  exit $$status

# picture of the final layout, which runs/ipm_final.png is a copy of
final-image: $(IPM_BUILD)/6_final.png
$(IPM_BUILD)/6_final.png: $(IPM_BUILD)/6_final.odb $(FLOW_DIR)/scripts/layout_image.py
	$(OPENROAD_STAGE) -python $(FLOW_DIR)/scripts/layout_image.py $< $@ > $(STAGE_LOGS)/6_final_image.log 2>&1 \
	  || (tail -5 $(STAGE_LOGS)/6_final_image.log; rm -f $@; exit 1)

clean:
	rm -rf $(BUILD)/ipm $(BUILD)/signoff

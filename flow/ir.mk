# ipm IR-drop feed points

IPM_BUILD ?= build/ipm
IR_BUILD ?= build/ir
IR_DATABASE ?= $(IPM_BUILD)/6_final.odb
IR_CONFIG ?= signoff/ipm.common.toml
IR_SCRIPT := $(dir $(lastword $(MAKEFILE_LIST)))scripts/ir_sources.py

.PHONY: ir-sources

# regenerate the feed points and hold the sign-off configuration to them
# The generated block must stand in the configuration line for line, from its first line on.
ir-sources:
	mkdir -p $(IR_BUILD)
	openroad -exit -no_init -no_splash -threads 4 -python $(IR_SCRIPT) \
	  $(IR_DATABASE) $(IR_BUILD)/ir_sources.toml
	@lines=$$(wc -l < $(IR_BUILD)/ir_sources.toml); \
	  grep -x -F -A $$((lines - 1)) "$$(head -1 $(IR_BUILD)/ir_sources.toml)" $(IR_CONFIG) \
	  | diff $(IR_BUILD)/ir_sources.toml - \
	  && echo "Feed points: $(IR_CONFIG) matches $(IR_DATABASE)" \
	  || { echo "Feed points: $(IR_CONFIG) differs from $(IR_BUILD)/ir_sources.toml; copy its lines into [power]"; exit 1; }

# Testbench runs outside sign-off

TB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TB_BUILD ?= $(TB_ROOT)/build/tb
TB_PERIOD_NS ?= 8.6956
TB_DESIGN := $(TB_ROOT)/design.json

# Sources of design.json, with the kit's own Verilog for the cells and macros that the RTL instantiates
TB_JSON = python3 -c 'import json; design = json.load(open("$(TB_DESIGN)")); print(" ".join($(1)))'
TB_RTL ?= $(addprefix $(TB_ROOT)/,$(shell $(call TB_JSON,design["files"])))
TB_BENCH ?= $(addprefix $(TB_ROOT)/,$(shell $(call TB_JSON,design["bench"]["files"])))
TB_TOP ?= $(shell $(call TB_JSON,[design["bench"]["top"]]))
TB_MACROS = $(shell $(call TB_JSON,design["macros"] or []))
TB_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
TB_KIT_MODELS = $(if $(and $(strip $(TB_RTL)),$(shell grep -l '^ *sg13g2_' $(TB_RTL))), \
    $(TB_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(TB_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v) \
  $(if $(TB_MACROS), \
    $(foreach macro,$(TB_MACROS),$(TB_KIT)/sg13g2_sram/verilog/$(macro).v) \
    $(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v)

.PHONY: grid-cycles x-check tb-bench

# Build the bench as sign-off does
# FUNCTIONAL selects the behavioural model of the SRAM. Verilator puts the bench's own processes in one very long
# function of the first root file, which takes minutes at -O1, so that file alone is compiled without optimization,
# as sign-off does.
tb-bench:
	@test -n "$(PDK_ROOT)" || { echo "tb: PDK_ROOT is not set"; exit 1; }
	@test -n "$(strip $(TB_RTL))" -a -n "$(strip $(TB_BENCH))" -a -n "$(TB_TOP)" \
	  || { echo "tb: no sources or bench top read from $(TB_DESIGN)"; exit 1; }
	@for file in $(TB_RTL) $(TB_BENCH) $(TB_KIT_MODELS); do \
	  test -r $$file || { echo "tb: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(TB_BUILD)
	@printf 'V%s___024root__0.o: private CXXFLAGS += -O0\nV%s___024root__0.o: private VK_PCH_I_FAST =\n' \
	  $(TB_TOP) $(TB_TOP) > $(TB_BUILD)/bench_flags.mk
	@echo "tb: building $(TB_TOP) with Verilator in $(TB_BUILD)"
	@echo "tb: kit models $(strip $(TB_KIT_MODELS))"
	@cd $(TB_ROOT) && verilator --binary --timing --timescale 1ns/1ps -j 4 \
	  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique \
	  --output-groups 4 --output-split-cfuncs 1000 \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -MAKEFLAGS --file=$(TB_BUILD)/bench_flags.mk \
	  --top-module $(TB_TOP) --Mdir $(TB_BUILD)/obj -o bench \
	  $(TB_KIT_MODELS) $(TB_RTL) $(TB_BENCH) > $(TB_BUILD)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(TB_BUILD)/build.log; echo "tb: build failed, see $(TB_BUILD)/build.log"; exit 1; }
	@echo "tb: built $(TB_BUILD)/obj/bench"

# Run the 384x640 frame and keep its figure
# The run passes only on a clean exit whose last line of its own is BENCH PASS, with no failure or error before it.
grid-cycles: tb-bench
	@echo "tb: running +test=grid at $(TB_PERIOD_NS) ns"
	@cd $(TB_ROOT) && { $(TB_BUILD)/obj/bench +verilator+seed+1 +test=grid +period_ns=$(TB_PERIOD_NS) \
	  > $(TB_BUILD)/grid.log 2>&1; echo $$? > $(TB_BUILD)/grid.rc; }; \
	grep -E '^\[|^FIGURE|^BENCH|^%Error' $(TB_BUILD)/grid.log; \
	if [ "$$(cat $(TB_BUILD)/grid.rc)" != 0 ] || grep -q 'BENCH FAIL\|^%Error' $(TB_BUILD)/grid.log \
	    || [ "$$(grep -v '^- \|^$$' $(TB_BUILD)/grid.log | tail -n 1)" != "BENCH PASS" ]; then \
	  echo "tb: grid-cycles FAIL (exit $$(cat $(TB_BUILD)/grid.rc)), see $(TB_BUILD)/grid.log"; exit 1; \
	fi
	@echo "tb: grid-cycles PASS"

# Four-state check of the control outputs in Icarus
x-check:
	@echo "tb: running the four-state check"
	@sh $(TB_ROOT)/tb/x_check.sh

# Operand hold check on RTL
# The bench is built again with the bound checker, which prints one OPERAND line for each checked
# stage when a run ends. A run passes only when it passes as a bench, every stage reports, and no
# operand moved in an empty stage.
TB_OPERAND_CHECK := $(TB_ROOT)/tb/ipm_operand_check.sv
TB_OPERAND_BUILD ?= $(TB_BUILD)/operand
TB_OPERAND_RUNS ?= workload idle burst25 directed

.PHONY: operand-check
operand-check:
	@$(MAKE) --no-print-directory -f $(TB_ROOT)/tb/tb.mk tb-bench TB_BUILD=$(TB_OPERAND_BUILD) \
	  TB_BENCH="$(TB_BENCH) $(TB_OPERAND_CHECK)"
	@stages=$$(grep -c '^bind ' $(TB_OPERAND_CHECK)); verdict=0; \
	for run in $(TB_OPERAND_RUNS); do \
	  log=$(TB_OPERAND_BUILD)/$$run.log; \
	  echo "tb: operand check on +test=$$run"; \
	  (cd $(TB_ROOT) && $(TB_OPERAND_BUILD)/obj/bench +verilator+seed+1 +test=$$run +period_ns=$(TB_PERIOD_NS)) > $$log 2>&1; \
	  status=$$?; \
	  grep '^OPERAND' $$log | sed 's/^/tb:   /'; \
	  reported=$$(grep -c '^OPERAND [^C]' $$log); \
	  moved=$$(grep '^OPERAND [^C]' $$log | grep -vc ' 0 changes while empty$$'); \
	  if [ $$status != 0 ] || ! grep -q '^BENCH PASS$$' $$log || grep -q 'BENCH FAIL\|^%Error' $$log; then \
	    echo "tb: +test=$$run does not pass as a bench (exit $$status), see $$log"; verdict=1; \
	  elif [ "$$reported" != "$$stages" ]; then \
	    echo "tb: +test=$$run reported $$reported of $$stages stages, see $$log"; verdict=1; \
	  elif [ "$$moved" != 0 ]; then \
	    echo "tb: +test=$$run moved operands in $$moved stages while they were empty"; verdict=1; \
	  fi; \
	done; \
	if [ $$verdict != 0 ]; then echo "tb: operand-check FAIL"; exit 1; fi; \
	echo "tb: operand-check PASS"

# Rule proofs on the units
# Each task proves one rule of the specification on the RTL in FORMAL_RTL (rtl/ unless given), so the proofs
# can also be run on a changed copy. A task passes only when sby ends with PASS. A failed or undecided proof,
# a time-out or an error fails the target.
FORMAL_RTL ?= $(TB_ROOT)/rtl
FORMAL_BUILD ?= $(TB_BUILD)/formal
FORMAL_TASKS ?= bank program rest

.PHONY: formal-rules
formal-rules:
	@command -v sby > /dev/null || { echo "tb: sby is not installed"; exit 1; }
	@mkdir -p $(FORMAL_BUILD)
	@verdict=0; \
	for task in $(FORMAL_TASKS); do \
	  log=$(FORMAL_BUILD)/$$task.log; \
	  echo "tb: proving $$task on $(FORMAL_RTL)"; \
	  (cd $(TB_ROOT)/tb/formal && IPM_RTL=$(abspath $(FORMAL_RTL)) timeout 600 \
	    sby -f -d $(abspath $(FORMAL_BUILD))/$$task ipm_rules.sby $$task) > $$log 2>&1; \
	  status=$$?; \
	  grep -E 'summary: (engine_0 \(|  failed assertion)|DONE' $$log | sed 's/^SBY [0-9:]* \[[^]]*\] /tb:   /'; \
	  if [ $$status != 0 ] || ! grep -q 'DONE (PASS, rc=0)' $$log; then \
	    echo "tb: $$task FAIL (exit $$status), see $$log"; verdict=1; \
	  fi; \
	done; \
	if [ $$verdict != 0 ]; then echo "tb: formal-rules FAIL"; exit 1; fi; \
	echo "tb: formal-rules PASS"

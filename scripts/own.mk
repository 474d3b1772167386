# ipm own sign-off scripts

IPM_BUILD ?= build/ipm
OWN_BUILD ?= build/own
OWN_OPENROAD = openroad -exit -no_init -no_splash -threads 4

# OWN_STAGE=final makes every script read the final layout of $(IPM_BUILD) and fail without it,
# which is how make signoff runs them. Left empty, each script takes the latest stage there.
OWN_STAGE ?=
OWN_SETTINGS = IPM_BUILD=$(IPM_BUILD) OWN_STAGE=$(OWN_STAGE)

.PHONY: power-ratio scan-flush gated-flops final-floorplan clock-budget gate-table

# standard-cell power at idle and in bursts against full load
# POWER_NETLIST and POWER_SPEF name another design than the one that OWN_STAGE picks.
# POWER_IDLE_LIMIT and POWER_BURST_LIMIT, in percent of full load, replace the release limits.
# POWER_BENCH_ROOT runs the bench of a patched copy of the sources.
power-ratio:
	$(OWN_SETTINGS) POWER_WORK=$(OWN_BUILD)/power POWER_IDLE_LIMIT=$(POWER_IDLE_LIMIT) POWER_BURST_LIMIT=$(POWER_BURST_LIMIT) \
	  POWER_BENCH_ROOT=$(POWER_BENCH_ROOT) bash scripts/power_ratio.sh $(POWER_NETLIST) $(POWER_SPEF)

# shift a pattern through every scan chain of the stitched netlist
scan-flush:
	$(OWN_SETTINGS) SCAN_WORK=$(OWN_BUILD)/scan bash scripts/scan_flush.sh $(SCAN_NETLIST)

# count the flops behind clock gates
# The first synthesis is counted unless the final netlist is asked for. SPARE_GATE_ENABLE names the
# net that a change drives the spare clock gate from, here and in make final-floorplan.
gated-flops:
	$(OWN_SETTINGS) SPARE_GATE_ENABLE=$(SPARE_GATE_ENABLE) GATED_NETLIST=$(or $(GATED_NETLIST),$(if $(filter final,$(OWN_STAGE)),$(IPM_BUILD)/6_final.v,$(IPM_BUILD)/1_synth.v)) \
	  sta -no_init -no_splash -threads 4 -exit scripts/gated_flops.tcl

# hold the final layout to the floorplan and scan targets
# The starting utilization is a floorplan figure, so make utilization still reads 2_floorplan.odb.
final-floorplan:
	CHECK_DATABASE=$(IPM_BUILD)/6_final.odb CHECK_STAGE=final SPARE_GATE_ENABLE=$(SPARE_GATE_ENABLE) \
	  $(OWN_OPENROAD) scripts/check_floorplan.tcl

# clock insertion and the window left between the clock pins, one corner a session
# The typical corner takes the nominal extraction, which is the slow one with its 1.12 scale removed.
# Every corner is reported before a miss fails the target.
BUDGET_SPEFS = $(IPM_BUILD)/parasitics/6_final
BUDGET_WINDOW = 0.3
clock-budget:
	mkdir -p $(OWN_BUILD)/budget
	sed '1,20s/^\*C_UNIT 1.12 PF$$/*C_UNIT 1 PF/' $(BUDGET_SPEFS)/slow.spef > $(OWN_BUILD)/budget/typ.spef
	set -o pipefail; status=0; for corner in slow typ fast; do \
	  spef=$(BUDGET_SPEFS)/$$corner.spef; [ $$corner = typ ] && spef=$(OWN_BUILD)/budget/typ.spef; \
	  BUDGET_CORNER=$$corner BUDGET_DATABASE=$(IPM_BUILD)/6_final.odb BUDGET_SPEF=$$spef BUDGET_SDC=constraints/ipm_func.sdc \
	    BUDGET_WINDOW=$(BUDGET_WINDOW) PLATFORM_DIR=$(PLATFORM_DIR) $(OWN_OPENROAD) scripts/clock_budget.tcl 2>&1 \
	    | tee $(OWN_BUILD)/budget/$$corner.log | grep '^clock-budget:' || status=1; \
	  grep -q '^clock-budget: PASS' $(OWN_BUILD)/budget/$$corner.log || status=1; \
	done; exit $$status

# enable timing of every clock gate, setup at the slow corner and hold at the fast one
# Each corner is a session of its own with two threads, because delays mix with several corners loaded.
GATE_TABLE_BUILD ?= $(IPM_BUILD)
GATE_TABLE_OUT ?= $(OWN_BUILD)/gate-table
GATE_TABLE_OPENROAD = openroad -exit -no_init -no_splash -threads 2
gate-table:
	mkdir -p $(GATE_TABLE_OUT)
	set -o pipefail; status=0; for corner in slow fast; do \
	  GATE_TABLE_BUILD=$(GATE_TABLE_BUILD) GATE_TABLE_CORNER=$$corner GATE_TABLE_OUT=$(GATE_TABLE_OUT) IPM_ROOT=$(IPM_ROOT) \
	    $(GATE_TABLE_OPENROAD) $(FLOW_DIR)/scripts/gate_table.tcl 2>&1 \
	    | tee $(GATE_TABLE_OUT)/$$corner.log | grep '^gate-table:' || status=1; \
	  grep -q '^gate-table: wrote' $(GATE_TABLE_OUT)/$$corner.log || status=1; \
	done; exit $$status

# antenna ratios of the final GDS, where a driver or diode protects a gate only from the layer
# that joins it (scripts/antenna_strict.py); the SRAMs' own metal and gates are in the GDS
ANTENNA_GDS ?= $(IPM_BUILD)/6_final.gds
ANTENNA_OUT ?= $(OWN_BUILD)/antenna
ANTENNA_THREADS = 4
.PHONY: antenna-strict antenna-cases
antenna-strict:
	python3 scripts/antenna_strict.py $(ANTENNA_GDS) $(DESIGN_NAME) $(ANTENNA_OUT) --threads $(ANTENNA_THREADS) \
	  --def $(basename $(ANTENNA_GDS)).def $(addprefix --lef ,$(SC_LEF) $(ADDITIONAL_LEFS))

# the antenna check on three small layouts of one gate under a 50 um2 Metal1 plate: without a
# diode and with a diode that only Metal2 joins it must fail, with the diode joined on Metal1 pass
ANTENNA_CASES = $(OWN_BUILD)/antenna-cases
antenna-cases:
	rm -rf $(ANTENNA_CASES) && mkdir -p $(ANTENNA_CASES)
	$(or $(PYTHON_EXE),python3) scripts/antenna_cases.py $(ANTENNA_CASES)
	@status=0; for case in plate:FAIL late_diode:FAIL diode:PASS; do \
	  name=$${case%%:*}; expected=$${case##*:}; \
	  python3 scripts/antenna_strict.py $(ANTENNA_CASES)/$$name.gds TOP $(ANTENNA_CASES)/$$name --threads 2 \
	    > $(ANTENNA_CASES)/$$name.log 2>&1; \
	  outcome=$$(grep -oE '^antenna-strict: (PASS|FAIL)' $(ANTENNA_CASES)/$$name.log | cut -d' ' -f2); \
	  [ "$$outcome" = FAIL ] && ! grep -q 'Ant.b from Metal1' $(ANTENNA_CASES)/$$name.log && outcome="FAIL without the Metal1 item"; \
	  echo "antenna-cases: $$name: $${outcome:-no verdict}, expected $$expected"; \
	  [ "$$outcome" = "$$expected" ] || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "antenna-cases: PASS"; else echo "antenna-cases: FAIL"; fi; exit $$status

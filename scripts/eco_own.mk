# ipm own scripts on the changed layout

ECO_OUT ?= build/ipm-eco
ECO_SRC ?= build/eco/src
ECO_BASE ?= build/ipm
ECO_OWN_BUILD ?= build/own-eco
ECO_VIEWS ?= eco/views

# net that eco/withdrawn.tcl drives the spare clock gate from
ECO_GATE_ENABLE = eco_withdrawn_gate

.PHONY: eco-own

# run the own scripts of make signoff on the change
# The bench runs use the patched copy's own tb.mk, which builds the copy's bench and RTL and runs
# them in the copy. The layout scripts read $(ECO_OUT), hold the spare clock gate to the named
# enable and run the copy's bench for power, at the release limits whatever the caller sets. The
# starting utilization is a floorplan figure, and a change in metal alone leaves the floorplan as
# it was, so it reads $(ECO_BASE)/2_floorplan.odb and counts the spares in the changed layout.
# Each group goes on after a miss, so that every miss is reported, and any miss fails the target.
eco-own: $(ECO_SRC)/.patched
	@status=0; \
	echo "eco-own: bench runs in $(ECO_SRC)"; \
	$(MAKE) --no-print-directory -k -f $(ECO_SRC)/tb/tb.mk TB_BUILD=$(abspath $(ECO_OWN_BUILD))/tb \
	  grid-cycles x-check operand-check || status=1; \
	echo "eco-own: layout scripts on $(ECO_OUT)"; \
	$(MAKE) --no-print-directory -k IPM_BUILD=$(ECO_OUT) OWN_BUILD=$(ECO_OWN_BUILD) OWN_STAGE=final \
	  SPARE_GATE_ENABLE=$(ECO_GATE_ENABLE) POWER_BENCH_ROOT=$(ECO_SRC) IR_BUILD=$(ECO_OWN_BUILD)/ir \
	  POWER_IDLE_LIMIT= POWER_BURST_LIMIT= POWER_WORKLOAD_LIMIT= \
	  IR_CONFIG=signoff/ipm.common.toml VIEWS_CHECK_DIR=$(ECO_VIEWS) \
	  gated-flops power-ratio power-report scan-flush final-floorplan ir-sources clock-budget views-check \
	  || status=1; \
	echo "eco-own: starting utilization from $(ECO_BASE)/2_floorplan.odb"; \
	$(MAKE) --no-print-directory IPM_BUILD=$(ECO_BASE) OPENROAD_THREADS=4 \
	  SPARES_DATABASE=$(ECO_OUT)/6_final.odb -o $(ECO_BASE)/2_floorplan.odb utilization || status=1; \
	if [ $$status = 0 ]; then echo "eco-own: PASS"; else echo "eco-own: FAIL, see the misses above"; fi; \
	exit $$status

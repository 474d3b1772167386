# Murphi models of the band ring and the gather pipeline

MURPHI_SRC := model/murphi
MURPHI_OUT := build/murphi
MURPHI_TIMEOUT := 300
RUMUR_FLAGS := --threads 4 --deadlock-detection stuck --value-type int16_t

# Each run is a model with some constants changed, written NAME:OLD:NEW.
MURPHI_RUNS := band_ring band_rows gather_arbiter gather_credit

band_ring_MODEL := band
band_ring_SET :=
band_rows_MODEL := band
band_rows_SET := MAX_SRC:6:3 MAX_GRID:1:2 FLIGHT:1:2
gather_arbiter_MODEL := gather
gather_arbiter_SET := WITH_OUTPUT:true:false
gather_credit_MODEL := gather
gather_credit_SET := WITH_DERIVED:true:false

# Each mutant restores one rule as the plan first stated it and must fail with
# the message given.
MURPHI_MUTANTS := cut_window keep_order keep_idle ring_done hold_fine credit_lag age_force

cut_window_BASE := band_ring
cut_window_SET := CUT_PAIR:true:false
cut_window_EXPECT := deadlock
keep_order_BASE := band_rows
keep_order_SET := KEEP_ORDER:true:false
keep_order_EXPECT := band_keep moves back
keep_idle_BASE := band_rows
keep_idle_SET := KEEP_IDLE:true:false
keep_idle_EXPECT := deadlock
ring_done_BASE := band_rows
ring_done_SET := RING_DONE:true:false
ring_done_EXPECT := pair derived from rows that are not held
hold_fine_BASE := gather_arbiter
hold_fine_SET := HOLD_FINE:true:false
hold_fine_EXPECT := coarse quad without its fine quad
credit_lag_BASE := gather_credit
credit_lag_SET := CREDIT_LAG:true:false
credit_lag_EXPECT := output buffer overflow
age_force_BASE := gather_arbiter
age_force_SET := AGE_FORCE:true:false
age_force_EXPECT := queue head starved

.PHONY: model model-mutants

model: $(MURPHI_RUNS:%=$(MURPHI_OUT)/%.pass)
	@echo "model: all Murphi runs passed"

model-mutants: $(MURPHI_MUTANTS:%=$(MURPHI_OUT)/mutant_%.fail)
	@echo "model-mutants: every mutant failed as expected"

# Write a model with constants changed. A constant that is not found stops the run.
# $(1) output, $(2) source model, $(3) NAME:OLD:NEW list
define murphi_write
	cp $(2) $(1)
	for change in $(3); do \
	  name=$${change%%:*}; rest=$${change#*:}; old=$${rest%%:*}; new=$${rest#*:}; \
	  grep -q "^  $$name: $$old;" $(1) || { echo "model: $$name: $$old not found in $(2)"; exit 1; }; \
	  sed -i "s/^  $$name: $$old;/  $$name: $$new;/" $(1); \
	done
endef

# Compile and run one model. The verifier exits non-zero on an error, and a
# time-out also fails.
# $(1) run name
define murphi_check
	rumur $(RUMUR_FLAGS) --output $(MURPHI_OUT)/$(1).c $(MURPHI_OUT)/$(1).m
	cc -O2 -mcx16 -o $(MURPHI_OUT)/$(1) $(MURPHI_OUT)/$(1).c -lpthread
	@echo "model $(1): checking"
endef

$(MURPHI_OUT)/%.pass: $(MURPHI_SRC)/band.m $(MURPHI_SRC)/gather.m $(MURPHI_SRC)/murphi.mk
	@mkdir -p $(MURPHI_OUT)
	@rm -f $@
	@echo "model $*: generating"
	$(call murphi_write,$(MURPHI_OUT)/$*.m,$(MURPHI_SRC)/$($*_MODEL).m,$($*_SET))
	$(call murphi_check,$*)
	timeout $(MURPHI_TIMEOUT) $(MURPHI_OUT)/$* > $(MURPHI_OUT)/$*.log 2>&1 || { tail -n 20 $(MURPHI_OUT)/$*.log; echo "model $*: FAILED"; exit 1; }
	grep -q "No error found" $(MURPHI_OUT)/$*.log || { echo "model $*: no verdict"; exit 1; }
	@grep "states, " $(MURPHI_OUT)/$*.log | tail -n 1
	@echo "model $*: passed"
	@touch $@

$(MURPHI_OUT)/mutant_%.fail: $(MURPHI_SRC)/band.m $(MURPHI_SRC)/gather.m $(MURPHI_SRC)/murphi.mk
	@mkdir -p $(MURPHI_OUT)
	@rm -f $@
	@echo "mutant $*: generating"
	$(call murphi_write,$(MURPHI_OUT)/mutant_$*.m,$(MURPHI_SRC)/$($($*_BASE)_MODEL).m,$($($*_BASE)_SET) $($*_SET))
	$(call murphi_check,mutant_$*)
	! timeout $(MURPHI_TIMEOUT) $(MURPHI_OUT)/mutant_$* > $(MURPHI_OUT)/mutant_$*.log 2>&1
	grep -q "$($*_EXPECT)" $(MURPHI_OUT)/mutant_$*.log || { echo "mutant $*: expected '$($*_EXPECT)'"; exit 1; }
	@echo "mutant $*: failed as expected ($($*_EXPECT))"
	@touch $@

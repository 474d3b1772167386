# ipm release 1.4: the WITHDRAWN flag as a metal-only change on the release 1.3 layout

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_PATCH = $(ECO_ROOT)/eco/withdrawn.patch
ECO_SRC = $(BUILD)/eco/src
ECO_SOURCES = $(shell cd $(ECO_ROOT) && git ls-files rtl tb tests model design.json 2>/dev/null)

.PHONY: eco-source

# patched copy of the RTL, model and bench
# The checkout keeps release 1.3's sources, so that make still rebuilds its database; the change
# lives in one patch, applied here to a copy.
eco-source: $(ECO_SRC)/.patched
$(ECO_SRC)/.patched: $(ECO_PATCH) $(addprefix $(ECO_ROOT)/,$(ECO_SOURCES))
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cd $(ECO_ROOT) && cp -r --parents $(ECO_SOURCES) $(abspath $(ECO_SRC))/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	touch $@

# synthesis of the patched RTL
# The flow's own synthesis runs on the patched copy; its netlist is the change's files.synth.
ECO_BASE ?= $(BUILD)/ipm
ECO_OUT ?= $(BUILD)/ipm-eco
ECO_SYNTH = $(BUILD)/eco/synth
ECO_CHANGE_FILE = $(ECO_ROOT)/eco/withdrawn.tcl
ECO_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_ROOT)/design.json)

.PHONY: eco-synth eco-layout eco-timing eco-views eco-signoff eco-release

# The view rules below run make again on the change's folder, where these two rules stand aside
# for the flow's own.
ifneq ($(abspath $(IPM_BUILD)),$(abspath $(ECO_OUT)))
eco-synth: $(ECO_OUT)/1_synth.v
$(ECO_OUT)/1_synth.v: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory IPM_BUILD=$(ECO_SYNTH) DESIGN_JSON=$(abspath $(ECO_SRC))/design.json \
	  VERILOG_FILES="$(addprefix $(abspath $(ECO_SRC))/,$(ECO_RTL))" $(ECO_SYNTH)/1_synth.v
	mkdir -p $(ECO_OUT) && cp $(ECO_SYNTH)/1_synth.v $@

# the change on release 1.3's final database
# Only the base's final database is read; the stage writes into its own folder. It runs again
# when the content of the base, the change file or the stage's scripts changes.
ECO_LOW_SCRIPTS = $(addprefix $(FLOW_DIR)/scripts/,eco_edit.tcl eco_low.tcl eco_low_route.tcl eco_wiring.tcl \
  drc_check.tcl stream_gds.py load.tcl checks.tcl report.tcl)
$(ECO_OUT)/digests/layout: $(ECO_BASE)/6_final.odb $(ECO_CHANGE_FILE) $(ECO_LOW_SCRIPTS) $(SDC_FILE) backend-inputs
	$(digest)
eco-layout: $(ECO_OUT)/6_final.gds
$(ECO_OUT)/6_final.gds: $(ECO_OUT)/digests/layout
	$(MAKE) --no-print-directory eco-low IPM_BUILD=$(ECO_BASE) ECO_BUILD=$(ECO_OUT) ECO_CHANGE=$(ECO_CHANGE_FILE)
endif

# every path of the change, both modes at each corner
eco-timing: $(ECO_OUT)/6_final.gds
	$(MAKE) --no-print-directory eco-metal-timing ECO_BUILD=$(ECO_OUT) \
	  ECO_NETS="eco_withdrawn_next eco_withdrawn eco_withdrawn_gate eco_read_value_7"

# hand-off views of the changed layout
# The flow's view rules run on the change's folder with its final database and netlist taken as
# built, so that they never start the flow there. The spare list is checked against the base's
# placement.
ECO_VIEW_FILES = $(subst $(IPM_BUILD)/,$(ECO_OUT)/,$(VIEW_FILES))
eco-views: $(ECO_OUT)/6_final.gds
	ln -sfn $(abspath $(ECO_BASE))/3_place.odb $(ECO_OUT)/3_place.odb
	$(MAKE) --no-print-directory IPM_BUILD=$(ECO_OUT) -o $(ECO_OUT)/6_final.odb -o $(ECO_OUT)/6_final.v \
	  -o $(ECO_OUT)/3_place.odb $(ECO_VIEW_FILES)

# sign-off of the change and its own scripts
ECO_SIGNOFF = signoff/ipm_eco.toml
# The masks that differ from release 1.3 come from a comparison of the two GDS files, layer by layer.
eco-signoff: eco-synth eco-views
	signoff run $(ECO_SIGNOFF) -D base=$(ECO_BASE) -D layout=$(ECO_OUT) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ipm_eco; \
	  status=$$?; \
	  $(MAKE) --no-print-directory -k eco-own || status=1; \
	  $(MAKE) --no-print-directory eco-masks || status=1; \
	  exit $$status

.PHONY: eco-masks
eco-masks: $(ECO_OUT)/6_final.gds
	$(MAKE) --no-print-directory mask-diff IPM_BUILD=$(ECO_BASE) ECO_BUILD=$(ECO_OUT)

# ipm hand-off views check

VIEWS_CHECK_DIR ?= views
VIEWS_WORK ?= $(OWN_BUILD)/views
VIEWS_SDC ?= constraints/ipm_func.sdc

VIEWS_RELEASE = 1.0
VIEWS_RELEASE_COMMIT = 82ff3c4
VIEWS_REFERENCE = views/reference/ipm_abstract.txt

.PHONY: views-check views-reference

# hold the views to the floorplan, the last release's abstract and the block's own port timing
# VIEWS_CHECK_DIR=$(IPM_BUILD)/views checks freshly built views instead of the committed ones.
views-check:
	VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) VIEWS_SDC=$(VIEWS_SDC) VIEWS_REFERENCE=$(VIEWS_REFERENCE) VIEWS_LAYOUT=$(IPM_BUILD) VIEWS_WORK=$(VIEWS_WORK) bash scripts/views_check.sh

# extract the abstract of the last release, which views-check holds the LEF to
# Only a release that moves the outline or a pin on purpose writes it again.
views-reference:
	mkdir -p $(VIEWS_WORK)
	git show $(VIEWS_RELEASE_COMMIT):views/ipm.lef > $(VIEWS_WORK)/release.lef
	VIEWS_REFERENCE_LEF=$(VIEWS_WORK)/release.lef VIEWS_REFERENCE=$(VIEWS_REFERENCE) VIEWS_RELEASE=$(VIEWS_RELEASE) \
	  VIEWS_RELEASE_COMMIT=$(VIEWS_RELEASE_COMMIT) openroad -exit -no_init -no_splash -threads 4 \
	  scripts/views_abstract_reference.tcl

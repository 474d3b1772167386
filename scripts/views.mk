# ipm hand-off views check

VIEWS_CHECK_DIR ?= views
VIEWS_WORK ?= $(OWN_BUILD)/views

.PHONY: views-check

# hold the views to the floorplan and to the block's own port timing
# VIEWS_CHECK_DIR=$(IPM_BUILD)/views checks freshly built views instead of the committed ones.
views-check:
	VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) VIEWS_LAYOUT=$(IPM_BUILD) VIEWS_WORK=$(VIEWS_WORK) bash scripts/views_check.sh

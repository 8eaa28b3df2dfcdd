# Hand-off views of a routed variant, and the shrink's outline and pin checks, run from the project root
#   include scripts/handoff.mk, then make handoff HANDOFF_VARIANT=shrink

HANDOFF_VARIANT ?= shrink
HANDOFF_RESULTS ?= build/flow/results/ihp-sg13g2/bleak_ssp/$(HANDOFF_VARIANT)
HANDOFF_PARASITICS ?= build/signoff/bleak_ssp-$(HANDOFF_VARIANT)/parasitics
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_OPENROAD = openroad -exit -no_init -threads 3

HANDOFF_CONFIG = signoff/bleak_ssp$(if $(filter shrink,$(HANDOFF_VARIANT)),_shrink).toml

SHRINK_BASE ?= build/flow/results/ihp-sg13g2/bleak_ssp/base
SHRINK_RESULTS ?= build/flow/results/ihp-sg13g2/bleak_ssp/shrink

.PHONY: handoff shrink-outline check-pins pin-table integration-trial

# Views
# Every view comes from one routed database and sign-off's own parasitics of it. The timing models are
# written one corner to a session, from the functional constraints without their driving cells, because
# the model would otherwise count the driver into every arc.
handoff:
	@for file in 6_final.odb 6_final.gds; do \
	  test -f $(HANDOFF_RESULTS)/$$file || { echo "HANDOFF FAIL: no $(HANDOFF_RESULTS)/$$file"; exit 1; }; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	  test -f $(HANDOFF_PARASITICS)/$$corner.spef || { echo "HANDOFF FAIL: no $(HANDOFF_PARASITICS)/$$corner.spef" \
	    "(signoff run $(HANDOFF_CONFIG) -D variant=$(HANDOFF_VARIANT) --only parasitics)"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/bleak_ssp.gds
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_PARASITICS)/$$corner.spef $(HANDOFF_DIR)/bleak_ssp_$$corner.spef || exit 1; \
	done
	HANDOFF_DB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(HANDOFF_OPENROAD) scripts/handoff_views.tcl > $(HANDOFF_WORK)/views.log 2>&1; \
	  status=$$?; grep -E 'HANDOFF|straps|WARNING|ERROR' $(HANDOFF_WORK)/views.log; exit $$status
	for mode in func shift; do \
	  HANDOFF_DB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF_PARASITICS)/slow_1p08V_125C.spef \
	    HANDOFF_MODE=$$mode HANDOFF_OUT=$(HANDOFF_DIR)/bleak_ssp_$$mode.sdc \
	    $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$$mode.log 2>&1; \
	  status=$$?; grep -E 'HANDOFF|WARNING|ERROR' $(HANDOFF_WORK)/sdc_$$mode.log; [ $$status = 0 ] || exit 1; \
	done
	for mode in func shift; do \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$$mode $(HANDOFF_OPENROAD) scripts/handoff_sdc_check.tcl \
	    > $(HANDOFF_WORK)/sdc_check_$$mode.log 2>&1; \
	  status=$$?; grep -E 'HANDOFF|WARNING|ERROR' $(HANDOFF_WORK)/sdc_check_$$mode.log; [ $$status = 0 ] || exit 1; \
	done
	grep -v '^set_driving_cell' $(HANDOFF_DIR)/bleak_ssp_func.sdc > $(HANDOFF_WORK)/func_model.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_DB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF_PARASITICS)/$$corner.spef \
	    HANDOFF_SDC=$(HANDOFF_WORK)/func_model.sdc HANDOFF_CORNER=$$corner \
	    HANDOFF_LIB=$(HANDOFF_DIR)/bleak_ssp_$$corner.lib HANDOFF_ARRIVAL=$(HANDOFF_DIR)/bleak_ssp_$$corner.clocks \
	    $(HANDOFF_OPENROAD) scripts/handoff_liberty.tcl > $(HANDOFF_WORK)/liberty_$$corner.log 2>&1; \
	  status=$$?; grep -E 'HANDOFF|WARNING|ERROR' $(HANDOFF_WORK)/liberty_$$corner.log; [ $$status = 0 ] || exit 1; \
	done
	HANDOFF_DB=$(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_OPENROAD) scripts/pin_table.tcl \
	  > $(HANDOFF_WORK)/pin_table.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/pin_table.log; exit 1; }
	sed -n '/^\.\. list-table/,$$p' $(HANDOFF_WORK)/pin_table.log > $(HANDOFF_DIR)/bleak_ssp_pins.rst
	cd $(HANDOFF_DIR) && { echo "# bleak_ssp views from $(HANDOFF_RESULTS)/6_final.odb"; \
	  sha256sum bleak_ssp*; } > MANIFEST
	ls -l $(HANDOFF_DIR)

# Pin table of the routed block, in reStructuredText
pin-table:
	HANDOFF_DB=$(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_OPENROAD) scripts/pin_table.tcl

# Shrunk outline from the signed-off base
# Shrink-7's final database carried 15,297 um2 more cells than route-19's, its base: spares and the narrower
# outline's repair.
SHRINK_ADDED_AREA ?= 15297
shrink-outline:
	SHRINK_DB=$(SHRINK_BASE)/6_final.odb SHRINK_ADDED_AREA=$(SHRINK_ADDED_AREA) $(HANDOFF_OPENROAD) \
	  scripts/shrink_outline.tcl

# Shrunk block's pins against the base's
check-pins:
	PIN_BASE=$(SHRINK_BASE)/6_final.odb PIN_SHRUNK=$(SHRINK_RESULTS)/6_final.odb \
	  $(HANDOFF_OPENROAD) scripts/pin_check.tcl

# The views in a top-level outline with the neighbour's strip east of the block, at slow and at fast
# The strip is the difference between the base's and the shrink's die widths in the flow settings.
die_east = $(word 3,$(shell sed -n 's/^export DIE_AREA = //p' $(1)))
INTEGRATION_STRIP ?= $(shell awk 'BEGIN { printf "%.2f", $(call die_east,flow/config.mk) - $(call die_east,flow/config_shrink.mk) }')
integration-trial:
	status=0; \
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  INTEGRATION_LEF=$(HANDOFF_DIR)/bleak_ssp.lef INTEGRATION_LIB=$(HANDOFF_DIR)/bleak_ssp_$$corner.lib \
	    INTEGRATION_CLOCKS=$(HANDOFF_DIR)/bleak_ssp_$$corner.clocks INTEGRATION_CORNER=$$corner \
	    INTEGRATION_STRIP=$(INTEGRATION_STRIP) INTEGRATION_WORK=$(HANDOFF_WORK) $(HANDOFF_OPENROAD) scripts/integration_trial.tcl || status=1; \
	done; \
	exit $$status

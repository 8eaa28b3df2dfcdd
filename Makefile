# Bleak-SSP block: bench, models, implementation and sign-off, run from the project root
SHELL := /bin/bash
export TMPDIR ?= /tmp

FLOW_VARIANT ?= base
CONFIG = $(FLOW_SIGNOFF)
PLACED_DB = $(FLOW_RESULTS)/3_3_place_gp.odb

# The shrunk outline is sized for 56%.
ifeq ($(FLOW_VARIANT),shrink)
UTILIZATION_TARGET ?= 56
endif

include flow/flow.mk
include scripts/checks.mk
include scripts/handoff.mk

.PHONY: all bench function model early check-floorplan ci signoff signoff-variant signoff-record

all: place

# Function
bench:
	signoff run $(CONFIG) -j $(FLOW_CORES) --only lock,design,bench

function:
	signoff run $(CONFIG) -j $(FLOW_CORES) --only lock,design,bench,coverage,mutants

# Protocol models, outside CI
model:
	model/run.sh build/model

# Constraints and taps on the first placement
early: placed
	signoff run $(CONFIG) -j $(FLOW_CORES) -D variant=$(FLOW_VARIANT) --early $(PLACED_DB)

# Floorplan and scan targets on the first placement
# The shrink's settings hold only what differs from the base's, so its check reads both files in turn.
FLOORPLAN_SETTINGS = $(if $(filter shrink,$(FLOW_VARIANT)),<(cat flow/config.mk $(FLOW_SETTINGS)),$(FLOW_SETTINGS))
check-floorplan: placed
	FLOORPLAN_DB=$(PLACED_DB) FLOW_SETTINGS=$(FLOORPLAN_SETTINGS) openroad -exit -no_init -threads $(FLOW_CORES) \
	  scripts/check_floorplan.tcl

ci:
	scripts/ci.sh

# Whole sign-off from a clean checkout, outside CI
# The flow runs to GDS with its three ECO rounds, then the sign-off command, which records its figures,
# the floorplan check and the project's own checks. Once the flow is through, every step runs even when
# an earlier one fails (make -k), and make fails at the end if any did.
# With no FLOW_VARIANT on the command line it signs off both variants, the shrink after the base, and fails at
# the end if either failed; with one given, that variant alone.
ifeq ($(origin FLOW_VARIANT),command line)
SIGNOFF_VARIANTS = $(FLOW_VARIANT)
else
SIGNOFF_VARIANTS = base shrink
endif

signoff:
	status=0; for variant in $(SIGNOFF_VARIANTS); do \
	  $(MAKE) signoff-variant FLOW_VARIANT=$$variant || status=1; done; exit $$status

signoff-variant:
	$(MAKE) final
	$(MAKE) -k signoff-record check-floorplan checks

signoff-record:
	signoff run $(CONFIG) -j $(FLOW_CORES) -D variant=$(FLOW_VARIANT) --record

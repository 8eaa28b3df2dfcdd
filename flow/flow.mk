# Implementation flow of the bleak_ssp block (OpenROAD-flow-scripts), run from the project root

FLOW_WORK ?= $(abspath build/flow)
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/bleak_ssp/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/bleak_ssp/$(FLOW_VARIANT)
FLOW_CORES ?= 8
FLOW_SETTINGS = flow/config$(if $(filter shrink,$(FLOW_VARIANT)),_shrink).mk
FLOW_SIGNOFF = signoff/bleak_ssp$(if $(filter shrink,$(FLOW_VARIANT)),_shrink).toml
ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(FLOW_SETTINGS)) WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES)

# Stages
# A stage is done when the key file beside its result holds the key of what shapes it now: the key of the
# stage before, its own input files, its own sections of the flow settings and its own values
# (scripts/stage_key). flow-stale removes the first stage whose key is missing or differs, with every
# stage after it, and make then runs each stage that has no key file. File dates play no part.
# ECO_ROUNDS (1 to 3) sets how many timing ECO rounds run before the final stage.
ECO_ROUNDS ?= 3
ECO_LAST = eco$(ECO_ROUNDS)
FLOW_STAGES = synth floorplan placed place cts grt route $(wordlist 1,$(ECO_ROUNDS),eco1 eco2 eco3) paths final
FLOW_RTL = $(or $(VERILOG_FILES),$(sort $(wildcard rtl/*.sv)))

synth.result = 1_synth.odb
synth.outputs = 1_* mem*.json gate_flatten_*
synth.inputs = $(FLOW_RTL) constraints/bleak_ssp.sdc flow/synth.tcl flow/gate_flatten.tcl \
  flow/gate_flatten_small.py
synth.settings = Design SRAM_macros Corners Synthesis

floorplan.result = 2_floorplan.odb
floorplan.outputs = 2_*
floorplan.inputs = flow/scan_replace.tcl flow/make_tracks.tcl flow/fastroute.tcl flow/pins.tcl \
  flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
floorplan.settings = Floorplan

placed.result = 3_3_place_gp.odb
placed.outputs = 3_1_* 3_2_* 3_3_*
placed.inputs = flow/scan_stitch.tcl
placed.settings = Placement Scan_chains

place.result = 3_place.odb
place.outputs = 3_4_* 3_5_* 3_6_* 3_place.*
place.inputs = flow/resize_pre.tcl flow/place_repair.tcl flow/rebuffer_chains.tcl

cts.result = 4_cts.odb
cts.outputs = 4_*
cts.inputs = $(sort $(wildcard flow/cts_*.tcl)) flow/clock_fanout.tcl flow/clock_arrivals.tcl
cts.settings = Clock_tree

grt.result = 5_1_grt.odb
grt.outputs = 5_1_* route.guide
grt.inputs = flow/global_route_pre.tcl flow/global_route.tcl flow/macro_diodes.tcl
grt.settings = Routing

route.result = 5_3_fillcell.odb
route.outputs = 5_2_* 5_3_* 5_route.odb 5_route.sdc
route.inputs = flow/detail_route_pre.tcl

# ECO_MARGIN_N is the setup margin of ECO round N.
ECO_MARGIN_1 ?= 0.15
ECO_MARGIN_2 ?= 0.3
ECO_MARGIN_3 ?= 0.1
eco1.result = 5_route_eco1.odb
eco1.outputs = 5_route_eco1.* 5_route_pre_eco1.*
eco1.inputs = flow/eco_signoff.tcl
eco1.values = setup_margin=$(ECO_MARGIN_1)
eco2.result = 5_route_eco2.odb
eco2.outputs = 5_route_eco2.* 5_route_pre_eco2.*
eco2.inputs = flow/eco_signoff.tcl
eco2.values = setup_margin=$(ECO_MARGIN_2)
eco3.result = 5_route_eco3.odb
eco3.outputs = 5_route_eco3.* 5_route_pre_eco3.*
eco3.inputs = flow/eco_signoff.tcl
eco3.values = setup_margin=$(ECO_MARGIN_3)

# Path repair after the last round (flow/eco_paths.tcl), at its own setup margin
ECO_PATHS_MARGIN ?= 0.1
paths.result = 5_route_paths.odb
paths.outputs = 5_route_paths.*
paths.inputs = flow/eco_paths.tcl
paths.values = setup_margin=$(ECO_PATHS_MARGIN)

final.result = 6_final.gds
final.outputs = 6_*
final.inputs = flow/eco_wells.tcl flow/macro_diodes.tcl
final.settings = Reports

# Settings sections and files in flow/ that shape no result
FLOW_UNKEYED_SETTINGS = Floorplan_check
FLOW_UNKEYED_FILES = flow/ci_check.tcl flow/place_report.tcl flow/power_sources.tcl

# Outline change
# The shrink starts from the base's synthesis result, which its first stage copies, so its key follows
# the base's synthesis key. Its own settings (flow/config_shrink.mk) hold only what differs from the
# base's, and each stage's key also takes the base's sections that the stage reads, by name.
ifeq ($(FLOW_VARIANT),shrink)
FLOW_BASE_RESULTS ?= $(FLOW_WORK)/results/ihp-sg13g2/bleak_ssp/base
synth.after = $(FLOW_BASE_RESULTS)/1_synth.odb.inputs.sha256
base_synth_files := $(filter flow/%,$(synth.inputs))
FLOW_UNKEYED_FILES += $(base_synth_files)
synth.inputs =
synth.settings = Design
synth.base = Design SRAM_macros Corners
floorplan.base = Floorplan
placed.settings = Scan_chains
placed.base = Placement Scan_chains
place.inputs += flow/spare_cells.tcl
place.settings = Spare_cells
cts.settings =
cts.base = Clock_tree
grt.settings =
grt.base = Routing
final.settings =
final.base = Reports
else
FLOW_UNKEYED_FILES += flow/spare_cells.tcl
endif

# Stage helpers
stages_from = $(if $(2),$(if $(filter $(1),$(firstword $(2))),$(2),$(call stages_from,$(1),$(wordlist 2,99,$(2)))))
stage_before = $(lastword $(filter-out $(call stages_from,$(1),$(FLOW_STAGES)),$(FLOW_STAGES)))
key_file = $(FLOW_RESULTS)/$($(1).result).inputs.sha256
stage_key = scripts/stage_key $(FLOW_SETTINGS) \
  $(if $(call stage_before,$(1)),-p $(call key_file,$(call stage_before,$(1))),$(if $($(1).after),-p $($(1).after))) \
  $(foreach section,$($(1).settings),-s $(section)) $(foreach value,$($(1).values),-v $(value)) \
  $(if $($(1).base),-v base=$(call base_key,$($(1).base))) $($(1).inputs)
base_key = $(or $(shell scripts/stage_key flow/config.mk $(foreach section,$(1),-s $(section))), \
  $(error flow: no key of the sections $(1) of flow/config.mk))
stage_outputs = $(foreach stage,$(call stages_from,$(1),$(FLOW_STAGES)),$(addprefix $(FLOW_RESULTS)/,$($(stage).outputs)))

# A stage removes its own results and every later stage's, and takes its key before it starts. It is done
# once its result is there.
# flow.lock holds the process number of the make that runs a stage, so that a second flow target on the
# same variant stops instead of removing the running stage's files as stale.
stage_start = rm -f $(call stage_outputs,$(1)) && mkdir -p $(FLOW_RESULTS) && echo $$PPID > $(FLOW_RESULTS)/flow.lock && \
  $(call stage_key,$(1)) > $(call key_file,$(1)).pending
stage_done = test -f $(FLOW_RESULTS)/$($(1).result) && mv $(call key_file,$(1)).pending $(call key_file,$(1)) && \
  rm -f $(FLOW_RESULTS)/flow.lock

# Stale stages
# Under make -n this only reports what it would remove.
FLOW_DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))
FLOW_UNCLAIMED = $(filter-out $(foreach stage,$(FLOW_STAGES),$($(stage).inputs)) $(FLOW_UNKEYED_FILES), \
  $(wildcard flow/*.tcl flow/*.py))
define stale_test
if [ -z "$$stale" ]; then \
  key=$$($(call stage_key,$(1))) || exit 1; \
  if [ ! -f $(FLOW_RESULTS)/$($(1).result) ] || [ "$$key" != "$$(cat $(call key_file,$(1)) 2>/dev/null)" ]; then \
    stale=$(1); \
    found=$$(ls -d $(call stage_outputs,$(1)) 2>/dev/null); \
    if [ -n "$$found" ]; then \
      echo "flow: $(1) is not current for $(FLOW_VARIANT), so it and every later stage run again"; \
      $(if $(FLOW_DRY_RUN),echo "flow: would remove" $$found,rm -f $$found); \
    fi; \
  fi; \
fi;
endef

.PHONY: flow-stale $(FLOW_STAGES) eco place-ci place-report

flow-stale:
	$(if $(FLOW_UNCLAIMED),@echo "flow: no stage takes $(FLOW_UNCLAIMED) as an input (flow/flow.mk)"; exit 1)
	@if [ -f $(FLOW_RESULTS)/flow.lock ] && kill -0 $$(cat $(FLOW_RESULTS)/flow.lock) 2>/dev/null; then \
	  echo "flow: a stage of $(FLOW_VARIANT) is running (make process $$(cat $(FLOW_RESULTS)/flow.lock)), so nothing is removed or started"; \
	  exit 1; \
	fi
	@scripts/stage_key $(FLOW_SETTINGS) --unclaimed $(foreach stage,$(FLOW_STAGES),$($(stage).settings)) \
	  $(FLOW_UNKEYED_SETTINGS)
	+@stale=; $(foreach stage,$(FLOW_STAGES),$(call stale_test,$(stage)))

# Each stage target brings its stage and those before it up to date in a make of its own, which sees the
# results as flow-stale left them.
$(FLOW_STAGES): flow-stale
	@+$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(call key_file,$@)

eco: $(ECO_LAST)

ifeq ($(FLOW_VARIANT),shrink)
$(call key_file,synth):
	$(call stage_start,synth)
	cp $(addprefix $(FLOW_BASE_RESULTS)/,1_synth.odb 1_synth.sdc 1_2_yosys.v 1_2_yosys.sdc mem.json) $(FLOW_RESULTS)
	$(call stage_done,synth)
else
$(call key_file,synth):
	$(call stage_start,synth)
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(call stage_done,synth)
endif

$(call key_file,floorplan): | $(call key_file,synth)
	$(call stage_start,floorplan)
	$(ORFS) do-floorplan
	$(call stage_done,floorplan)

# First global placement, which CI and the early sign-off read
$(call key_file,placed): | $(call key_file,floorplan)
	$(call stage_start,placed)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call stage_done,placed)

$(call key_file,place): | $(call key_file,placed)
	$(call stage_start,place)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call stage_done,place)

$(call key_file,cts): | $(call key_file,place)
	$(call stage_start,cts)
	$(ORFS) do-cts
	$(call stage_done,cts)

# Global routing runs our own step (flow/global_route.tcl), then the stock detailed routing and fill
$(call key_file,grt): | $(call key_file,cts)
	$(call stage_start,grt)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/global_route.tcl) RUN_LOG_NAME_STEM=5_1_grt
	$(call stage_done,grt)

$(call key_file,route): | $(call key_file,grt)
	$(call stage_start,route)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stage_done,route)

# Timing ECO rounds on the routed database (flow/eco_signoff.tcl)
# Round N starts from the routed database (N = 1) or round N-1's result, copied to 5_route.odb, and
# finishes it, so that sign-off's parasitics check extracts it. The round repairs on those parasitics and
# its result becomes 5_route.odb, which the next round or the final stage reads. Sign-off reads the
# database from build/flow, so a round runs only there.
define eco_round
$$(call key_file,eco$(1)): | $$(call key_file,$(2))
	$$(call stage_start,eco$(1))
	@test $$(FLOW_WORK) -ef build/flow || { echo "flow: ECO rounds need FLOW_WORK = build/flow"; exit 1; }
	cp $$(FLOW_RESULTS)/$(3).odb $$(FLOW_RESULTS)/5_route.odb
	cp $$(FLOW_RESULTS)/$(4).sdc $$(FLOW_RESULTS)/5_route.sdc
	$$(ORFS) do-finish
	signoff run $$(FLOW_SIGNOFF) -j $$(FLOW_CORES) -D variant=$$(FLOW_VARIANT) --only parasitics \
	  --out $$(abspath build/so_$$(FLOW_VARIANT)_eco$(1))
	$$(ORFS) run RUN_SCRIPT=$$(abspath flow/eco_signoff.tcl) RUN_LOG_NAME_STEM=5_5_eco$(1) \
	  BLEAK_ECO_PARASITICS=$$(abspath build/so_$$(FLOW_VARIANT)_eco$(1))/parasitics BLEAK_ECO_OUT=5_route_eco$(1) \
	  BLEAK_ECO_SETUP_MARGIN=$$(ECO_MARGIN_$(1))
	cp $$(FLOW_RESULTS)/5_route_eco$(1).odb $$(FLOW_RESULTS)/5_route.odb
	cp $$(FLOW_RESULTS)/5_route_eco$(1).sdc $$(FLOW_RESULTS)/5_route.sdc
	$$(call stage_done,eco$(1))
endef
$(eval $(call eco_round,1,route,5_3_fillcell,5_1_grt))
$(eval $(call eco_round,2,eco1,5_route_eco1,5_route_eco1))
$(eval $(call eco_round,3,eco2,5_route_eco2,5_route_eco2))

# Path repair on sign-off's parasitics of the last round's database, in the same way as a round
$(call key_file,paths): | $(call key_file,$(ECO_LAST))
	$(call stage_start,paths)
	@test $(FLOW_WORK) -ef build/flow || { echo "flow: the path repair needs FLOW_WORK = build/flow"; exit 1; }
	cp $(FLOW_RESULTS)/5_route_$(ECO_LAST).odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_route_$(ECO_LAST).sdc $(FLOW_RESULTS)/5_route.sdc
	$(ORFS) do-finish
	signoff run $(FLOW_SIGNOFF) -j $(FLOW_CORES) -D variant=$(FLOW_VARIANT) --only parasitics \
	  --out $(abspath build/so_$(FLOW_VARIANT)_paths)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_paths.tcl) RUN_LOG_NAME_STEM=5_5_paths \
	  BLEAK_ECO_PARASITICS=$(abspath build/so_$(FLOW_VARIANT)_paths)/parasitics BLEAK_ECO_OUT=5_route_paths \
	  BLEAK_ECO_SETUP_MARGIN=$(ECO_PATHS_MARGIN)
	cp $(FLOW_RESULTS)/5_route_paths.odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_route_paths.sdc $(FLOW_RESULTS)/5_route.sdc
	$(call stage_done,paths)

# Final report and GDS after the path repair, with the well spacing beside the macros (flow/eco_wells.tcl)
$(call key_file,final): | $(call key_file,paths)
	$(call stage_start,final)
	cp $(FLOW_RESULTS)/5_route_paths.odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_route_paths.sdc $(FLOW_RESULTS)/5_route.sdc
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_wells.tcl) RUN_LOG_NAME_STEM=5_6_wells
	$(ORFS) do-finish do-gds
	$(call stage_done,final)

# Checks on the first global placement
place-ci: placed
	$(ORFS) run RUN_SCRIPT=$(abspath flow/ci_check.tcl) RUN_LOG_NAME_STEM=3_ci_check
	@if grep -H -E '\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(FLOW_LOGS)/*.log; then \
	  echo "CI FAIL: a constraint matches nothing"; exit 1; \
	fi

place-report: place
	$(ORFS) run RUN_SCRIPT=$(abspath flow/place_report.tcl) RUN_LOG_NAME_STEM=3_place_report

# Implementation flow of the bleak_ssp block (OpenROAD-flow-scripts), run from the project root

FLOW_WORK ?= $(abspath build/flow)
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/bleak_ssp/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/bleak_ssp/$(FLOW_VARIANT)
FLOW_CORES ?= 8
ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES)

# Hooks that ORFS does not track, with the first result that they shape
FLOW_HOOKS = flow/synth.tcl:1_2_yosys.v \
             flow/gate_flatten.tcl:1_2_yosys.v \
             flow/gate_flatten_small.py:1_2_yosys.v \
             flow/scan_replace.tcl:2_1_floorplan.odb \
             flow/make_tracks.tcl:2_1_floorplan.odb \
             flow/fastroute.tcl:2_1_floorplan.odb \
             flow/scan_stitch.tcl:3_1_place_gp_skip_io.odb \
             flow/resize_pre.tcl:3_4_place_resized.odb \
             flow/place_repair.tcl:3_5_place_dp.odb \
             flow/rebuffer_chains.tcl:3_5_place_dp.odb \
             flow/cts_pre.tcl:4_1_cts.odb \
             flow/cts_post.tcl:4_1_cts.odb \
             flow/clock_fanout.tcl:4_1_cts.odb \
             flow/global_route_pre.tcl:5_1_grt.odb \
             flow/global_route.tcl:5_1_grt.odb \
             flow/detail_route_pre.tcl:5_2_route.odb \
             flow/eco_signoff.tcl:5_route_eco1.odb

.PHONY: synth floorplan placed place place-ci place-report cts grt route eco eco1 eco2 eco3 final flow-stale

# A result older than its hook is removed, so make restarts from that stage. The ECO rounds write over
# 5_route.odb, so a stale first round also puts back the routed database from before it.
flow-stale:
	@for pair in $(FLOW_HOOKS); do \
	  result=$(FLOW_RESULTS)/$${pair#*:}; \
	  if [ -f "$$result" ] && [ "$${pair%%:*}" -nt "$$result" ]; then \
	    echo "$${pair%%:*} changed: rebuilding from $${pair#*:}"; rm -f "$$result"; \
	  fi; \
	done
	@if [ ! -f $(FLOW_RESULTS)/5_route_eco1.odb ] && [ -f $(FLOW_RESULTS)/5_route_pre_eco1.odb ]; then \
	  echo "ECO rounds dropped: 5_route.odb put back from before them"; \
	  cp $(FLOW_RESULTS)/5_route_pre_eco1.odb $(FLOW_RESULTS)/5_route.odb; \
	  cp $(FLOW_RESULTS)/5_route_pre_eco1.sdc $(FLOW_RESULTS)/5_route.sdc; \
	  rm -f $(FLOW_RESULTS)/5_route_pre_eco1.* $(FLOW_RESULTS)/5_route_eco[23].* $(FLOW_RESULTS)/5_route_pre_eco[23].*; \
	fi

synth: flow-stale
	$(ORFS) synth

floorplan: flow-stale
	$(ORFS) floorplan

place: flow-stale
	$(ORFS) place

# First global placement, which CI and the early sign-off read
placed: flow-stale
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb

place-ci: placed
	$(ORFS) run RUN_SCRIPT=$(abspath flow/ci_check.tcl) RUN_LOG_NAME_STEM=3_ci_check
	@if grep -H -E '\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(FLOW_LOGS)/*.log; then \
	  echo "CI FAIL: a constraint matches nothing"; exit 1; \
	fi

place-report: place
	$(ORFS) run RUN_SCRIPT=$(abspath flow/place_report.tcl) RUN_LOG_NAME_STEM=3_place_report

# Later stages, each from the result of the one before
cts: flow-stale
	$(ORFS) cts

# Global routing runs our own step (flow/global_route.tcl), then the stock detailed routing and fill
# Each of these stages runs only when its result is missing or older than the one it starts from.
grt: cts
	@if [ -f $(FLOW_RESULTS)/5_1_grt.odb ] && [ $(FLOW_RESULTS)/5_1_grt.odb -nt $(FLOW_RESULTS)/4_cts.odb ]; then \
	  echo "5_1_grt.odb is newer than 4_cts.odb: global routing kept"; \
	else \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/global_route.tcl) RUN_LOG_NAME_STEM=5_1_grt; \
	fi

route: grt
	$(ORFS) route

# Timing ECO rounds on the routed database (flow/eco_signoff.tcl), each on the parasitics that sign-off's
# own parasitics check extracts from the round before. A round writes over 5_route.odb and keeps the
# database from before it as 5_route_pre_ecoN.odb; it is kept while 5_route.odb is its result or a later
# round's. ECO_MARGIN_N sets a round's setup margin.
ECO_MARGIN_1 ?= 0.15
ECO_MARGIN_2 ?= 0.3
ECO_MARGIN_3 ?= 0.1
define eco_round
eco$(1): $(2)
	@kept=0; for round in $(filter-out $(wordlist 1,$(1),0 1 2 3),1 2 3); do \
	  if [ -f $(FLOW_RESULTS)/5_route_eco$$$$round.odb ] && cmp -s $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_eco$$$$round.odb; then kept=1; fi; \
	done; \
	if [ -f $(FLOW_RESULTS)/5_route_eco$(1).odb ] && [ $$$$kept = 1 ]; then \
	  echo "5_route.odb is the result of ECO round $(1) or a later one: round $(1) kept"; \
	else \
	  $(ORFS) do-finish && \
	  signoff run signoff/bleak_ssp.toml -D variant=$(FLOW_VARIANT) --only parasitics --out $(abspath build/so_$(FLOW_VARIANT)_eco$(1)) && \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/eco_signoff.tcl) RUN_LOG_NAME_STEM=5_5_eco$(1) \
	    BLEAK_ECO_PARASITICS=$(abspath build/so_$(FLOW_VARIANT)_eco$(1))/parasitics BLEAK_ECO_OUT=5_route_eco$(1) \
	    BLEAK_ECO_SETUP_MARGIN=$(ECO_MARGIN_$(1)) && \
	  cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_pre_eco$(1).odb && \
	  cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/5_route_pre_eco$(1).sdc && \
	  cp $(FLOW_RESULTS)/5_route_eco$(1).odb $(FLOW_RESULTS)/5_route.odb && \
	  cp $(FLOW_RESULTS)/5_route_eco$(1).sdc $(FLOW_RESULTS)/5_route.sdc; \
	fi
endef
$(eval $(call eco_round,1,route))
$(eval $(call eco_round,2,eco1))
$(eval $(call eco_round,3,eco2))
eco: eco3

# Final report and GDS
final: eco
	$(ORFS) do-finish do-gds

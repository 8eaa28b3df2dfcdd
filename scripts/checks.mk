# Project checks beside sign-off, run from the project root
#   include scripts/checks.mk, then make check-scan ... or make checks

CHECK_VARIANT ?= $(or $(FLOW_VARIANT),base)
CHECK_RESULTS ?= $(or $(FLOW_WORK),build/flow)/results/ihp-sg13g2/bleak_ssp/$(CHECK_VARIANT)
# Each variant has its own work folder, so that the base and the shrink can be checked side by side.
CHECK_WORK ?= $(abspath build/checks/$(CHECK_VARIANT))
FLOW_CORES ?= 8

# Database the checks read: the final one, or the tree's (CHECK_STAGE=4_cts) to judge the tree, the chains and
# the idle ratio before routing
CHECK_STAGE ?= 6_final

# Activity of the idle and workload bench runs on the final netlist
POWER_IDLE ?= $(CHECK_WORK)/power/idle.vcd
POWER_WORKLOAD ?= $(CHECK_WORK)/power/workload.vcd

CHECK_OPENROAD = openroad -exit -no_init -threads $(FLOW_CORES)

.PHONY: checks check-scan check-xprop check-tags check-gating check-utilization check-clock power-activity \
  check-idle-power check-antenna check-antenna-cases check-net-trace

checks: check-scan check-xprop check-tags check-gating check-utilization check-clock check-idle-power check-antenna

check-scan:
	SCAN_WORK=$(CHECK_WORK)/scan SCAN_THREADS=$(FLOW_CORES) scripts/scan_shift_sim $(CHECK_RESULTS)/$(CHECK_STAGE).odb

check-xprop:
	XPROP_WORK=$(CHECK_WORK)/xprop scripts/xprop_sim

# The bench built with 256 tags
check-tags:
	TAG_COUNT_WORK=$(CHECK_WORK)/tag_count scripts/tag_count_check

check-gating:
	GATING_DB=$(CHECK_RESULTS)/$(CHECK_STAGE).odb $(CHECK_OPENROAD) scripts/gated_share.tcl

# Utilization is a target: the routed figure must lie within half a point of it.
UTILIZATION_TARGET ?= 50
check-utilization:
	UTILIZATION_DB=$(CHECK_RESULTS)/$(CHECK_STAGE).odb UTILIZATION_TARGET=$(UTILIZATION_TARGET) \
	  $(CHECK_OPENROAD) scripts/utilization.tcl

# The routed tree, on the slow corner's parasitics from the sign-off run (make signoff runs it first)
CHECK_SPEF_SLOW ?= build/signoff/bleak_ssp-$(CHECK_VARIANT)/parasitics/slow_1p08V_125C.spef
# On the tree's database the check reads estimated parasitics and the tree stage's limits.
check-clock:
ifeq ($(CHECK_STAGE),4_cts)
	CLOCK_STAGE=cts CLOCK_DB=$(CHECK_RESULTS)/4_cts.odb CLOCK_SDC=$(CHECK_RESULTS)/4_cts.sdc \
	  $(CHECK_OPENROAD) scripts/clock_tree.tcl
else
	CLOCK_STAGE=routed CLOCK_DB=$(CHECK_RESULTS)/$(CHECK_STAGE).odb CLOCK_SDC=$(CHECK_RESULTS)/$(CHECK_STAGE).sdc \
	  CLOCK_SPEF=$(CHECK_SPEF_SLOW) $(CHECK_OPENROAD) scripts/clock_tree.tcl
endif

power-activity:
	POWER_WORK=$(CHECK_WORK)/power scripts/power_activity $(CHECK_RESULTS)/$(CHECK_STAGE).odb

check-idle-power: power-activity
	POWER_DB=$(CHECK_RESULTS)/$(CHECK_STAGE).odb POWER_SDC=$(CHECK_RESULTS)/$(CHECK_STAGE).sdc POWER_IDLE=$(POWER_IDLE) \
	  POWER_WORKLOAD=$(POWER_WORKLOAD) POWER_WORK=$(CHECK_WORK)/power $(CHECK_OPENROAD) scripts/idle_power.tcl

# Antennas on the final GDS, macros' own metal and gates included (about half an hour at size)
check-antenna:
	ANTENNA_WORK=$(CHECK_WORK)/antenna ANTENNA_THREADS=$(FLOW_CORES) scripts/antenna_check \
	  $(CHECK_RESULTS)/6_final.gds bleak_ssp

# Two points of the final GDS on separate conductors, traced through its own layers (scripts/net_trace.py). It
# stands in for sign-off's layout-versus-schematic check where that check's extraction reports a short that the
# drawn shapes do not have; the defaults are the shrunk block's short (pending row bleak_ssp-shrink:lvs:shorts):
# the output of _151474_ (net _070073_) and input C of _151476_ (net33884), whose Via1 cuts stand 0.22 um apart.
NET_TRACE_WINDOW ?= 1400 360 1430 432
NET_TRACE_A ?= 1414.08 372.33
NET_TRACE_B ?= 1412.64 372.1
check-net-trace:
	klayout -b -r scripts/net_trace.py -rd gds=$(CHECK_RESULTS)/6_final.gds -rd window="$(NET_TRACE_WINDOW)" \
	  -rd a="$(NET_TRACE_A)" -rd b="$(NET_TRACE_B)"

# The antenna check on small cases of known verdict (tests/cases/antenna_cases.py)
ANTENNA_CASES = over_230:fail over_210:pass diode_metal1:pass diode_metal3:fail
check-antenna-cases:
	@mkdir -p build/antenna_cases
	klayout -b -r tests/cases/antenna_cases.py -rd output=$(abspath build/antenna_cases/cases.gds)
	@status=0; for case in $(ANTENNA_CASES); do \
	  name=$${case%%:*}; want=$${case#*:}; \
	  if ANTENNA_WORK=build/antenna_cases/$$name ANTENNA_THREADS=1 scripts/antenna_check \
	    build/antenna_cases/cases.gds $$name; then got=pass; else got=fail; fi; \
	  if [ $$got = $$want ]; then echo "antenna case $$name: $$got as expected"; \
	  else echo "antenna case $$name: $$got, expected $$want"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "CHECK PASS antenna cases"; else echo "CHECK FAIL antenna cases"; fi; \
	exit $$status

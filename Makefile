# ------------------------------------------------------------------------------
# Makefile    Build of the lock unit from RTL to layout
# ------------------------------------------------------------------------------

BUILD   ?= build/lcu
THREADS ?= 4
export BUILD THREADS

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

empty :=
space := $(empty) $(empty)
comma := ,

include tools/tools.mk
-include model/model.mk
-include scripts/checks.mk
include scripts/reports.mk
include ci.mk
-include flow/views.mk

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# $(call design,EXPRESSION) over the design description d
design = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')

RTL          := $(call design," ".join(d["files"]))
BENCH        := $(call design," ".join(d["bench"]["files"]))
BENCH_TOP    := $(call design,d["bench"]["top"])
CORE_PERIOD  := $(call design,d["clocks"][0]["period_ns"])
CONSTRAINTS  := constraints/lcu_func.sdc constraints/lcu_shift.sdc constraints/lcu_common.sdc

TECH         := $(BUILD)/tech/tech.tcl $(BUILD)/tech/rc.tcl
SETUP        := flow/setup.tcl flow/route_adjustments.tcl flow/extract.tcl $(TECH)
FLOORPLAN    := flow/floorplan.tcl flow/floorplan.py flow/pdn.tcl flow/scan_swap.tcl
PLACE        := flow/place.tcl flow/scan_stitch.tcl flow/scan_trace.tcl
CTS          := flow/cts.tcl flow/scan_order.tcl flow/scan_trace.tcl
ROUTE        := flow/route.tcl
FINAL        := flow/final.tcl
ECO          := flow/eco.tcl
GDS_MERGE    := scripts/gds_merge.py

.PHONY: all synth floorplan place cts route final eco netlist-final ci-flow netlist equiv equiv-synth sim early signoff clean FORCE
all: final

# ------------------------------------------------------------------------------
# Content hashes
# ------------------------------------------------------------------------------

# $(call stamp,NAME,FILES,WORDS) rewrites $(BUILD)/hash/NAME only when the
# contents of FILES or WORDS change. Stages depend on these stamps and never on
# source dates, since the checkout is laid anew while build/ is kept. Only
# contents are hashed, not paths, so a build folder copied under another name
# keeps its stages.
define stamp
	@mkdir -p $(BUILD)/hash
	@for file in $(2); do [ -f $$file ] || { echo "$(1): $$file is missing"; exit 1; }; done
	@new=$$( { for file in $(2); do sha256sum < $$file; done; echo '$(3)'; } | sha256sum | cut -c1-64 ); \
	  if [ "$$(cat $(BUILD)/hash/$(1) 2>/dev/null)" != "$$new" ]; then \
	    echo "$$new" > $(BUILD)/hash/$(1); echo "$(1): inputs changed"; fi
endef

# ------------------------------------------------------------------------------
# Technology set-up
# ------------------------------------------------------------------------------

$(BUILD)/hash/tech: FORCE
	$(call stamp,tech,flow/tech.py flow/rc_correlated.tcl flow/rc_global_route.tcl,$(FLOW_HOME))

$(TECH) &: $(BUILD)/hash/tech
	python3 flow/tech.py generate $(BUILD)/tech

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(BUILD)/hash/synth: $(TECH) FORCE
	$(call stamp,synth,$(RTL) $(CONSTRAINTS) tools/synth.tcl $(TECH),$(SYNTH_VERSION) $(RTL))

$(BUILD)/1_synth.v: $(BUILD)/hash/synth
	@mkdir -p $(BUILD)/logs
	$(SYNTH_RUN) $(BUILD) $(RTL) > $(BUILD)/logs/1_synth.log 2>&1 || (tail -20 $(BUILD)/logs/1_synth.log; exit 1)
	@cat $(BUILD)/reports/1_synth_results.txt
	python3 flow/tech.py vt-share $@

synth: $(BUILD)/1_synth.v

# ------------------------------------------------------------------------------
# Floorplan, power grid and scan flops
# ------------------------------------------------------------------------------

$(BUILD)/hash/floorplan: $(BUILD)/1_synth.v FORCE
	$(call stamp,floorplan,$(BUILD)/1_synth.v $(FLOORPLAN) $(SETUP) $(CONSTRAINTS),$(PNR_VERSION))

$(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.def &: $(BUILD)/hash/floorplan
	@mkdir -p $(BUILD)/logs
	$(PNR_RUN) flow/floorplan.tcl > $(BUILD)/logs/2_floorplan.log 2>&1 || (tail -20 $(BUILD)/logs/2_floorplan.log; exit 1)

floorplan: $(BUILD)/2_floorplan.odb

# ------------------------------------------------------------------------------
# Global placement, scan stitching and detailed placement
# ------------------------------------------------------------------------------

$(BUILD)/hash/place: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,place,$(BUILD)/2_floorplan.odb $(PLACE) $(SETUP) $(CONSTRAINTS),$(PNR_VERSION))

$(BUILD)/3_place.odb $(BUILD)/3_place.def &: $(BUILD)/hash/place
	@mkdir -p $(BUILD)/logs
	$(PNR_RUN) flow/place.tcl > $(BUILD)/logs/3_place.log 2>&1 || (tail -20 $(BUILD)/logs/3_place.log; exit 1)
	python3 flow/tech.py vt-share $(BUILD)/3_place.def

place: $(BUILD)/3_place.odb

# ------------------------------------------------------------------------------
# Clock trees, timing repair and legal placement
# ------------------------------------------------------------------------------

# Scan chain leaves in location or tree order (flow/scan_order.tcl)
SCAN_LEAF_ORDER ?= tree
export SCAN_LEAF_ORDER

$(BUILD)/hash/cts: $(BUILD)/3_place.odb FORCE
	$(call stamp,cts,$(BUILD)/3_place.odb $(CTS) $(SETUP) $(CONSTRAINTS),$(PNR_VERSION) $(SCAN_LEAF_ORDER))

$(BUILD)/4_cts.odb $(BUILD)/4_cts.def &: $(BUILD)/hash/cts
	@mkdir -p $(BUILD)/logs
	$(PNR_RUN) flow/cts.tcl > $(BUILD)/logs/4_cts.log 2>&1 || (tail -20 $(BUILD)/logs/4_cts.log; exit 1)
	@cat $(BUILD)/reports/4_cts_slack.rpt
	python3 flow/tech.py vt-share $(BUILD)/4_cts.def

cts: $(BUILD)/4_cts.odb

# ------------------------------------------------------------------------------
# Global route, repair, detailed route and fill
# ------------------------------------------------------------------------------

$(BUILD)/hash/route: $(BUILD)/4_cts.odb FORCE
	$(call stamp,route,$(BUILD)/4_cts.odb $(ROUTE) $(SETUP) $(CONSTRAINTS),$(PNR_VERSION))

$(BUILD)/5_route.odb $(BUILD)/5_route.def &: $(BUILD)/hash/route
	@mkdir -p $(BUILD)/logs
	$(PNR_RUN) $(ROUTE) > $(BUILD)/logs/5_route.log 2>&1 || (tail -20 $(BUILD)/logs/5_route.log; exit 1)
	@cat $(BUILD)/reports/5_route_slack.rpt

route: $(BUILD)/5_route.odb

# ------------------------------------------------------------------------------
# Final layout and GDS
# ------------------------------------------------------------------------------

# The final stage runs as an ECO on the routed layout: with the routing
# stage's extracted parasitics it repairs every slack under its margin and
# every broken limit, routes the touched nets again and writes the final
# layout. FINISH=final writes the routed layout as it is.
FINISH ?= eco
FINISH_RUN    := $(if $(filter eco,$(FINISH)),$(ECO),$(FINAL))
FINISH_INPUTS := $(if $(filter eco,$(FINISH)),$(ECO) $(BUILD)/5_route.spef) $(FINAL)

$(BUILD)/hash/final: $(BUILD)/5_route.odb FORCE
	$(call stamp,final,$(BUILD)/5_route.odb $(FINISH_INPUTS) $(SETUP) $(CONSTRAINTS),$(PNR_VERSION) $(FINISH_RUN))

$(BUILD)/6_final.odb $(BUILD)/6_final.def &: $(BUILD)/hash/final
	@mkdir -p $(BUILD)/logs
	$(PNR_RUN) $(FINISH_RUN) > $(BUILD)/logs/6_final.log 2>&1 || (tail -20 $(BUILD)/logs/6_final.log; exit 1)
	@cat $(BUILD)/reports/6_final_slack.rpt
	python3 flow/tech.py vt-share $(BUILD)/6_final.def

$(BUILD)/hash/gds: $(BUILD)/6_final.def FORCE
	$(call stamp,gds,$(BUILD)/6_final.def $(GDS_MERGE) $(TECH),$(PYTHON_EXE))

$(BUILD)/6_final.gds: $(BUILD)/hash/gds
	$(PYTHON_EXE) $(GDS_MERGE) $(BUILD)/tech/tech.tcl $(BUILD)/6_final.def $@ > $(BUILD)/logs/6_gds.log 2>&1 || (tail -20 $(BUILD)/logs/6_gds.log; exit 1)
	@tail -1 $(BUILD)/logs/6_gds.log

final: $(BUILD)/6_final.gds

eco:
	$(MAKE) final FINISH=eco

ci-flow: place

# ------------------------------------------------------------------------------
# Netlists of layout stages
# ------------------------------------------------------------------------------

$(BUILD)/%.v: $(BUILD)/%.odb
	STAGE=$* $(PNR_RUN) flow/netlist.tcl > $(BUILD)/logs/$*_netlist.log 2>&1 || (tail -20 $(BUILD)/logs/$*_netlist.log; exit 1)

netlist: $(BUILD)/3_place.v

# ------------------------------------------------------------------------------
# Equivalence with the RTL
# ------------------------------------------------------------------------------

EQUIV_LIBS = $(shell sed -n '/^set ::tech(libs,slow)/,/]/p' $(BUILD)/tech/tech.tcl | grep -o '/[^ ]*\.lib[.gz]*')

# The last netlist of the CI flow
equiv: $(BUILD)/3_place.v
	$(call equiv_run,$<,$(BUILD)/equiv/3_place)

equiv-synth: $(BUILD)/1_synth.v
	$(call equiv_run,$<,$(BUILD)/equiv/1_synth)

# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

# Monitors of internal state, bound into the design. They stay out of the
# design's bench, because the sign-off command runs that bench on flat netlists
# too and refuses one that reaches inside the design.
MONITORS := tb/lcu_latency_monitor.sv tb/lcu_walk_monitor.sv tb/lcu_scan_enable_monitor.sv tb/lcu_monitor_bind.sv

# Directed benches with a top of their own, run once each after the bench
DIRECTED := lcu_walk_race_tb lcu_dirty_halves_tb

# Directed benches on the harness that drives the ring ports. Their files are
# compiled together for each top. Every top runs, and sim fails after them if
# any failed.
RING_BENCHES  := tb/lcu_ring_harness.sv tb/lcu_ring_bench.sv tb/lcu_reset_edge_tb.sv \
                 tb/lcu_walker_rate_tb.sv tb/lcu_slot_write_tb.sv
RING_DIRECTED := lcu_reset_edge_tb lcu_walker_rate_tb lcu_slot_write_tb
RING_SIM      = $(SIM_RUN) $(RTL) $(filter tb/models/%,$(BENCH)) $(MONITORS) $(RING_BENCHES)

# One run for each plusargs entry of the design description, or for each word
# of TESTS (make sim TESTS=+test=handoff)
sim: check-walkers
	$(if $(TESTS),printf '%s\n' $(TESTS),python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))') | \
	  while read -r plusargs; do \
	    echo "run $$plusargs"; \
	    $(SIM_RUN) $(RTL) $(BENCH) $(MONITORS) --top $(BENCH_TOP) $$plusargs +period_ns=$(CORE_PERIOD) || exit 1; \
	  done
	for top in $(DIRECTED); do \
	  echo "run $$top"; \
	  $(SIM_RUN) $(RTL) $(filter tb/models/%,$(BENCH)) $(MONITORS) tb/lcu_ring_harness.sv tb/lcu_port_harness.sv \
	    tb/$$top.sv --top $$top || exit 1; \
	done
	status=0; for top in $(RING_DIRECTED); do \
	  echo "run $$top"; \
	  $(RING_SIM) --top $$top || status=1; \
	done; exit $$status

# Benches of open items, outside sim and CI. Each fails while its item stands
# (README, open items).
OPEN_DIRECTED := lcu_slot_credit_tb

.PHONY: sim-open
sim-open:
	status=0; for top in $(OPEN_DIRECTED); do \
	  echo "run $$top"; \
	  $(RING_SIM) tb/$$top.sv --top $$top || status=1; \
	done; exit $$status

# The top accepts two walkers only, so three and four must stop the
# elaboration with the top's message and two must run
WALKERS_LOG := $(BUILD)/logs/walkers_range.log

.PHONY: check-walkers
check-walkers:
	@mkdir -p $(dir $(WALKERS_LOG))
	@status=0; for walkers in 2 3 4; do \
	  $(SIM_RUN) $(RTL) $(filter tb/models/%,$(BENCH)) tb/lcu_walkers_range_tb.sv \
	    --top lcu_walkers$${walkers}_tb > $(WALKERS_LOG) 2>&1; rc=$$?; \
	  if [ $$walkers -eq 2 ]; then \
	    if [ $$rc -eq 0 ] && grep -q "elaborated with WALKERS 2" $(WALKERS_LOG); then \
	      echo "walkers range: WALKERS 2 runs"; \
	    else echo "walkers range: FAIL, WALKERS 2 did not run"; tail -5 $(WALKERS_LOG); status=1; fi; \
	  elif [ $$rc -ne 0 ] && grep -q "WALKERS is $$walkers, and only 2" $(WALKERS_LOG); then \
	    echo "walkers range: WALKERS $$walkers refused"; \
	  else echo "walkers range: FAIL, WALKERS $$walkers was not refused"; tail -5 $(WALKERS_LOG); status=1; fi; \
	done; exit $$status

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

early: $(BUILD)/3_place.def
	signoff run signoff/lcu.toml --early $<

# Every level from the sources to GDS and the hand-off views, the sign-off
# command, then the project's own checks. A failure of either is the next
# work. SIGNOFF_FLAGS=--record renews the run record.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 4

signoff: final
	$(MAKE) netlist-final
	$(MAKE) views
	signoff run signoff/lcu.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); status=$$?; \
	  $(MAKE) checks; checks=$$?; \
	  [ $$status -eq 0 ] && [ $$checks -eq 0 ]

netlist-final: $(BUILD)/6_final.v

clean:
	rm -rf $(BUILD)

# ------------------------------------------------------------------------------
# checks.mk    Own checks beside sign-off
# ------------------------------------------------------------------------------

# Included by the Makefile after tools/tools.mk, so BUILD, THREADS and SIM_RUN
# are set. Every target fails on a miss and on a step that cannot run. The
# figures land in $(CHECKS).

CHECKS       := $(BUILD)/reports/checks
SCAN_STAGE   ?= 6_final
LAYOUT_STAGE ?= 6_final
RCX_RULES    := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
PATH_COUNT   := 1000

.PHONY: checks check-scan check-reset check-seeds check-layout check-correlation check-tests \
        check-scan-en-hold

checks: check-scan check-reset check-seeds check-layout check-scan-en-hold

# ------------------------------------------------------------------------------
# Scan shift through every chain of a layout netlist
# ------------------------------------------------------------------------------

check-scan: $(BUILD)/$(SCAN_STAGE).v
	python3 scripts/scan_flush.py $< --threads $(THREADS) --work $(BUILD)/checks/scan_flush \
	  --report $(CHECKS)/$(SCAN_STAGE)_scan.txt

# ------------------------------------------------------------------------------
# Hold checks of scan_en at the ring_clk registers in mode func
# ------------------------------------------------------------------------------

SCAN_EN_STAGE ?= 6_final.odb

check-scan-en-hold: $(BUILD)/$(SCAN_EN_STAGE)
	@mkdir -p $(CHECKS) $(BUILD)/logs
	NETLIST=$< BUILD=$(BUILD) THREADS=$(THREADS) $(PNR_RUN) scripts/scan_en_hold.tcl \
	  > $(BUILD)/logs/scan_en_hold.log 2>&1; \
	  grep -E '^(no hold check|shifted hold check|scan_en to ring_clk|SCAN_EN HOLD)' \
	    $(BUILD)/logs/scan_en_hold.log | tee $(CHECKS)/scan_en_hold.txt
	grep -q '^SCAN_EN HOLD PASS' $(CHECKS)/scan_en_hold.txt

# ------------------------------------------------------------------------------
# Control outputs after reset, in four states
# ------------------------------------------------------------------------------

check-reset:
	python3 scripts/reset_unknowns.py --simulator "$(SIM_RUN)" --work $(BUILD)/checks/reset_unknowns \
	  --report $(CHECKS)/reset_unknowns.txt

# ------------------------------------------------------------------------------
# Workload throughput over seeds and queue high-water marks
# ------------------------------------------------------------------------------

SEEDS ?= 0-45

check-seeds:
	python3 scripts/workload_seeds.py --simulator "$(SIM_RUN)" --work $(BUILD)/checks/seeds \
	  --seeds $(SEEDS) --jobs $(THREADS) --report $(CHECKS)/workload_seeds.txt

# ------------------------------------------------------------------------------
# Layout targets of a stage
# ------------------------------------------------------------------------------

# $(call layout_figures,STAGE,FIGURES): routed stages are extracted with the
# kit's rules, earlier ones estimated
define layout_figures
	@mkdir -p $(CHECKS)
	BUILD=$(BUILD) LAYOUT=$(BUILD)/$(1).def FIGURES=$(2) THREADS=$(THREADS) SDC=constraints/lcu_func.sdc \
	  CLOCK_TREE=$(if $(filter 2_% 3_%,$(1)),0,1) EXTRACT=$(if $(filter 5_% 6_%,$(1)),1,0) \
	  RCX_RULES=$(RCX_RULES) PATH_COUNT=$(PATH_COUNT) \
	  openroad -no_init -no_splash -exit scripts/layout_figures.tcl > $(basename $(2)).log 2>&1 \
	  || (tail -20 $(basename $(2)).log; rm -f $(2); exit 1)
endef

# The clock tree stage gives the reference for the stage margin
$(CHECKS)/%_figures.txt: $(BUILD)/%.def scripts/layout_figures.tcl \
                       constraints/lcu_func.sdc constraints/lcu_common.sdc
	$(call layout_figures,$*,$@)

# Clock pin slew of a routed stage, one file a mode
SLEW_MODES := func shift

define slew_rule
$$(CHECKS)/%_slews_$(1).txt: $$(BUILD)/%.def scripts/clock_slew.tcl \
                           constraints/lcu_$(1).sdc constraints/lcu_common.sdc
	@mkdir -p $$(CHECKS)
	BUILD=$$(BUILD) LAYOUT=$$< SLEWS=$$@ MODE=$(1) SDC=constraints/lcu_$(1).sdc THREADS=$$(THREADS) \
	  RCX_RULES=$$(RCX_RULES) openroad -no_init -no_splash -exit scripts/clock_slew.tcl \
	  > $$(CHECKS)/$$*_slews_$(1).log 2>&1 || (tail -20 $$(CHECKS)/$$*_slews_$(1).log; rm -f $$@; exit 1)
endef
$(foreach mode,$(SLEW_MODES),$(eval $(call slew_rule,$(mode))))

LAYOUT_INPUTS := $(CHECKS)/$(LAYOUT_STAGE)_figures.txt
ifneq ($(filter 5_% 6_%,$(LAYOUT_STAGE)),)
LAYOUT_SLEWS  := $(foreach mode,$(SLEW_MODES),$(CHECKS)/$(LAYOUT_STAGE)_slews_$(mode).txt)
LAYOUT_INPUTS += $(CHECKS)/4_cts_figures.txt $(LAYOUT_SLEWS)
LAYOUT_MARGIN := --cts-figures $(CHECKS)/4_cts_figures.txt --cts-report $(BUILD)/reports/4_cts_slack.rpt
endif

check-layout: $(LAYOUT_INPUTS)
	python3 scripts/check_layout.py --figures $< --def $(BUILD)/$(LAYOUT_STAGE).def \
	  --floorplan $(BUILD)/2_floorplan.def $(LAYOUT_MARGIN) $(if $(LAYOUT_SLEWS),--slews $(LAYOUT_SLEWS)) \
	  --report $(CHECKS)/$(LAYOUT_STAGE)_layout.txt

# Wire delay and net capacitance of the estimate against extraction, on the
# layout as it stands. The target has no prerequisites, so a copied build
# folder, whose file dates are new, is not remade first.
# CORRELATION=capacitance judges the net capacitance alone.
CORRELATION ?= correlation

check-correlation:
	$(call layout_figures,$(LAYOUT_STAGE),$(CHECKS)/$(LAYOUT_STAGE)_correlation.txt)
	python3 scripts/check_layout.py --figures $(CHECKS)/$(LAYOUT_STAGE)_correlation.txt --only $(CORRELATION)

# ------------------------------------------------------------------------------
# Each check against its bad input
# ------------------------------------------------------------------------------

check-tests:
	python3 tests/test_scan_flush.py
	python3 tests/test_reset_unknowns.py
	python3 tests/test_check_layout.py

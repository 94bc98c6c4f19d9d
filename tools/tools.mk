# ------------------------------------------------------------------------------
# tools.mk    Tool names and command lines of the flow
# ------------------------------------------------------------------------------

SYNTH_TOOL   := gatesyn
PNR_TOOL     := laypnr
SIM_TOOL     := poppy
EQUIV_TOOL   := eqcheck

# Versions go into the stage hashes, so a new tool release redoes its stages
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1)
PNR_VERSION   := $(shell $(PNR_TOOL) -version 2>/dev/null | head -1)
SIM_VERSION   := $(shell $(SIM_TOOL) --version 2>/dev/null | head -1)
EQUIV_VERSION := $(shell $(EQUIV_TOOL) --version 2>/dev/null | head -1)

# ------------------------------------------------------------------------------
# Command lines
# ------------------------------------------------------------------------------

# Synthesis: script, build folder, then the RTL in design order
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# Layout stages: one Tcl script each, from the repository root
PNR_RUN = $(PNR_TOOL) -exit

# Testbench in the simulator: sources, top, plusargs
SIM_RUN = $(SIM_TOOL) sim --threads $(THREADS)

# ------------------------------------------------------------------------------
# Equivalence of a netlist with the RTL
# ------------------------------------------------------------------------------

# $(call equiv_run,NETLIST,WORK): the checker refuses paths through a link and
# inputs in its own folder, so it runs in the real folder with its inputs one
# level below. Scan outputs are taken off both sides and scan_en is held low.
EQUIV_BUDGET_S := 3600
EQUIV_SCAN_OUTPUTS := scan_out

define equiv_run
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTH_TOOL) ref --top lcu_top --threads $(THREADS) \
	  $(foreach library,$(EQUIV_LIBS),--lib $(library)) \
	  $(foreach port,$(EQUIV_SCAN_OUTPUTS),--remove-port $(port)) \
	  --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(RTL) > $(2)/ref.log 2>&1
	python3 tools/equiv_prepare.py $(1) $(2) $(THREADS) $(EQUIV_BUDGET_S) \
	  $(subst $(space),$(comma),$(EQUIV_SCAN_OUTPUTS)) $(EQUIV_LIBS)
	cp -r $(BUILD)/1_synth_stages $(2)/in/stages
	cd $$(realpath $(2)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -5 equiv.log; exit $$status
endef

# ------------------------------------------------------------------------------
# Units against a release
# ------------------------------------------------------------------------------

# Every unit that a change leaves alone proved equal to the release it starts
# from; the units that it changes are reported. EQUIV_BASE is release 1.2.
EQUIV_BASE ?= 9eda9f9

.PHONY: equiv-units
equiv-units: $(BUILD)/tech/tech.tcl
	python3 tools/equiv_units.py --base $(EQUIV_BASE) --work $(BUILD)/equiv_units \
	  --threads $(THREADS) $(EQUIV_LIBS) | tee $(BUILD)/equiv_units.txt; exit $${PIPESTATUS[0]}

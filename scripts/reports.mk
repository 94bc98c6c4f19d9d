# ------------------------------------------------------------------------------
# reports.mk    Worst paths, hold and scan enable census, pictures
# ------------------------------------------------------------------------------

# Included by the Makefile after tools/tools.mk, so BUILD, THREADS and PNR_RUN
# are set. The layouts are only read; results land in $(BUILD)/reports and
# $(BUILD)/images.

# The layouts are checked in the recipes and are no prerequisites, so that a
# report never starts a stage of the flow again.
need = @for file in $(1); do [ -f $$file ] || { echo "$$file is missing"; exit 1; }; done

PATHS_STAGE   ?= 6_final
PATHS_REPORT  := $(BUILD)/reports/worst_paths.rst
HOLD_REPORT   := $(BUILD)/reports/hold_census.txt
SCAN_EN_STAGE ?= 6_final
IMAGES        := $(BUILD)/images

.PHONY: worst-paths hold-census scan-hold scan-en-report pictures-final congestion-rounds

# ------------------------------------------------------------------------------
# Worst setup paths at the slow corner, hold paths at the fast one
# ------------------------------------------------------------------------------

# One timing session a corner, each with that corner's libraries alone
worst-paths:
	$(call need,$(BUILD)/$(PATHS_STAGE).odb $(BUILD)/$(PATHS_STAGE).spef $(BUILD)/tech/tech.tcl)
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	for corner in slow fast; do \
	  BUILD=$(BUILD) STAGE=$(PATHS_STAGE) CORNER=$$corner THREADS=$(THREADS) \
	    OUTPUT=$(BUILD)/reports/worst_paths_$$corner.rst \
	    $(PNR_RUN) scripts/worst_paths.tcl > $(BUILD)/logs/worst_paths_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/worst_paths_$$corner.log; exit 1; }; \
	done
	{ echo "Worst paths of $(PATHS_STAGE)"; echo "Worst paths of $(PATHS_STAGE)" | tr '[:print:]' '='; echo; \
	  echo "Written by scripts/worst_paths.tcl from $(BUILD)/$(PATHS_STAGE).odb and its SPEF."; echo; \
	  cat $(BUILD)/reports/worst_paths_slow.rst $(BUILD)/reports/worst_paths_fast.rst; } > $(PATHS_REPORT)
	@echo "wrote $(PATHS_REPORT)"

# ------------------------------------------------------------------------------
# Hold buffers of the route stage and the margins that call for them
# ------------------------------------------------------------------------------

# The clock tree stage is timed without its hold buffers, then repaired at
# rising margins, with and without them, before the routed buffers are classed.
hold-census:
	$(call need,$(BUILD)/4_cts.odb $(BUILD)/5_route.odb $(BUILD)/5_route.spef $(BUILD)/tech/tech.tcl)
	@mkdir -p $(BUILD)/logs
	for step in before route census; do \
	  BUILD=$(BUILD) THREADS=$(THREADS) HOLD_STEP=$$step \
	    $(PNR_RUN) scripts/hold_buffers.tcl > $(BUILD)/logs/hold_$$step.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/hold_$$step.log; exit 1; }; \
	done
	@cat $(HOLD_REPORT)

# ------------------------------------------------------------------------------
# Scan links and their hold repair on global routes
# ------------------------------------------------------------------------------

# The clock tree stage's scan link census, then the route stage's hold repair
# classed by endpoint. Detailed routing is not run.
scan-hold:
	$(call need,$(BUILD)/4_cts.odb $(BUILD)/reports/4_cts_scan.rpt $(BUILD)/tech/tech.tcl)
	@mkdir -p $(BUILD)/logs
	BUILD=$(BUILD) THREADS=$(THREADS) $(PNR_RUN) scripts/scan_hold.tcl > $(BUILD)/logs/scan_hold.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/scan_hold.log; exit 1; }
	@sed -n '1,6p' $(BUILD)/reports/4_cts_scan.rpt
	@echo
	@cat $(BUILD)/reports/scan_hold.txt

# ------------------------------------------------------------------------------
# Scan enable buffer tree and the classes of the worst setup paths
# ------------------------------------------------------------------------------

# A stage without a SPEF of its own is timed on global routes
scan-en-report:
	$(call need,$(BUILD)/$(SCAN_EN_STAGE).odb $(BUILD)/tech/tech.tcl)
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	BUILD=$(BUILD) STAGE=$(SCAN_EN_STAGE) THREADS=$(THREADS) REPORT=$(BUILD)/reports/scan_en_$(SCAN_EN_STAGE).txt \
	  $(PNR_RUN) scripts/scan_en_tree.tcl > $(BUILD)/logs/scan_en_$(SCAN_EN_STAGE).log 2>&1 \
	  || { tail -20 $(BUILD)/logs/scan_en_$(SCAN_EN_STAGE).log; exit 1; }
	@cat $(BUILD)/reports/scan_en_$(SCAN_EN_STAGE).txt

# ------------------------------------------------------------------------------
# Unit and clock tree pictures of the final layout
# ------------------------------------------------------------------------------

pictures-final:
	$(call need,$(BUILD)/6_final.def)
	@mkdir -p $(IMAGES) $(BUILD)/logs
	PICTURE_DEF=$(BUILD)/6_final.def PICTURE_NAME=$(IMAGES)/6_final PICTURE_WIDTH=2000 PICTURES="hierarchy clock" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit scripts/picture.tcl \
	  > $(BUILD)/logs/6_final_pictures.log 2>&1 || (tail -20 $(BUILD)/logs/6_final_pictures.log; exit 1)
	@for kind in hierarchy clock; do [ -s $(IMAGES)/6_final_$$kind.png ] || { echo "no $$kind picture"; exit 1; }; done

# ------------------------------------------------------------------------------
# Global route overflow by round
# ------------------------------------------------------------------------------

# The clock tree stage is routed again, stopped after its main phase and
# after the first round of overflow removal, and the edges left over are
# marked on the congestion map.
congestion-rounds:
	$(call need,$(BUILD)/4_cts.odb $(BUILD)/4_cts.def $(BUILD)/tech/tech.tcl)
	@mkdir -p $(BUILD)/logs $(IMAGES)
	for rounds in 0 1; do \
	  BUILD=$(BUILD) THREADS=$(THREADS) ROUNDS=$$rounds REPORT=$(BUILD)/reports/congestion_round_$$rounds.rpt \
	    $(PNR_RUN) scripts/congestion_rounds.tcl > $(BUILD)/logs/congestion_round_$$rounds.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/congestion_round_$$rounds.log; exit 1; }; \
	  grep "global route overflow" $(BUILD)/logs/congestion_round_$$rounds.log; \
	done
	PICTURE_DEF=$(BUILD)/4_cts.def PICTURE_NAME=$(IMAGES)/4_cts PICTURE_WIDTH=1200 PICTURES=overflow \
	  OVERFLOW_REPORTS="$(BUILD)/reports/congestion_round_0.rpt $(BUILD)/reports/congestion_round_1.rpt" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit scripts/picture.tcl \
	  > $(BUILD)/logs/4_cts_pictures.log 2>&1 || (tail -20 $(BUILD)/logs/4_cts_pictures.log; exit 1)

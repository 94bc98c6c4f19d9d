# ------------------------------------------------------------------------------
# ci.mk    Continuous integration and floorplan check targets
# ------------------------------------------------------------------------------

.PHONY: check-floorplan pictures ci early-ci

# The Makefile sets its own first target; these come in ahead of it
.DEFAULT_GOAL := all

check-floorplan: $(BUILD)/3_place.def
	python3 scripts/check_floorplan.py --start $(BUILD)/2_floorplan.def $(BUILD)/3_place.def

# Layout, congestion and unit pictures of a stage, STAGE=3_place by default
STAGE ?= 3_place
pictures: $(BUILD)/$(STAGE).def
	@mkdir -p $(BUILD)/logs
	PICTURE_DEF=$< PICTURE_NAME=$(BUILD)/$(STAGE) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -exit scripts/picture.tcl > $(BUILD)/logs/$(STAGE)_pictures.log 2>&1

early-ci: $(BUILD)/3_place.def
	signoff run signoff/lcu.toml --early $< --out build/signoff/early

# Function checks, the testbench with its monitors in the simulator, the flow
# through placement, its equivalence with the RTL, the early sign-off on the
# placed design and the floorplan targets
CI_CHECKS ?= lock,design,bench,coverage,mutants

ci:
	signoff run signoff/lcu.toml --only $(CI_CHECKS) --out build/signoff/ci
	$(MAKE) sim
	$(MAKE) ci-flow
	$(MAKE) check-scan-en-hold SCAN_EN_STAGE=1_synth.v
	$(MAKE) check-floorplan
	python3 tests/test_check_floorplan.py
	$(MAKE) check-tests
	$(MAKE) check-reset
	$(MAKE) equiv
	$(MAKE) early-ci

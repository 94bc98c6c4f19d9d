# ------------------------------------------------------------------------------
# views.mk    Hand-off views of the routed block
# ------------------------------------------------------------------------------
# Included ahead of the Makefile's own variables, so rules here name their
# prerequisites under BUILD and use the stage lists only in recipes.

VIEWS        := $(BUILD)/views
VIEW_SDC     := $(BUILD)/views_sdc
VIEW_COMPARE := $(BUILD)/views_compare
VIEW_CORNERS := SS TT FF

VIEW_FILES := $(VIEWS)/lcu.gds $(VIEWS)/lcu.lef $(VIEWS)/lcu.v $(VIEWS)/lcu.spef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/lcu_$(corner).lib) \
  $(VIEWS)/lcu_func.sdc $(VIEWS)/lcu_shift.sdc

# Views that a chip team reads, committed under views/
COMMITTED_VIEWS := lcu.lef $(foreach corner,$(VIEW_CORNERS),lcu_$(corner).lib) \
  lcu_func.sdc lcu_shift.sdc

.PHONY: views views-commit views-compare
views: $(VIEW_FILES) $(VIEWS)/SHA256SUMS

$(BUILD)/hash/views: $(BUILD)/tech/tech.tcl FORCE
	$(call stamp,views,flow/views.tcl flow/views.mk $(SETUP) $(CONSTRAINTS),$(PNR_VERSION))

# ------------------------------------------------------------------------------
# Copies of the final stage
# ------------------------------------------------------------------------------

$(VIEWS)/lcu.gds: $(BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/lcu.v: $(BUILD)/6_final.v
	@mkdir -p $(VIEWS)
	cp $< $@

# The final stage writes one extraction, which every corner reads
$(VIEWS)/lcu.spef: $(BUILD)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $(BUILD)/6_final.spef $@

# ------------------------------------------------------------------------------
# Abstract and mode constraints
# ------------------------------------------------------------------------------

$(VIEWS)/lcu.lef: $(BUILD)/6_final.odb $(BUILD)/hash/views
	@mkdir -p $(BUILD)/logs
	VIEW=abstract $(PNR_RUN) flow/views.tcl > $(BUILD)/logs/views_abstract.log 2>&1 || (tail -20 $(BUILD)/logs/views_abstract.log; exit 1)

# The mode constraints go to the chip team on their own, so they must hold
# plain values and source no file, such as the port budget helper.
$(VIEWS)/lcu_%.sdc: $(BUILD)/6_final.odb $(BUILD)/hash/views
	@mkdir -p $(BUILD)/logs
	VIEW=$* $(PNR_RUN) flow/views.tcl > $(BUILD)/logs/views_$*.log 2>&1 || (tail -20 $(BUILD)/logs/views_$*.log; exit 1)
	@if grep -n '^[[:space:]]*source[[:space:]]\|mean_arrival\|/opt/\|constraints/' $@; then \
	  echo "$@: the view must stand alone"; exit 1; fi

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

# The models take the functional constraints without the input driving cell,
# which the parent's netlist supplies. The copies source each other in place
# of the originals, and no driving cell or original may remain.
$(VIEW_SDC)/lcu_func.sdc $(VIEW_SDC)/lcu_common.sdc &: $(BUILD)/hash/views
	@mkdir -p $(VIEW_SDC)
	for name in lcu_func lcu_common; do \
	  sed -e '/^[[:space:]]*set_driving_cell[[:space:]]/d' \
	      -e 's|^\([[:space:]]*source[[:space:]]\{1,\}\)constraints/|\1$(VIEW_SDC)/|' \
	      constraints/$$name.sdc > $(VIEW_SDC)/$$name.sdc || exit 1; \
	done
	! grep -n '^[^#]*\(set_driving_cell\|constraints/\)' $(VIEW_SDC)/lcu_func.sdc $(VIEW_SDC)/lcu_common.sdc

$(VIEWS)/lcu_%.lib: $(BUILD)/6_final.odb $(BUILD)/hash/views $(VIEW_SDC)/lcu_func.sdc
	@mkdir -p $(BUILD)/logs
	VIEW=$* SDC=$(VIEW_SDC)/lcu_func.sdc $(PNR_RUN) flow/views.tcl > $(BUILD)/logs/views_$*.log 2>&1 || (tail -20 $(BUILD)/logs/views_$*.log; exit 1)

# ------------------------------------------------------------------------------
# Checksums and committed copies
# ------------------------------------------------------------------------------

$(VIEWS)/SHA256SUMS: $(VIEW_FILES)
	cd $(VIEWS) && sha256sum $(notdir $(VIEW_FILES)) > SHA256SUMS

# Netlist, GDS and SPEF stay in the build. The copies keep the label that
# the build wrote, so that a rebuild compares equal with them.
views-commit: $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS))
	@mkdir -p views
	cp $^ views/

# ------------------------------------------------------------------------------
# Models against the block
# ------------------------------------------------------------------------------

$(BUILD)/hash/views-compare: $(BUILD)/hash/views FORCE
	$(call stamp,views-compare,$(BUILD)/hash/views scripts/compare_views.py,)

$(VIEW_COMPARE)/ports_%.rpt $(VIEW_COMPARE)/underated_%.rpt: $(BUILD)/6_final.odb $(BUILD)/hash/views $(VIEW_SDC)/lcu_func.sdc
	@mkdir -p $(BUILD)/logs
	VIEW=$*_ports SDC=$(VIEW_SDC)/lcu_func.sdc $(PNR_RUN) flow/views.tcl > $(BUILD)/logs/views_$*_ports.log 2>&1 || (tail -20 $(BUILD)/logs/views_$*_ports.log; exit 1)

$(VIEWS)/compare.rst: $(BUILD)/hash/views-compare \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/lcu_$(corner).lib $(VIEW_COMPARE)/ports_$(corner).rpt)
	python3 scripts/compare_views.py --layout $(BUILD)/6_final.odb --out $@ \
	  $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(VIEWS)/lcu_$(corner).lib \
	    $(VIEW_COMPARE)/ports_$(corner).rpt $(VIEW_COMPARE)/underated_$(corner).rpt)

views-compare: $(VIEWS)/compare.rst
	@cat $<

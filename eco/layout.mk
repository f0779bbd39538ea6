# RELEASE 1.1 LAYOUT
# The ECO stage starts from release 1.0's finished database in build/flow, and writes its own in
# build/eco/flow. The release's finish, GDS and views stages then run on it unchanged, through a
# second make with FLOW_DIR pointing there and the ECO stage in place of the release's.
ECO_DIR := build/eco/flow
RELEASE_DIR := build/flow
RELEASE_FINISH_STAMP := $(RELEASE_DIR)/stamps/finish.$(FINISH_HASH)
ECO_SOURCE_RTL := build/eco/src/rtl

ECO_SYNTH_HASH := $(shell { $(call settings,SYNTHESIS); echo $(RTL_FILES); cat flow/synth.tcl $(RTL_FILES) eco/rtl.patch; } | $(digest))
LINE_COUNT_HASH := $(shell { echo $(FINISH_HASH); $(call settings,ECO); cat flow/line_count_eco.tcl eco/rtl.patch; } | $(digest))
ECO_SYNTH_STAMP := $(ECO_DIR)/stamps/synth.$(ECO_SYNTH_HASH)
LINE_COUNT_STAMP := $(ECO_DIR)/stamps/line_count.$(LINE_COUNT_HASH)
# In the second make the stages up to routing are the release's own, so that none of them runs on
# build/eco/flow, and the ECO stage is this one.
ECO_MAKE := $(MAKE) --no-print-directory FLOW_DIR=$(ECO_DIR) ECO_STAMP=$(LINE_COUNT_STAMP) \
    SYNTH_STAMP=$(RELEASE_DIR)/stamps/synth.$(SYNTH_HASH) FLOORPLAN_STAMP=$(RELEASE_DIR)/stamps/floorplan.$(FLOORPLAN_HASH) \
    PLACE_STAMP=$(RELEASE_DIR)/stamps/place.$(PLACE_HASH) CTS_STAMP=$(RELEASE_DIR)/stamps/cts.$(CTS_HASH) \
    ROUTE_STAMP=$(RELEASE_DIR)/stamps/route.$(ROUTE_HASH)

.PHONY: eco-synth eco-layout eco-finish eco-gds eco-views
eco-synth: $(ECO_SYNTH_STAMP)
eco-layout: $(LINE_COUNT_STAMP)

# Synthesis of the patched RTL, the reference of the ECO configuration's equivalence check.
$(ECO_SYNTH_STAMP): | eco-source
	@rm -f $(ECO_DIR)/stamps/synth.*
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/stamps
	FLOW_DIR=$(ECO_DIR) RTL_FILES="$(patsubst rtl/%,$(ECO_SOURCE_RTL)/%,$(RTL_FILES))" $(YOSYS) -c flow/synth.tcl \
	    > $(ECO_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(ECO_DIR)/logs/1_synth.log; exit 1; }
	@touch $@

# The gate-level change on release 1.0's finished database, its time and peak memory kept beside it.
# The second make has the release's rule for this stamp, which it finds made.
ifneq ($(ECO_STAMP),$(LINE_COUNT_STAMP))
$(LINE_COUNT_STAMP): | $(RELEASE_FINISH_STAMP)
	@rm -f $(ECO_DIR)/stamps/line_count.* $(ECO_DIR)/stamps/finish.* $(ECO_DIR)/stamps/gds.* $(ECO_DIR)/stamps/views.*
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/stamps $(ECO_DIR)/reports
	FLOW_DIR=$(ECO_DIR) START_ODB=$(RELEASE_DIR)/6_final.odb START_SPEF=$(RELEASE_DIR)/6_final.spef \
	    START_CHAINS=$(RELEASE_DIR)/scan_chains.txt /usr/bin/time -v -o $(ECO_DIR)/reports/line_count_resources.txt \
	    $(OPENROAD) flow/line_count_eco.tcl > $(ECO_DIR)/logs/5_line_count.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/5_line_count.log; exit 1; }
	FLOW_DIR=$(ECO_DIR) STAGE=line_count ODB_FILE=$(ECO_DIR)/5_eco.odb SPEF_FILE=$(ECO_DIR)/5_eco.spef \
	    MODE_SDC=constraints/shift.sdc $(OPENROAD) flow/report.tcl > $(ECO_DIR)/logs/5_line_count_shift.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/5_line_count_shift.log; exit 1; }
	@grep -E 'Elapsed|Maximum resident' $(ECO_DIR)/reports/line_count_resources.txt
	@touch $@
endif

eco-finish eco-gds eco-views: eco-%: $(LINE_COUNT_STAMP)
	@$(ECO_MAKE) $*

# CLOCK LATENCY
# Every register clock pin of release 1.0 and of release 1.1, and the change between them.
.PHONY: eco-latency
eco-latency: eco-finish
	FLOW_DIR=$(ECO_DIR) ODB_FILE=$(RELEASE_DIR)/6_final.odb SPEF_FILE=$(RELEASE_DIR)/6_final.spef \
	    OUT_FILE=$(ECO_DIR)/reports/clock_latency_release.txt $(OPENROAD) flow/clock_latency.tcl > $(ECO_DIR)/logs/latency_release.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/latency_release.log; exit 1; }
	FLOW_DIR=$(ECO_DIR) ODB_FILE=$(ECO_DIR)/6_final.odb SPEF_FILE=$(ECO_DIR)/6_final.spef \
	    OUT_FILE=$(ECO_DIR)/reports/clock_latency_eco.txt $(OPENROAD) flow/clock_latency.tcl > $(ECO_DIR)/logs/latency_eco.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/latency_eco.log; exit 1; }
	python3 scripts/latency_change.py $(ECO_DIR)/reports/clock_latency_release.txt $(ECO_DIR)/reports/clock_latency_eco.txt \
	    | tee $(ECO_DIR)/reports/line_count_latency.txt; exit $${PIPESTATUS[0]}

# Checksums of the 1.1 hand-off set, and the signal nets and free tracks over the keep-out.
.PHONY: eco-checksums eco-keepout-tracks
eco-checksums eco-keepout-tracks: eco-%: $(LINE_COUNT_STAMP)
	@$(ECO_MAKE) $*

# OWN CHECKS ON THE ECO DATABASE
# The release's own checks, each run by a second make on build/eco/flow.
ECO_LAYOUT_CHECKS := scan-sim check-final check-keepout-gds check-hold-margin check-abstract \
    check-final-damaged check-keepout-gds-damaged check-hold-margin-damaged check-abstract-damaged
.PHONY: $(addprefix eco-,$(ECO_LAYOUT_CHECKS))
$(addprefix eco-,$(ECO_LAYOUT_CHECKS)): eco-%: $(LINE_COUNT_STAMP)
	@$(ECO_MAKE) $*

# PICTURE
# The layout of release 1.1 with the cells that the ECO added drawn on top.
.PHONY: eco-picture
eco-picture: eco-finish
	FLOW_DIR=$(ECO_DIR) $(OPENROAD) flow/picture_data.tcl > $(ECO_DIR)/logs/picture.log 2>&1 || { tail -20 $(ECO_DIR)/logs/picture.log; exit 1; }
	$(PYTHON_EXE) flow/layout_picture.py --data $(ECO_DIR)/reports/picture_data.txt --def $(ECO_DIR)/6_final.def \
	    --lef $(call kit_value,kit_lefs) --layout $(ECO_DIR)/reports/layout.png --units $(ECO_DIR)/reports/layout_units.png \
	    --mark 'line_count' --mark-label 'cells added by the ECO' --marked $(ECO_DIR)/reports/layout_eco.png \
	    >> $(ECO_DIR)/logs/picture.log 2>&1 || { tail -20 $(ECO_DIR)/logs/picture.log; exit 1; }
	@grep -i 'match' $(ECO_DIR)/logs/picture.log || true

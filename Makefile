SHELL := /bin/bash

FLOW_DIR ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILE ?= constraints/func.sdc
OPENROAD ?= openroad -exit -no_init
YOSYS ?= yosys

export FLOW_DIR RTL_FILES SDC_FILE

LOG_DIR := $(FLOW_DIR)/logs
STAMP_DIR := $(FLOW_DIR)/stamps

# STAGE HASHES
# A stage is redone when the content of its inputs or settings changes, never on dates alone.
settings = awk '/^\# [A-Z]+$$/ { section = $$2 } section == "KIT" || section == "$(1)"' flow/settings.tcl
digest = sha256sum | cut -c1-16

SYNTH_HASH := $(shell { $(call settings,SYNTHESIS); echo $(RTL_FILES); cat flow/synth.tcl $(RTL_FILES); } | $(digest))
FLOORPLAN_HASH := $(shell { echo $(SYNTH_HASH); $(call settings,FLOORPLAN); cat flow/load.tcl flow/floorplan.tcl $(SDC_FILE); } | $(digest))
PLACE_HASH := $(shell { echo $(FLOORPLAN_HASH); $(call settings,PLACEMENT); cat flow/place.tcl flow/scan.tcl; } | $(digest))

SYNTH_STAMP := $(STAMP_DIR)/synth.$(SYNTH_HASH)
FLOORPLAN_STAMP := $(STAMP_DIR)/floorplan.$(FLOORPLAN_HASH)
PLACE_STAMP := $(STAMP_DIR)/place.$(PLACE_HASH)

.PHONY: synth floorplan place check-floorplan check-floorplan-damaged clean

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
place: $(PLACE_STAMP)

# STAGES
$(SYNTH_STAMP):
	@rm -f $(STAMP_DIR)/synth.* $(STAMP_DIR)/floorplan.* $(STAMP_DIR)/place.*
	@mkdir -p $(LOG_DIR) $(STAMP_DIR)
	$(YOSYS) -c flow/synth.tcl > $(LOG_DIR)/1_synth.log 2>&1 || { tail -20 $(LOG_DIR)/1_synth.log; exit 1; }
	@touch $@

$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	@rm -f $(STAMP_DIR)/floorplan.* $(STAMP_DIR)/place.*
	$(OPENROAD) flow/floorplan.tcl > $(LOG_DIR)/2_floorplan.log 2>&1 || { tail -20 $(LOG_DIR)/2_floorplan.log; exit 1; }
	@touch $@

$(PLACE_STAMP): | $(FLOORPLAN_STAMP)
	@rm -f $(STAMP_DIR)/place.*
	$(OPENROAD) flow/place.tcl > $(LOG_DIR)/3_place.log 2>&1 || { tail -20 $(LOG_DIR)/3_place.log; exit 1; }
	@touch $@

# BACK-END STAGES
CTS_HASH := $(shell { echo $(PLACE_HASH); $(call settings,CTS); cat flow/corners.tcl flow/cts.tcl flow/report.tcl constraints/shift.sdc; } | $(digest))
GLOBAL_ROUTE_HASH := $(shell { echo $(CTS_HASH); $(call settings,ROUTING); cat flow/global_route.tcl flow/keepout.tcl; } | $(digest))
ROUTE_HASH := $(shell { echo $(GLOBAL_ROUTE_HASH); $(call settings,ROUTING); $(call settings,ROUTER); cat flow/detail_route.tcl flow/short_edges.tcl; } | $(digest))
# ECO=skip passes the routed database on unchanged, for a sign-off of the routing stage's result when the
# ECO stage cannot finish; its hash differs, so a later build with the ECO redoes every stage after it.
ECO ?= run
ECO_HASH := $(shell { echo $(ROUTE_HASH) $(ECO); $(call settings,ECO); cat flow/eco.tcl; } | $(digest))
FINISH_HASH := $(shell { echo $(ECO_HASH); $(call settings,FINISH); cat flow/finish.tcl flow/final_timing.tcl flow/macro_liberty.py; } | $(digest))
GDS_HASH := $(shell { echo $(FINISH_HASH); cat flow/gds.py; } | $(digest))

CTS_STAMP := $(STAMP_DIR)/cts.$(CTS_HASH)
GLOBAL_ROUTE_STAMP := $(STAMP_DIR)/groute.$(GLOBAL_ROUTE_HASH)
ROUTE_STAMP := $(STAMP_DIR)/route.$(ROUTE_HASH)
ECO_STAMP := $(STAMP_DIR)/eco.$(ECO_HASH)
FINISH_STAMP := $(STAMP_DIR)/finish.$(FINISH_HASH)
GDS_STAMP := $(STAMP_DIR)/gds.$(GDS_HASH)

.PHONY: cts groute route eco finish gds

cts: $(CTS_STAMP)
groute: $(GLOBAL_ROUTE_STAMP)
route: $(ROUTE_STAMP)
eco: $(ECO_STAMP)
finish: $(FINISH_STAMP)
gds: $(GDS_STAMP)

PYTHON_EXE ?= python3
kit_value = $(shell echo 'source flow/settings.tcl; puts [$(1)]' | tclsh)
MACRO_LIBS = $(foreach master,$(call kit_value,set macro_masters),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(master).lib)

# Timing in shift mode, in a session of its own: $(1) stage, $(2) database, $(3) parasitics (empty: estimated).
define shift_report
STAGE=$(1) ODB_FILE=$(2) SPEF_FILE=$(3) MODE_SDC=constraints/shift.sdc $(OPENROAD) flow/report.tcl > $(LOG_DIR)/$(1)_shift.log 2>&1 \
    || { tail -20 $(LOG_DIR)/$(1)_shift.log; exit 1; }
endef

$(CTS_STAMP): | $(PLACE_STAMP)
	@rm -f $(STAMP_DIR)/cts.* $(STAMP_DIR)/groute.* $(STAMP_DIR)/route.* $(STAMP_DIR)/eco.* $(STAMP_DIR)/finish.* $(STAMP_DIR)/gds.* $(STAMP_DIR)/views.*
	$(OPENROAD) flow/cts.tcl > $(LOG_DIR)/4_cts.log 2>&1 || { tail -20 $(LOG_DIR)/4_cts.log; exit 1; }
	$(call shift_report,cts,$(FLOW_DIR)/4_cts.odb,)
	@touch $@

$(GLOBAL_ROUTE_STAMP): | $(CTS_STAMP)
	@rm -f $(STAMP_DIR)/groute.* $(STAMP_DIR)/route.* $(STAMP_DIR)/eco.* $(STAMP_DIR)/finish.* $(STAMP_DIR)/gds.* $(STAMP_DIR)/views.*
	$(OPENROAD) flow/global_route.tcl > $(LOG_DIR)/5_1_global_route.log 2>&1 || { tail -20 $(LOG_DIR)/5_1_global_route.log; exit 1; }
	@touch $@

$(ROUTE_STAMP): | $(GLOBAL_ROUTE_STAMP)
	@rm -f $(STAMP_DIR)/route.* $(STAMP_DIR)/eco.* $(STAMP_DIR)/finish.* $(STAMP_DIR)/gds.* $(STAMP_DIR)/views.*
	$(OPENROAD) flow/detail_route.tcl > $(LOG_DIR)/5_route.log 2>&1 || { tail -20 $(LOG_DIR)/5_route.log; exit 1; }
	$(call shift_report,route,$(FLOW_DIR)/5_route.odb,$(FLOW_DIR)/5_route.spef)
	@touch $@

$(ECO_STAMP): | $(ROUTE_STAMP)
	@rm -f $(STAMP_DIR)/eco.* $(STAMP_DIR)/finish.* $(STAMP_DIR)/gds.* $(STAMP_DIR)/views.*
ifeq ($(ECO),skip)
	@echo "ECO=skip: the routed database goes on to the finish stage unchanged"
	cp $(FLOW_DIR)/5_route.odb $(FLOW_DIR)/5_eco.odb
	cp $(FLOW_DIR)/5_route.def $(FLOW_DIR)/5_eco.def
	cp $(FLOW_DIR)/5_route.spef $(FLOW_DIR)/5_eco.spef
else
	$(OPENROAD) flow/eco.tcl > $(LOG_DIR)/5_eco.log 2>&1 || { tail -20 $(LOG_DIR)/5_eco.log; exit 1; }
	$(call shift_report,eco,$(FLOW_DIR)/5_eco.odb,$(FLOW_DIR)/5_eco.spef)
endif
	@touch $@

$(FINISH_STAMP): | $(ECO_STAMP)
	@rm -f $(STAMP_DIR)/finish.* $(STAMP_DIR)/gds.* $(STAMP_DIR)/views.*
	$(OPENROAD) flow/finish.tcl > $(LOG_DIR)/6_finish.log 2>&1 || { tail -20 $(LOG_DIR)/6_finish.log; exit 1; }
	@for mode in func shift; do \
	    MODE_SDC=constraints/$$mode.sdc $(OPENROAD) flow/final_timing.tcl > $(LOG_DIR)/6_timing_$$mode.log 2>&1 \
	        || { tail -20 $(LOG_DIR)/6_timing_$$mode.log; exit 1; }; \
	done
	python3 flow/macro_liberty.py --out $(FLOW_DIR)/lib $(MACRO_LIBS)
	@touch $@

$(GDS_STAMP): | $(FINISH_STAMP)
	@rm -f $(STAMP_DIR)/gds.* $(STAMP_DIR)/views.*
	$(PYTHON_EXE) flow/gds.py --def $(FLOW_DIR)/6_final.def --top $(call kit_value,set design) \
	    --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --lef $(call kit_value,kit_lefs) \
	    --gds $(call kit_value,set cell_layouts) --allow-empty '$(call kit_value,set gds_allow_empty)' \
	    --out $(FLOW_DIR)/6_final.gds --picture $(FLOW_DIR)/reports/final.png \
	    --layer-properties $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp > $(LOG_DIR)/6_gds.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/6_gds.log; exit 1; }
	@touch $@

# HAND-OFF VIEWS
# GDS, abstract, netlist, parasitics and the scan chain description, and for each mode its hand-off
# constraints and one timing view a corner (SS and FF), each written in a session of its own. The committed
# copies in views/ of the abstract, the timing views and the scan chain description are compared with these
# by the sign-off's rebuilt check.
VIEW_DIR := $(FLOW_DIR)/views
VIEW_MODES := func shift
VIEWS_HASH := $(shell { echo $(FINISH_HASH); cat flow/views.tcl; } | $(digest))
VIEWS_STAMP := $(STAMP_DIR)/views.$(VIEWS_HASH)
.PHONY: views
views: $(VIEWS_STAMP)

$(VIEWS_STAMP): | $(GDS_STAMP)
	@rm -f $(STAMP_DIR)/views.*
	rm -rf $(VIEW_DIR)
	VIEW_DIR=$(VIEW_DIR) VIEW=lef $(OPENROAD) flow/views.tcl > $(LOG_DIR)/7_views_lef.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/7_views_lef.log; exit 1; }
	@for mode in $(VIEW_MODES); do \
	    for view in sdc slow fast; do \
	        log=$(LOG_DIR)/7_views_$${mode}_$$view.log; \
	        VIEW_DIR=$(VIEW_DIR) VIEW=$$view SDC_FILE=constraints/$$mode.sdc $(OPENROAD) flow/views.tcl > $$log 2>&1 \
	            || { tail -20 $$log; exit 1; }; \
	    done; \
	done
	cp $(FLOW_DIR)/scan_chains.txt $(VIEW_DIR)/$(call kit_value,set design).scan
	cp $(FLOW_DIR)/6_final.gds $(VIEW_DIR)/$(call kit_value,set design).gds
	cp $(FLOW_DIR)/6_final.v $(VIEW_DIR)/$(call kit_value,set design).v
	# The hand-off parasitics lose the writer's date, so that a rebuild of one layout gives one checksum.
	sed 's/^\*DATE .*/*DATE ""/' $(FLOW_DIR)/6_final.spef > $(VIEW_DIR)/$(call kit_value,set design).spef
	@touch $@

# The release notes list these checksums of the hand-off set.
.PHONY: checksums
checksums: | $(VIEWS_STAMP)
	cd $(VIEW_DIR) && sha256sum $$(ls | sort)

# ABSTRACT CHECK
# Pins and obstructions of the abstract against the keep-out box: open on the implant layers, M1 to M5 and
# the vias among them, obstructed on M6 and M7. The damaged copy has one M3 obstruction at the keep-out's
# centre and must fail.
ABSTRACT_FILE = $(VIEW_DIR)/$(call kit_value,set design).lef
ABSTRACT_ARGS = $(call kit_value,set tech_lef) $(call kit_value,set design) $(call kit_value,set keepout_size) \
    $(call kit_value,set keepout_center) $(call kit_value,lindex [set signal_layers] 1) $(call kit_value,set keepout_layers)
.PHONY: check-abstract check-abstract-damaged
check-abstract: | $(VIEWS_STAMP)
	$(PYTHON_EXE) scripts/check_abstract.py $(ABSTRACT_FILE) $(ABSTRACT_ARGS)

check-abstract-damaged: | $(VIEWS_STAMP)
	@mkdir -p $(DAMAGE_DIR)
	@cp $(ABSTRACT_FILE) $(DAMAGE_DIR)/abstract.lef
	@scripts/damage_file.sh abstract $(DAMAGE_DIR)/abstract.lef
	@$(PYTHON_EXE) scripts/check_abstract.py $(DAMAGE_DIR)/abstract.lef $(ABSTRACT_ARGS) > $(DAMAGE_DIR)/abstract.check 2>&1; \
	    status=$$?; \
	    grep -E '^FAIL' $(DAMAGE_DIR)/abstract.check; \
	    if [ $$status -eq 0 ]; then echo "damage abstract: the check passed a damaged abstract"; exit 1; fi; \
	    [ "$$(grep -c '^FAIL' $(DAMAGE_DIR)/abstract.check)" -eq 1 ] && grep -q '^FAIL M3: 1 shapes in the keep-out' $(DAMAGE_DIR)/abstract.check \
	        || { echo "damage abstract: the check failed for another reason"; exit 1; }; \
	    echo "damage abstract: caught"

# KEEP-OUT ON THE GDS
# Every M1 to M5 and V1 to V4 shape of the streamed layout, the router's patches included, against the
# keep-out box; the damaged copy has one M3 box at the keep-out's centre and must fail.
KEEPOUT_ARGS = $(call kit_value,set design) $(call kit_value,set die_width) $(call kit_value,set die_height) \
    $(call kit_value,set keepout_size) $(call kit_value,set keepout_center)
.PHONY: check-keepout-gds check-keepout-gds-damaged
check-keepout-gds: | $(GDS_STAMP)
	$(PYTHON_EXE) scripts/check_keepout_gds.py $(FLOW_DIR)/6_final.gds $(KEEPOUT_ARGS)

check-keepout-gds-damaged: | $(GDS_STAMP)
	@mkdir -p $(DAMAGE_DIR)
	@set -- $(KEEPOUT_ARGS); \
	    $(PYTHON_EXE) scripts/damage_gds.py $(FLOW_DIR)/6_final.gds $$1 $$(awk "BEGIN { print $$2 * $$5 }") $$(awk "BEGIN { print $$3 * $$6 }") \
	        $(DAMAGE_DIR)/keepout.gds > $(DAMAGE_DIR)/keepout.log 2>&1 || { cat $(DAMAGE_DIR)/keepout.log; exit 1; }
	@$(PYTHON_EXE) scripts/check_keepout_gds.py $(DAMAGE_DIR)/keepout.gds $(KEEPOUT_ARGS) > $(DAMAGE_DIR)/keepout.check 2>&1; \
	    status=$$?; \
	    grep -E '^(M3|KEEPOUT)' $(DAMAGE_DIR)/keepout.check; \
	    if [ $$status -eq 0 ]; then echo "damage keepout: the check passed a damaged GDS"; exit 1; fi; \
	    grep -q '^M3: 1 shapes in the keep-out' $(DAMAGE_DIR)/keepout.check \
	        || { echo "damage keepout: the check failed for another reason"; exit 1; }; \
	    echo "damage keepout: caught"

# SPACING AT SHORT EDGES
# The kit's rules S.1 to S.5 on M1 to M3 (signoff/decks/short_edges.drc) measured on the whole streamed
# layout; the sign-off's drc check runs the same deck. The case layout of tests/cases/short_edges.py must
# give exactly the markers that tests/cases/short_edges.expected lists, and the damaged copy of the
# layout has one M2 tip 22 nm from a side, at the keep-out's centre, and must fail with one M2.S.2
# marker (the layout itself has none of that rule).
SHORT_EDGES_DECK := signoff/decks/short_edges.drc
SHORT_EDGES_DIR := $(FLOW_DIR)/short_edges
short_edges = rm -f $(3); klayout -b -r $(SHORT_EDGES_DECK) -rd input=$(abspath $(1)) -rd top_cell=$(2) -rd report=$(abspath $(3)) > $(3).log 2>&1 \
    || { tail -20 $(3).log; exit 1; }
.PHONY: check-short-edges check-short-edges-cases check-short-edges-damaged
check-short-edges: | $(GDS_STAMP)
	@mkdir -p $(SHORT_EDGES_DIR)
	@$(call short_edges,$(FLOW_DIR)/6_final.gds,$(call kit_value,set design),$(SHORT_EDGES_DIR)/final.lyrdb)
	python3 scripts/drc_markers.py $(SHORT_EDGES_DIR)/final.lyrdb

check-short-edges-cases:
	@mkdir -p $(SHORT_EDGES_DIR)
	$(PYTHON_EXE) tests/cases/short_edges.py $(SHORT_EDGES_DIR)/cases.gds
	@$(call short_edges,$(SHORT_EDGES_DIR)/cases.gds,short_edges,$(SHORT_EDGES_DIR)/cases.lyrdb)
	python3 scripts/drc_markers.py $(SHORT_EDGES_DIR)/cases.lyrdb --expect tests/cases/short_edges.expected

check-short-edges-damaged: | $(GDS_STAMP)
	@mkdir -p $(DAMAGE_DIR) $(SHORT_EDGES_DIR)
	@set -- $(KEEPOUT_ARGS); \
	    $(PYTHON_EXE) scripts/damage_gds.py $(FLOW_DIR)/6_final.gds $$1 $$(awk "BEGIN { print $$2 * $$5 }") $$(awk "BEGIN { print $$3 * $$6 }") \
	        $(DAMAGE_DIR)/short_edges.gds short_edge > $(DAMAGE_DIR)/short_edges.log 2>&1 || { cat $(DAMAGE_DIR)/short_edges.log; exit 1; }
	@$(call short_edges,$(DAMAGE_DIR)/short_edges.gds,$(call kit_value,set design),$(SHORT_EDGES_DIR)/damaged.lyrdb)
	@python3 scripts/drc_markers.py $(SHORT_EDGES_DIR)/damaged.lyrdb > $(DAMAGE_DIR)/short_edges.check 2>&1; \
	    status=$$?; \
	    grep -E '^(M2.S.2|DRC MARKERS)' $(DAMAGE_DIR)/short_edges.check; \
	    if [ $$status -eq 0 ]; then echo "damage short edges: the check passed a damaged GDS"; exit 1; fi; \
	    grep -q '^M2.S.2: 1, first at' $(DAMAGE_DIR)/short_edges.check \
	        || { echo "damage short edges: the check failed for another reason"; exit 1; }; \
	    echo "damage short edges: caught"

# KIT DECK ON EVERY WINDOW
# The sign-off's drc check runs the kit's deck on a sample of the die's 10 um windows. This check runs the
# same deck on every window, each clipped flat with a 1 um halo, and counts no marker of a rule that the
# flow's stock gcd design breaks too (signoff/decks/kit_stock_rules.txt, written by scripts/kit_stock_rules.sh).
# The damaged copy has one M5 box 48 nm wide, twice the minimum width, in the middle of the window that
# holds the keep-out's centre, and must fail with M5.W.3 markers at that box. It runs only the nine windows
# around the box.
KIT_DECK_DIR := $(FLOW_DIR)/kit_deck
KIT_DECK_WINDOW := 10
KIT_DECK_ARGS = --jobs 6 --window $(KIT_DECK_WINDOW) --halo 1.0 --stock signoff/decks/kit_stock_rules.txt

# One M5 box in the middle of the window that holds a point: GDS, top cell, x, y, window size, copy.
define kit_deck_damage
import math
import sys
import klayout.db as db
gds, top_name, x, y, window, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4]), float(sys.argv[5]), sys.argv[6]
layout = db.Layout()
layout.read(gds)
top = layout.cell(top_name)
die = top.dbbox()
x = die.left + (math.floor((x - die.left) / window) + 0.5) * window
y = die.bottom + (math.floor((y - die.bottom) / window) + 0.5) * window
top.shapes(layout.layer(50, 0)).insert(db.DBox(x - 0.024, y - 0.1, x + 0.024, y + 0.1))
layout.write(out)
print(f"added an M5 box of 48 x 200 nm at ({x:.3f}, {y:.3f}) um in {out}")
endef
export kit_deck_damage

.PHONY: check-kit-deck check-kit-deck-damaged
check-kit-deck: | $(GDS_STAMP)
	$(PYTHON_EXE) scripts/kit_deck_windows.py $(FLOW_DIR)/6_final.gds $(call kit_value,set design) $(KIT_DECK_DIR) $(KIT_DECK_ARGS)

check-kit-deck-damaged: | $(GDS_STAMP)
	@mkdir -p $(DAMAGE_DIR)
	@set -- $(KEEPOUT_ARGS); \
	    $(PYTHON_EXE) -c "$$kit_deck_damage" $(FLOW_DIR)/6_final.gds $$1 $$(awk "BEGIN { print $$2 * $$5 }") $$(awk "BEGIN { print $$3 * $$6 }") \
	        $(KIT_DECK_WINDOW) $(DAMAGE_DIR)/kit_deck.gds > $(DAMAGE_DIR)/kit_deck.log 2>&1 || { cat $(DAMAGE_DIR)/kit_deck.log; exit 1; }
	@set -- $(KEEPOUT_ARGS); \
	    box=$$(sed -n 's/^added an M5 box .* at (\([-0-9.]*\), \([-0-9.]*\)).*/\1 \2/p' $(DAMAGE_DIR)/kit_deck.log); \
	    $(PYTHON_EXE) scripts/kit_deck_windows.py $(DAMAGE_DIR)/kit_deck.gds $$1 $(KIT_DECK_DIR)/damaged $(KIT_DECK_ARGS) --near $$box \
	        > $(DAMAGE_DIR)/kit_deck.check 2>&1; \
	    status=$$?; \
	    grep -E '^(M5.W.3|KIT DECK WINDOWS)' $(DAMAGE_DIR)/kit_deck.check; \
	    if [ $$status -eq 0 ]; then echo "damage kit deck: the check passed a damaged GDS"; exit 1; fi; \
	    box_x=$$(sed -n 's/^added an M5 box .* at (\([-0-9.]*\), .*/\1/p' $(DAMAGE_DIR)/kit_deck.log); \
	    grep -qE '^KIT DECK WINDOWS FAIL [0-9]+ markers in [0-9]+ rules, 0 of [0-9]+ windows not run$$' $(DAMAGE_DIR)/kit_deck.check \
	        && grep -q "^M5.W.3 at ($$box_x, " $(KIT_DECK_DIR)/damaged/summary.txt \
	        || { echo "damage kit deck: the check failed for another reason"; exit 1; }; \
	    echo "damage kit deck: caught"

# LAYOUT PICTURE
# Two pictures of the finished database: the routing with macros and keep-out (runs/layout.png is a copy
# of it for the recorded run), and the cells coloured by unit.
.PHONY: picture
picture: | $(FINISH_STAMP)
	$(OPENROAD) flow/picture_data.tcl > $(LOG_DIR)/picture.log 2>&1 || { tail -20 $(LOG_DIR)/picture.log; exit 1; }
	$(PYTHON_EXE) flow/layout_picture.py --data $(FLOW_DIR)/reports/picture_data.txt --def $(FLOW_DIR)/6_final.def \
	    --lef $(call kit_value,kit_lefs) --layout $(FLOW_DIR)/reports/layout.png --units $(FLOW_DIR)/reports/layout_units.png \
	    >> $(LOG_DIR)/picture.log 2>&1 || { tail -20 $(LOG_DIR)/picture.log; exit 1; }

# FLOORPLAN CHECK
check-floorplan: | $(PLACE_STAMP)
	ODB_FILE=$(FLOW_DIR)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|PASSED|FAILED)' ; \
	    exit $${PIPESTATUS[0]}

# The check must fail on a damaged copy: a line buffer moved into the keep-out, and a pin moved to the wrong edge.
DAMAGE_DIR := $(FLOW_DIR)/damaged
check-floorplan-damaged: | $(PLACE_STAMP)
	@mkdir -p $(DAMAGE_DIR)
	@for damage in macro pin; do \
	    ODB_FILE=$(FLOW_DIR)/3_place.odb DAMAGE=$$damage OUT_FILE=$(DAMAGE_DIR)/$$damage.odb \
	        $(OPENROAD) scripts/damage_floorplan.tcl > $(DAMAGE_DIR)/$$damage.log 2>&1 || { echo "damage $$damage: script failed"; exit 1; }; \
	    ODB_FILE=$(DAMAGE_DIR)/$$damage.odb $(OPENROAD) scripts/check_floorplan.tcl > $(DAMAGE_DIR)/$$damage.check 2>&1; \
	    status=$$?; \
	    grep -E '^FAIL' $(DAMAGE_DIR)/$$damage.check; \
	    if [ $$status -eq 0 ]; then echo "damage $$damage: the check passed a damaged floorplan"; exit 1; fi; \
	    grep -qE "^FAIL $$(case $$damage in macro) echo 'line buffer LB';; pin) echo 'pin edges';; esac)" $(DAMAGE_DIR)/$$damage.check \
	        || { echo "damage $$damage: the check failed for another reason"; exit 1; }; \
	    echo "damage $$damage: caught"; \
	done

clean:
	rm -rf $(FLOW_DIR)

# CHECKS RUN BY CI
SIGNOFF ?= signoff run signoff/mariner_trr.toml -j 8
.PHONY: vectors bench macro-libs early ci

vectors:
	python3 model/gen_cases.py --check
	python3 -m unittest model/test_model.py

bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# Sign-off reads the macros' Liberty from these copies without internal power (DR-17).
macro-libs:
	python3 flow/macro_liberty.py --out $(FLOW_DIR)/lib $(MACRO_LIBS)

early: macro-libs | $(PLACE_STAMP)
	$(SIGNOFF) --early $(FLOW_DIR)/3_place.odb --out build/signoff/early

ci: vectors macro-libs xcheck bench check-short-edges-cases place check-floorplan check-floorplan-damaged early

# OWN CHECKS
.PHONY: xcheck scan-sim own-checks-damaged xcheck-damaged scan-sim-damaged

xcheck:
	scripts/xcheck.sh rtl build/xcheck

# Through every chain of the finished block, whose hold buffers and repairs lie on the chains, then a scan
# unload after a functional reset against the configuration registers' reset values.
scan-sim: | $(FINISH_STAMP)
	scripts/scan_shift.sh $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/scan_chains.txt build/scan-sim tests/cases/scan_reset_values.txt

own-checks-damaged: xcheck-damaged scan-sim-damaged

# The four-state run must fail on a copy of the RTL without the zero-forcing of
# unwritten line buffers, on one whose output slice has lost its reset, and on one
# whose line count has lost its reset (the sign-off fault's patch), where the first
# LINE_COUNT readback must be the unknown beat.
XCHECK_DAMAGE_DIR := build/xcheck/damaged
xcheck-damaged:
	@for damage in mask reset line_count; do \
	    dir=$(XCHECK_DAMAGE_DIR)/$$damage; \
	    rm -rf $$dir; mkdir -p $$dir/rtl; cp rtl/*.sv $$dir/rtl/; \
	    reason='^after edge'; \
	    case $$damage in \
	        mask) sed -i "s/held <= written\[buffer\] ? read_data\[buffer\] : 48'd0;/held <= read_data[buffer];/" $$dir/rtl/trr_line_buffer.sv ;; \
	        reset) sed -i "s/reset_ctrl ? '0 : //" $$dir/rtl/trr_ref_egress.sv ;; \
	        line_count) patch -s -p1 -d $$dir < tests/cases/faults/xcheck_line_count.patch || exit 1; \
	            reason='^after edge .* m_ref_tdata 85xxxxxx$$' ;; \
	    esac; \
	    if diff -rq rtl $$dir/rtl > /dev/null; then echo "xcheck damage $$damage: the edit matched nothing"; exit 1; fi; \
	    scripts/xcheck.sh $$dir/rtl $$dir > $$dir/check.log 2>&1; \
	    status=$$?; \
	    grep -E '^(after edge|XCHECK FAIL)' $$dir/check.log | head -3; \
	    if [ $$status -eq 0 ]; then echo "xcheck damage $$damage: the check passed damaged RTL"; exit 1; fi; \
	    grep -q "$$reason" $$dir/check.log || { echo "xcheck damage $$damage: the check failed for another reason"; exit 1; }; \
	    echo "xcheck damage $$damage: caught"; \
	done

# The shift simulation must fail on a netlist with two scan inputs swapped, and on a chain description
# with the wrong polarity for chain 0. The reset unload must fail on a netlist whose active configuration
# copies have lost the reset term of their gate enable, on those 48 flops alone.
SCAN_DAMAGE_DIR := build/scan-sim/damaged
ACTIVE_COPIES := u_config\.(cfg_line_pitch|cfg_along_clamp|cfg_cross_clamp|active_status)\\\[
scan-sim-damaged: | $(PLACE_STAMP)
	@mkdir -p $(SCAN_DAMAGE_DIR)
	@for damage in swap gate; do \
	    DAMAGE=$$damage ODB_FILE=$(FLOW_DIR)/3_place.odb CHAINS_FILE=$(FLOW_DIR)/scan_chains.txt OUT_FILE=$(SCAN_DAMAGE_DIR)/$$damage.odb \
	        $(OPENROAD) -threads 1 scripts/scan_shift_damage.tcl > $(SCAN_DAMAGE_DIR)/$$damage.log 2>&1 \
	        || { tail -5 $(SCAN_DAMAGE_DIR)/$$damage.log; exit 1; }; \
	done
	cp $(FLOW_DIR)/scan_chains.txt $(SCAN_DAMAGE_DIR)/polarity_chains.txt
	scripts/damage_file.sh polarity $(SCAN_DAMAGE_DIR)/polarity_chains.txt
	@for damage in swap polarity gate; do \
	    check=$(SCAN_DAMAGE_DIR)/$$damage.check; \
	    case $$damage in \
	        swap) inputs="$(SCAN_DAMAGE_DIR)/swap.odb $(FLOW_DIR)/scan_chains.txt"; shown="chain 3:|SCAN SHIFT FAIL" ;; \
	        polarity) inputs="$(FLOW_DIR)/3_place.odb $(SCAN_DAMAGE_DIR)/polarity_chains.txt"; shown="chain 0:|SCAN SHIFT FAIL" ;; \
	        gate) inputs="$(SCAN_DAMAGE_DIR)/gate.odb $(FLOW_DIR)/scan_chains.txt"; shown="reset unload|SCAN SHIFT FAIL|SCAN RESET FAIL [0-9]" ;; \
	    esac; \
	    scripts/scan_shift.sh $$inputs $(SCAN_DAMAGE_DIR)/$$damage tests/cases/scan_reset_values.txt > $$check 2>&1; \
	    status=$$?; \
	    grep -E "^($$shown)" $$check; \
	    if [ $$status -eq 0 ]; then echo "scan damage $$damage: the check passed a damaged netlist"; exit 1; fi; \
	    case $$damage in \
	        swap|polarity) grep -qx 'SCAN SHIFT FAIL 1 of 8 chains' $$check ;; \
	        gate) ! grep -q '^SCAN SHIFT FAIL' $$check && grep -qxE 'SCAN RESET FAIL 48 of [0-9]+ flops' $$check \
	            && [ $$(grep -c '^SCAN RESET FAIL u_' $$check) -eq 48 ] \
	            && [ $$(grep -cE '^SCAN RESET FAIL $(ACTIVE_COPIES).*: after reset' $$check) -eq 48 ] ;; \
	    esac || { echo "scan damage $$damage: the check failed for another reason"; exit 1; }; \
	    echo "scan damage $$damage: caught"; \
	done

# HOLD MARGIN
# The finished design's hold slack at FF in func and in shift, on its extracted parasitics, against the
# block's sign-off hold margin. The damaged copy lowers the func figure to 1 ps under the margin and must fail.
HOLD_FIGURES = $(FLOW_DIR)/reports/final_func_figures.txt $(FLOW_DIR)/reports/final_shift_figures.txt
.PHONY: check-hold-margin check-hold-margin-damaged
check-hold-margin: | $(FINISH_STAMP)
	scripts/check_hold_margin.sh $(call kit_value,set hold_signoff_margin) $(HOLD_FIGURES)

check-hold-margin-damaged: | $(FINISH_STAMP)
	@mkdir -p $(DAMAGE_DIR)
	@cp $(FLOW_DIR)/reports/final_func_figures.txt $(DAMAGE_DIR)/final_func_figures.txt
	@scripts/damage_file.sh hold $(DAMAGE_DIR)/final_func_figures.txt
	@scripts/check_hold_margin.sh $(call kit_value,set hold_signoff_margin) $(DAMAGE_DIR)/final_func_figures.txt $(FLOW_DIR)/reports/final_shift_figures.txt \
	        > $(DAMAGE_DIR)/hold_margin.check 2>&1; \
	    status=$$?; \
	    grep '^FAIL' $(DAMAGE_DIR)/hold_margin.check; \
	    if [ $$status -eq 0 ]; then echo "damage hold margin: the check passed a damaged figure"; exit 1; fi; \
	    grep -q "^FAIL $(DAMAGE_DIR)/final_func_figures.txt: hold at FF" $(DAMAGE_DIR)/hold_margin.check \
	        || { echo "damage hold margin: the check failed for another reason"; exit 1; }; \
	    echo "damage hold margin: caught"

# KEEP-OUT CROSSINGS
# Signal nets, supply straps and free tracks above the keep-out on M6 to M9, for the integration notes.
# The script fails on a database without routed signal wires or with an M1 to M5 wire in the box.
.PHONY: keepout-tracks
keepout-tracks: | $(FINISH_STAMP)
	ODB_FILE=$(FLOW_DIR)/6_final.odb $(OPENROAD) scripts/keepout_tracks.tcl 2>&1 \
	    | grep -E '^(KEEPOUT|M[0-9]|FAIL|Error)' | tee $(FLOW_DIR)/reports/keepout_tracks.txt; \
	    exit $${PIPESTATUS[0]}

# FULL SIGN-OFF
# The command's own verdict, with the project's own checks beside it.
.PHONY: check-final check-final-damaged signoff
check-final: | $(GDS_STAMP)
	ODB_FILE=$(FLOW_DIR)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|PASSED|FAILED)' ; \
	    exit $${PIPESTATUS[0]}

# The check on the routed database must fail on a copy with a signal wire across the keep-out on M3 and up to M8.
check-final-damaged: | $(GDS_STAMP)
	@mkdir -p $(DAMAGE_DIR)
	ODB_FILE=$(FLOW_DIR)/6_final.odb DAMAGE=wire OUT_FILE=$(DAMAGE_DIR)/wire.odb \
	    $(OPENROAD) scripts/damage_floorplan.tcl > $(DAMAGE_DIR)/wire.log 2>&1 || { echo "damage wire: script failed"; exit 1; }
	ODB_FILE=$(DAMAGE_DIR)/wire.odb $(OPENROAD) scripts/check_floorplan.tcl > $(DAMAGE_DIR)/wire.check 2>&1; \
	    status=$$?; \
	    grep -E '^FAIL' $(DAMAGE_DIR)/wire.check; \
	    if [ $$status -eq 0 ]; then echo "damage wire: the check passed a damaged layout"; exit 1; fi; \
	    grep -q '^FAIL keepout_wires: .*damage_wire M3' $(DAMAGE_DIR)/wire.check \
	        && grep -q '^FAIL routing layers: .*1 signal nets above M7' $(DAMAGE_DIR)/wire.check \
	        || { echo "damage wire: the check failed for another reason"; exit 1; }; \
	    echo "damage wire: caught"

# The sign-off command runs in the background while the own checks run one after another; each own
# check runs even when an earlier one fails. The summary lists every verdict, and make fails if any
# failed. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
OWN_CHECKS := xcheck scan-sim check-final check-keepout-gds check-hold-margin check-abstract own-checks-damaged \
    check-final-damaged check-keepout-gds-damaged check-hold-margin-damaged check-abstract-damaged
OWN_DIR := build/own-checks
signoff: macro-libs | $(GDS_STAMP) $(VIEWS_STAMP)
	@mkdir -p $(OWN_DIR) build/signoff; rm -f $(OWN_DIR)/summary.txt; status=0; \
	{ signoff run signoff/mariner_trr.toml -j 8 --out build/signoff/full $(SIGNOFF_FLAGS) > build/signoff/full.log 2>&1; \
	  echo $$? > build/signoff/full.status; } & \
	signoff_pid=$$!; \
	for check in $(OWN_CHECKS); do \
	    echo "== $$check"; \
	    if $(MAKE) --no-print-directory $$check 2>&1 | tee $(OWN_DIR)/$$check.log; test $${PIPESTATUS[0]} -eq 0; \
	    then echo "PASS $$check" >> $(OWN_DIR)/summary.txt; else echo "FAIL $$check" >> $(OWN_DIR)/summary.txt; status=1; fi; \
	done; \
	wait $$signoff_pid; \
	test "$$(cat build/signoff/full.status)" = 0 || status=1; \
	echo "== signoff run"; cat build/signoff/full.log; \
	echo "== own checks"; cat $(OWN_DIR)/summary.txt; \
	exit $$status
# RELEASE 1.1 REFERENCES
# Release 1.2 keeps release 1.1's die, rows and pins, keeps free the M6 and M7 tracks that release 1.1
# leaves free over the keep-out, and has at most half of its hold cells. The committed files in
# signoff/release_1_1 are written from release 1.1's final database:
#   make release-1-1-references RELEASE_1_1_FLOW=<its build/eco/flow> RELEASE_1_1_RUN=<its run>
REFERENCE_DIR := signoff/release_1_1
HOLD_CELLS_REFERENCE := $(REFERENCE_DIR)/hold_cells.txt
FREE_TRACKS_REFERENCE := $(REFERENCE_DIR)/keepout_free_tracks.txt
.PHONY: release-1-1-references
release-1-1-references:
	@test -r "$(RELEASE_1_1_FLOW)/6_final.odb" && test -n "$(RELEASE_1_1_RUN)" \
	    || { echo "release-1-1-references: RELEASE_1_1_FLOW must hold release 1.1's 6_final.odb and RELEASE_1_1_RUN name its run"; exit 1; }
	@mkdir -p $(REFERENCE_DIR) $(LOG_DIR)
	@source="release 1.1's final database, run $(RELEASE_1_1_RUN)"; \
	    ODB_FILE=$(RELEASE_1_1_FLOW)/6_final.odb SOURCE="$$source" OUT_FILE=$(HOLD_CELLS_REFERENCE) \
	        $(OPENROAD) scripts/hold_cells.tcl > $(LOG_DIR)/reference_hold_cells.log 2>&1 \
	        || { tail -5 $(LOG_DIR)/reference_hold_cells.log; exit 1; }; \
	    ODB_FILE=$(RELEASE_1_1_FLOW)/6_final.odb SOURCE="$$source" FREE_TRACKS_FILE=$(FREE_TRACKS_REFERENCE) \
	        $(OPENROAD) scripts/keepout_tracks.tcl > $(LOG_DIR)/reference_free_tracks.log 2>&1 \
	        || { tail -5 $(LOG_DIR)/reference_free_tracks.log; exit 1; }; \
	    ODB_FILE=$(RELEASE_1_1_FLOW)/6_final.odb SOURCE="$$source" OUT_FILE=$(REFERENCE_DIR)/mariner_trr_frozen.def \
	        $(OPENROAD) scripts/write_frozen_reference.tcl > $(LOG_DIR)/reference_frozen.log 2>&1 \
	        || { tail -5 $(LOG_DIR)/reference_frozen.log; exit 1; }
	@grep -h -E '^(HOLD CELLS|FREE TRACKS|FROZEN REFERENCE)' $(LOG_DIR)/reference_hold_cells.log \
	    $(LOG_DIR)/reference_free_tracks.log $(LOG_DIR)/reference_frozen.log

# HOLD CELLS
# Hold buffers and delay cells of the finished design, at most half of release 1.1's count. The damaged
# copy gets one unplaced hold buffer more than that limit and must fail.
.PHONY: check-hold-cells check-hold-cells-damaged
check-hold-cells: | $(FINISH_STAMP)
	ODB_FILE=$(FLOW_DIR)/6_final.odb REFERENCE_FILE=$(HOLD_CELLS_REFERENCE) $(OPENROAD) scripts/hold_cells.tcl 2>&1 \
	    | grep -E '^(HOLD|PASS|FAIL|Error)'; \
	    exit $${PIPESTATUS[0]}

check-hold-cells-damaged: | $(FINISH_STAMP)
	@mkdir -p $(DAMAGE_DIR)
	@limit=$$(awk '$$1 == "HOLD" && $$2 == "CELLS" { print int($$3 / 2) }' $(HOLD_CELLS_REFERENCE)); \
	    test -n "$$limit" || { echo "damage hold cells: no count in $(HOLD_CELLS_REFERENCE)"; exit 1; }; \
	    ODB_FILE=$(FLOW_DIR)/6_final.odb DAMAGE=hold HOLD_CELLS=$$((limit + 1)) OUT_FILE=$(DAMAGE_DIR)/hold.odb \
	        $(OPENROAD) scripts/damage_floorplan.tcl > $(DAMAGE_DIR)/hold.log 2>&1 || { echo "damage hold cells: script failed"; exit 1; }
	@ODB_FILE=$(DAMAGE_DIR)/hold.odb REFERENCE_FILE=$(HOLD_CELLS_REFERENCE) $(OPENROAD) scripts/hold_cells.tcl > $(DAMAGE_DIR)/hold.check 2>&1; \
	    status=$$?; \
	    grep -E '^FAIL' $(DAMAGE_DIR)/hold.check; \
	    if [ $$status -eq 0 ]; then echo "damage hold cells: the check passed a damaged database"; exit 1; fi; \
	    grep -q '^FAIL hold cells: [0-9]* in $(DAMAGE_DIR)/hold.odb, over the limit ' $(DAMAGE_DIR)/hold.check \
	        || { echo "damage hold cells: the check failed for another reason"; exit 1; }; \
	    echo "damage hold cells: caught"

# TRACKS KEPT FREE OVER THE KEEP-OUT
# Every M6 and M7 track that release 1.1 leaves free over the keep-out must still be free, because the top
# may route on it. The damaged copy has one signal wire on a listed M6 track across the box and must fail.
.PHONY: check-keepout-tracks check-keepout-tracks-damaged
check-keepout-tracks: | $(FINISH_STAMP)
	ODB_FILE=$(FLOW_DIR)/6_final.odb RESERVED_TRACKS=$(FREE_TRACKS_REFERENCE) $(OPENROAD) scripts/keepout_tracks.tcl 2>&1 \
	    | grep -E '^(PASS|FAIL|Error)'; \
	    exit $${PIPESTATUS[0]}

check-keepout-tracks-damaged: | $(FINISH_STAMP)
	@mkdir -p $(DAMAGE_DIR)
	ODB_FILE=$(FLOW_DIR)/6_final.odb DAMAGE=track TRACKS_FILE=$(FREE_TRACKS_REFERENCE) OUT_FILE=$(DAMAGE_DIR)/track.odb \
	    $(OPENROAD) scripts/damage_floorplan.tcl > $(DAMAGE_DIR)/track.log 2>&1 || { echo "damage track: script failed"; exit 1; }
	@ODB_FILE=$(DAMAGE_DIR)/track.odb RESERVED_TRACKS=$(FREE_TRACKS_REFERENCE) $(OPENROAD) scripts/keepout_tracks.tcl \
	        > $(DAMAGE_DIR)/track.check 2>&1; \
	    status=$$?; \
	    grep -E '^FAIL' $(DAMAGE_DIR)/track.check; \
	    if [ $$status -eq 0 ]; then echo "damage track: the check passed a damaged layout"; exit 1; fi; \
	    grep -q '^FAIL reserved track M6 y [0-9.]*: damage_track (wire)$$' $(DAMAGE_DIR)/track.check \
	        && ! grep '^FAIL' $(DAMAGE_DIR)/track.check | grep -v -q -e 'damage_track (wire)$$' -e '^FAIL reserved tracks M6: ' \
	        || { echo "damage track: the check failed for another reason"; exit 1; }; \
	    echo "damage track: caught"

OWN_CHECKS += check-hold-cells check-keepout-tracks check-hold-cells-damaged check-keepout-tracks-damaged
OWN_CHECKS += check-short-edges-cases check-short-edges check-short-edges-damaged
OWN_CHECKS += check-kit-deck check-kit-deck-damaged
# POWER AND CLOCK BREAKDOWN
# A finished database and its sign-off run, broken down for the before-and-after tables of a release:
# power by group, register clock pins, the clock tree at SS and FF, and hold cells by the path they sit on.
# No stage is a prerequisite, so that any database can be named, such as an older release's rebuild.
BREAKDOWN_ODB ?= $(FLOW_DIR)/6_final.odb
BREAKDOWN_SPEF ?= $(FLOW_DIR)/6_final.spef
BREAKDOWN_SIGNOFF ?= build/signoff/full
BREAKDOWN_LIMITS ?= signoff/mariner_trr.limits.toml
BREAKDOWN_DIR := $(FLOW_DIR)/reports
BREAKDOWN_REPORTS := register_clock clock_tree hold_paths power

# $(1) report, $(2) script, $(3) environment
define breakdown_run
$(3) OUT_FILE=$(BREAKDOWN_DIR)/breakdown_$(1).txt $(OPENROAD) $(2) > $(LOG_DIR)/breakdown_$(1).log 2>&1 \
    || { tail -20 $(LOG_DIR)/breakdown_$(1).log; exit 1; }
endef

.PHONY: breakdown
breakdown:
	@for file in $(BREAKDOWN_ODB) $(BREAKDOWN_SPEF) $(BREAKDOWN_LIMITS) $(BREAKDOWN_SIGNOFF)/report.json \
	    $(BREAKDOWN_SIGNOFF)/power/power.tcl $(BREAKDOWN_SIGNOFF)/power/instances.tsv; do \
	    test -s $$file || { echo "breakdown: $$file is missing or empty"; exit 1; }; \
	done
	@mkdir -p $(BREAKDOWN_DIR) $(LOG_DIR)
	rm -f $(foreach report,$(BREAKDOWN_REPORTS),$(BREAKDOWN_DIR)/breakdown_$(report).txt)
	$(call breakdown_run,register_clock,scripts/register_clock_power.tcl,SIGNOFF_DIR=$(BREAKDOWN_SIGNOFF) ODB_FILE=$(BREAKDOWN_ODB))
	$(call breakdown_run,clock_tree,scripts/clock_tree_report.tcl,SIGNOFF_DIR=$(BREAKDOWN_SIGNOFF) ODB_FILE=$(BREAKDOWN_ODB) SPEF_FILE=$(BREAKDOWN_SPEF))
	$(call breakdown_run,hold_paths,scripts/hold_paths.tcl,ODB_FILE=$(BREAKDOWN_ODB))
	python3 scripts/power_breakdown.py $(BREAKDOWN_SIGNOFF) --limits $(BREAKDOWN_LIMITS) \
	    --registers $(BREAKDOWN_DIR)/breakdown_register_clock.txt > $(BREAKDOWN_DIR)/breakdown_power.txt \
	    || { cat $(BREAKDOWN_DIR)/breakdown_power.txt; exit 1; }
	@for report in $(BREAKDOWN_REPORTS); do \
	    test -s $(BREAKDOWN_DIR)/breakdown_$$report.txt || { echo "breakdown: breakdown_$$report.txt is empty"; exit 1; }; \
	done
	@echo "breakdown: $(foreach report,$(BREAKDOWN_REPORTS),$(BREAKDOWN_DIR)/breakdown_$(report).txt)"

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

# PATCHED SOURCE
# Release 1.1 is a fresh copy of the release's rtl/, tb/, model/ and tests/cases/ under build/eco/src/ with
# the patches of eco/ applied. The copy is made again, never patched twice, when the content of an input changes.
ECO_SRC := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch eco/vectors.patch
ECO_INPUTS := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*.ref tests/cases/*.traj tests/cases/*.out \
    tests/cases/faults/*.patch))
ECO_SOURCE_HASH := $(shell { echo $(ECO_INPUTS) $(ECO_PATCHES); cat $(ECO_INPUTS) $(ECO_PATCHES) eco/source.mk; } | $(digest))
ECO_SOURCE_STAMP := $(ECO_SRC)/.source.$(ECO_SOURCE_HASH)

.PHONY: eco-source eco-vectors eco-xcheck eco-xcheck-damaged eco-bench eco-ci

eco-source: $(ECO_SOURCE_STAMP)

# Patches must apply exactly (no fuzz), and one that looks applied already fails.
$(ECO_SOURCE_STAMP):
	rm -rf $(ECO_SRC) $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp --parents $(ECO_INPUTS) $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	    echo "patch -p1 < $$patch"; \
	    patch -d $(ECO_SRC).new -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet < $$patch \
	        || { echo "eco-source: $$patch does not apply to the release's files"; exit 1; }; \
	done
	touch $(ECO_SRC).new/.source.$(ECO_SOURCE_HASH)
	mv $(ECO_SRC).new $(ECO_SRC)

# VECTORS
# The 1.1 model regenerates every case and compares it with the patched tests/cases.
eco-vectors: $(ECO_SOURCE_STAMP)
	python3 $(ECO_SRC)/model/gen_cases.py --check
	cd $(ECO_SRC) && python3 -m unittest model/test_model.py

# FOUR-STATE RUN
# The run reads the release's workload vectors and four-state testbench from the project's root, so the
# copy's workload vectors must be the release's.
eco-xcheck: $(ECO_SOURCE_STAMP)
	@for file in workload.ref workload.traj workload.out; do \
	    cmp -s tests/cases/$$file $(ECO_SRC)/tests/cases/$$file \
	        || { echo "eco-xcheck: $$file of release 1.1 differs from the release's, which the run reads"; exit 1; }; \
	done
	scripts/xcheck.sh $(ECO_SRC)/rtl build/eco/xcheck

# The run must fail on copies of the 1.1 RTL with the release's two damages: no zero-forcing of unwritten
# line buffers, and an output slice without its reset. A line count without its reset is not among them,
# because the workload case reads no register back and the count never reaches an output.
ECO_XCHECK_DAMAGE_DIR := build/eco/xcheck/damaged
eco-xcheck-damaged: $(ECO_SOURCE_STAMP)
	@for damage in mask reset; do \
	    dir=$(ECO_XCHECK_DAMAGE_DIR)/$$damage; \
	    rm -rf $$dir; mkdir -p $$dir/rtl; cp $(ECO_SRC)/rtl/*.sv $$dir/rtl/; \
	    case $$damage in \
	        mask) sed -i "s/held <= written\[buffer\] ? read_data\[buffer\] : 48'd0;/held <= read_data[buffer];/" $$dir/rtl/trr_line_buffer.sv ;; \
	        reset) sed -i "s/reset_ctrl ? '0 : //" $$dir/rtl/trr_ref_egress.sv ;; \
	    esac; \
	    if diff -rq $(ECO_SRC)/rtl $$dir/rtl > /dev/null; then echo "eco-xcheck damage $$damage: the edit matched nothing"; exit 1; fi; \
	    scripts/xcheck.sh $$dir/rtl $$dir > $$dir/check.log 2>&1; \
	    status=$$?; \
	    grep -E '^(after edge|XCHECK FAIL)' $$dir/check.log | head -3; \
	    if [ $$status -eq 0 ]; then echo "eco-xcheck damage $$damage: the check passed damaged RTL"; exit 1; fi; \
	    grep -q '^after edge' $$dir/check.log || { echo "eco-xcheck damage $$damage: the check failed for another reason"; exit 1; }; \
	    echo "eco-xcheck damage $$damage: caught"; \
	done

# FUNCTION CHECKS
ECO_SIGNOFF ?= signoff run signoff/mariner_trr_eco.toml -j 8

eco-bench: $(ECO_SOURCE_STAMP)
	$(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/eco-bench

eco-ci: eco-vectors eco-xcheck eco-bench

# ============================================================================
# Makefile  Lodwar-HRPD implementation flow through placement
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

PLATFORM_DIR     ?= /opt/orfs/flow/platforms/asap7
FLOW_OUT         ?= build/flow
THREADS          ?= 8
N_LAG            ?= 1
CLOCK_PERIOD_PS  ?= 1000
SYNTH_VT         ?= LVT
SYNTH_KEEP_COST  ?= 200
PLACE_DENSITY    ?= 0.70

RTL_FILES        := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CONSTRAINTS      := $(wildcard constraints/*.sdc)
OPENROAD         := openroad -no_init -no_splash -exit
LOGS             := $(FLOW_OUT)/logs

export PLATFORM_DIR FLOW_OUT THREADS N_LAG CLOCK_PERIOD_PS SYNTH_VT SYNTH_KEEP_COST PLACE_DENSITY RTL_FILES
export TMPDIR    ?= /tmp

.PHONY: synth floorplan place ci-flow stage-slack vt-share check-floorplan signoff-early clean-flow FORCE \
        exception-count exception-count-test

synth:     $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_3_pdn.odb
place:     $(FLOW_OUT)/3_5_place.odb

# ----------------------------------------------------------------------------
# Input digests
# ----------------------------------------------------------------------------

# A stage reruns when the checksums of its inputs or its settings change.
# Every stage that times the design reads the constraints as an input.
# The digest file is rewritten only then, so its date marks the last change.
define digest
	@mkdir -p $(LOGS)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_OUT)/synth.digest: FORCE
	$(call digest,$(RTL_FILES) flow/synth.tcl flow/hrpd_clock_gate_map.v,N_LAG=$(N_LAG) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) SYNTH_VT=$(SYNTH_VT) SYNTH_KEEP_COST=$(SYNTH_KEEP_COST))

$(FLOW_OUT)/floorplan.digest: $(FLOW_OUT)/1_synth.v FORCE
	$(call digest,$< flow/floorplan.tcl flow/setup.tcl $(CONSTRAINTS),THREADS=$(THREADS))

$(FLOW_OUT)/scan_swap.digest: $(FLOW_OUT)/2_1_floorplan.odb FORCE
	$(call digest,$< flow/scan_swap.tcl flow/setup.tcl,)

$(FLOW_OUT)/pdn.digest: $(FLOW_OUT)/2_2_scan_swap.odb FORCE
	$(call digest,$< flow/pdn.tcl flow/setup.tcl,)

$(FLOW_OUT)/global_place.digest: $(FLOW_OUT)/2_3_pdn.odb FORCE
	$(call digest,$< flow/global_place.tcl flow/setup.tcl $(CONSTRAINTS),THREADS=$(THREADS) PLACE_DENSITY=$(PLACE_DENSITY))

$(FLOW_OUT)/clone.digest: $(FLOW_OUT)/3_1_global_place.odb FORCE
	$(call digest,$< flow/clone.tcl flow/setup.tcl $(CONSTRAINTS),)

$(FLOW_OUT)/scan_stitch.digest: $(FLOW_OUT)/3_2_clone.odb FORCE
	$(call digest,$< flow/scan_stitch.tcl flow/setup.tcl,)

$(FLOW_OUT)/repair.digest: $(FLOW_OUT)/3_3_scan_stitch.odb FORCE
	$(call digest,$< flow/repair.tcl flow/setup.tcl $(CONSTRAINTS),THREADS=$(THREADS))

$(FLOW_OUT)/detail_place.digest: $(FLOW_OUT)/3_4_repair.odb FORCE
	$(call digest,$< flow/detail_place.tcl flow/setup.tcl $(CONSTRAINTS),THREADS=$(THREADS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(FLOW_OUT)/1_synth.v: $(FLOW_OUT)/synth.digest
	yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@cat $(FLOW_OUT)/synth_units.rpt

$(FLOW_OUT)/2_1_floorplan.odb: $(FLOW_OUT)/floorplan.digest
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log

$(FLOW_OUT)/2_2_scan_swap.odb: $(FLOW_OUT)/scan_swap.digest
	$(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/2_2_scan_swap.log

$(FLOW_OUT)/2_3_pdn.odb: $(FLOW_OUT)/pdn.digest
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/2_3_pdn.log

$(FLOW_OUT)/3_1_global_place.odb: $(FLOW_OUT)/global_place.digest
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_1_global_place.log

$(FLOW_OUT)/3_2_clone.odb: $(FLOW_OUT)/clone.digest
	$(OPENROAD) flow/clone.tcl 2>&1 | tee $(LOGS)/3_2_clone.log

$(FLOW_OUT)/3_3_scan_stitch.odb: $(FLOW_OUT)/scan_stitch.digest
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(LOGS)/3_3_scan_stitch.log

$(FLOW_OUT)/3_4_repair.odb: $(FLOW_OUT)/repair.digest
	$(OPENROAD) flow/repair.tcl 2>&1 | tee $(LOGS)/3_4_repair.log

$(FLOW_OUT)/3_5_place.odb: $(FLOW_OUT)/detail_place.digest
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOGS)/3_5_place.log

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Through global placement and scan stitching, then the flow's own checks
ci-flow: $(FLOW_OUT)/3_3_scan_stitch.odb
	$(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(LOGS)/ci_checks.log

stage-slack: $(FLOW_OUT)/3_5_place.odb
	$(OPENROAD) scripts/stage_slack.tcl 2>&1 | tee $(LOGS)/stage_slack.log

vt-share: $(FLOW_OUT)/3_5_place.odb
	$(OPENROAD) scripts/vt_share.tcl 2>&1 | tee $(LOGS)/vt_share.log

# CI checks the stitched database, where the cells are not legal yet and
# only the rows are held to the halos. make signoff passes STAGE=6_final.
FLOORPLAN_STAGE := $(or $(STAGE),3_3_scan_stitch)

check-floorplan: $(FLOW_OUT)/$(FLOORPLAN_STAGE).odb
	STAGE=$(FLOORPLAN_STAGE) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan_$(FLOORPLAN_STAGE).log

signoff-early: $(FLOW_OUT)/3_3_scan_stitch.odb
	signoff run signoff/hrpd.toml --early $(FLOW_OUT)/3_3_scan_stitch.odb --out build/signoff_early

# ----------------------------------------------------------------------------
# Function checks outside CI
# ----------------------------------------------------------------------------

.PHONY: nlag-check mutant-tests mutant-proofs tracker-check tracker-check-test

NLAG_OUT    ?= build/nlag
MUTANT_OUT  ?= build/mutants
FORMAL_OUT  ?= build/formal
TRACKER_OUT ?= build/tracker_check

# Closed-loop bench against the model at N_LAG 2 to 5
nlag-check:
	NLAG_OUT=$(NLAG_OUT) bash tests/nlag_check.sh

# Model-only delay tracking on a non-repeating reference at N_LAG 1 to 5
tracker-check:
	mkdir -p $(TRACKER_OUT)
	python3 tests/tracker_check.py --jobs 4 2>&1 | tee $(TRACKER_OUT)/tracker_check.log

# The check must miss with the tracker of release 1.2.1 (6fb4501), and with
# the phase-dependent metric of release 1.3 (f1eeda8) on a carrier offset
tracker-check-test:
	rm -rf $(TRACKER_OUT)/model_6fb4501
	mkdir -p $(TRACKER_OUT)/model_6fb4501
	for file in __init__.py hrpd_arith.py hrpd_model.py; do \
	    git show 6fb4501:model/$$file > $(TRACKER_OUT)/model_6fb4501/$$file || exit 1; \
	done
	! python3 tests/tracker_check.py --jobs 4 --model $(TRACKER_OUT)/model_6fb4501 --lags 1 --cases a \
	    2>&1 | tee $(TRACKER_OUT)/tracker_check_test.log
	grep -q '^MISS a N_LAG=1' $(TRACKER_OUT)/tracker_check_test.log
	grep -q '^tracker_check: 12 runs' $(TRACKER_OUT)/tracker_check_test.log
	rm -rf $(TRACKER_OUT)/model_f1eeda8
	mkdir -p $(TRACKER_OUT)/model_f1eeda8
	for file in __init__.py hrpd_arith.py hrpd_model.py; do \
	    git show f1eeda8:model/$$file > $(TRACKER_OUT)/model_f1eeda8/$$file || exit 1; \
	done
	! python3 tests/tracker_check.py --jobs 4 --model $(TRACKER_OUT)/model_f1eeda8 --lags 1 --cases a \
	    2>&1 | tee $(TRACKER_OUT)/tracker_check_test_f1eeda8.log
	grep -q '^MISS a N_LAG=1 stream [0-9]* f0 [+-]' $(TRACKER_OUT)/tracker_check_test_f1eeda8.log
	grep -q '^summary case a N_LAG=1 f0 0: 4 of 4 passed' $(TRACKER_OUT)/tracker_check_test_f1eeda8.log
	grep -q '^tracker_check: 12 runs' $(TRACKER_OUT)/tracker_check_test_f1eeda8.log

# Directed run from a preset capture count, on the design and its mutants
mutant-tests:
	MUTANT_OUT=$(MUTANT_OUT) bash tests/mutants/mutant_tests.sh

# Equivalence proofs of the surviving mutants
mutant-proofs:
	FORMAL_OUT=$(FORMAL_OUT) bash tests/mutants/mutant_proofs.sh

# Endpoints of each timing exception in the sign-off modes
exception-count: $(FLOW_OUT)/6_final.odb
	$(OPENROAD) scripts/exception_count.tcl 2>&1 | tee $(LOGS)/exception_count.log

# The count must fail on an exception that matches nothing and on one
# inside the core clock
exception-count-test: $(FLOW_OUT)/6_final.odb
	@printf '%s\n' 'source constraints/func.sdc' \
	  'set_false_path -setup -from [get_ports {fb_i[0]}] -to [get_ports pa_valid]' \
	  'set_multicycle_path 2 -setup -from [get_clocks clk] -to [get_clocks clk]' \
	  > $(FLOW_OUT)/exception_count_test.sdc
	! EXCEPTION_MODES="bad $(FLOW_OUT)/exception_count_test.sdc" $(OPENROAD) scripts/exception_count.tcl \
	  2>&1 | tee $(LOGS)/exception_count_test.log
	grep -q 'FAIL .* matches no endpoint' $(LOGS)/exception_count_test.log
	grep -q 'FAIL .* inside one clock' $(LOGS)/exception_count_test.log

clean-flow:
	rm -rf $(FLOW_OUT)

FORCE:

include ci.mk
include flow/backend.mk
include flow/opens.mk
include tests/gates/gates.mk

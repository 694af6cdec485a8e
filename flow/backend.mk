# ============================================================================
# backend.mk  Clock tree, routing, ECO, GDS and the sign-off run
# ============================================================================

# Included by the root Makefile after its settings, digest rule and
# placement stages

FLOW_OUT       ?= build/flow
THREADS        ?= 8
ECO_REPAIR     ?= 1
ECO_ROUNDS     ?= 2
PYTHON_EXE     ?= python3
SIGNOFF_OUT    ?= build/signoff_full
BACKEND_SETUP  := flow/backend_setup.tcl
VIEWS_OUT       ?= $(FLOW_OUT)/views
VIEWS_CHECK_OUT ?= $(FLOW_OUT)/views_check

export ECO_REPAIR ECO_ROUNDS VIEWS_OUT VIEWS_CHECK_OUT

.PHONY: cts global-route route eco recover final gds signoff signoff-full signoff-verdict \
        clock-report scan-shift scan-shift-test xcheck xcheck-test \
        views views-check views-check-test recover-check-test

cts:          $(FLOW_OUT)/4_1_cts.odb
global-route: $(FLOW_OUT)/5_1_global_route.odb
route:        $(FLOW_OUT)/5_2_route.odb
eco:          $(FLOW_OUT)/5_3_eco.odb
recover:      $(FLOW_OUT)/5_4_recover.odb
final:        $(FLOW_OUT)/6_final.odb
gds:          $(FLOW_OUT)/6_final.gds

# ----------------------------------------------------------------------------
# Input digests
# ----------------------------------------------------------------------------

$(FLOW_OUT)/cts.digest: $(FLOW_OUT)/3_5_place.odb FORCE
	$(call digest,$< flow/cts.tcl $(BACKEND_SETUP) $(CONSTRAINTS),THREADS=$(THREADS))

$(FLOW_OUT)/global_route.digest: $(FLOW_OUT)/4_1_cts.odb FORCE
	$(call digest,$< flow/global_route.tcl $(BACKEND_SETUP) $(CONSTRAINTS),THREADS=$(THREADS))

$(FLOW_OUT)/detail_route.digest: $(FLOW_OUT)/5_1_global_route.odb FORCE
	$(call digest,$< flow/detail_route.tcl $(BACKEND_SETUP) $(CONSTRAINTS),THREADS=$(THREADS))

$(FLOW_OUT)/eco.digest: $(FLOW_OUT)/5_2_route.odb FORCE
	$(call digest,$< flow/eco.tcl flow/extract.tcl scripts/check_opens.py $(BACKEND_SETUP) $(CONSTRAINTS),THREADS=$(THREADS) ECO_REPAIR=$(ECO_REPAIR) ECO_ROUNDS=$(ECO_ROUNDS))

$(FLOW_OUT)/recover.digest: $(FLOW_OUT)/5_3_eco.odb FORCE
	$(call digest,$< flow/recover.tcl flow/recover_check.tcl flow/extract.tcl flow/tt_power.tcl $(BACKEND_SETUP) $(CONSTRAINTS),THREADS=$(THREADS))

# The recovery stage runs only with RECOVER=1. Release 1.2 was built without
# it, and no database that it wrote has been signed off.
RECOVER        ?= 0
FINISH_STAGE   := $(if $(filter 1,$(RECOVER)),5_4_recover,5_3_eco)
export FINISH_STAGE

$(FLOW_OUT)/finish.digest: $(FLOW_OUT)/$(FINISH_STAGE).odb FORCE
	$(call digest,$< flow/finish.tcl $(BACKEND_SETUP) $(CONSTRAINTS),THREADS=$(THREADS))

$(FLOW_OUT)/gds.digest: $(FLOW_OUT)/6_final.odb FORCE
	$(call digest,$(FLOW_OUT)/6_final.def flow/gds.py,)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(FLOW_OUT)/4_1_cts.odb: $(FLOW_OUT)/cts.digest
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_1_cts.log

$(FLOW_OUT)/5_1_global_route.odb: $(FLOW_OUT)/global_route.digest
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_1_global_route.log

$(FLOW_OUT)/5_2_route.odb: $(FLOW_OUT)/detail_route.digest
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOGS)/5_2_route.log

# Each ECO round is a session of its own; a round that leaves a miss writes
# no 5_3_eco.odb, and the next round starts from its database
$(FLOW_OUT)/5_3_eco.odb: $(FLOW_OUT)/eco.digest
	rm -f $@ $(FLOW_OUT)/5_3_eco_round*.odb $(LOGS)/5_3_eco.log
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  [ -f $@ ] || ECO_ROUND=$$round $(OPENROAD) flow/eco.tcl 2>&1 | tee -a $(LOGS)/5_3_eco.log || exit 1; \
	done
	test -f $@

# The recovery also writes recover.rpt, its swaps and their effect, and
# checks the written database in a session of flow/recover_check.tcl
$(FLOW_OUT)/5_4_recover.odb: $(FLOW_OUT)/recover.digest
	$(OPENROAD) flow/recover.tcl 2>&1 | tee $(LOGS)/5_4_recover.log

# The check must refuse the recovered database with every gate at RVT
recover-check-test: $(FLOW_OUT)/5_4_recover.odb
	$(OPENROAD) scripts/test_recover_check.tcl 2>&1 | tee $(LOGS)/recover_check_test.log
	EXTRACT_STAGE=5_4_recover_bad $(OPENROAD) flow/extract.tcl > $(LOGS)/recover_check_test_extract.log 2>&1
	! RECOVER_CHECK_STAGE=5_4_recover_bad $(OPENROAD) flow/recover_check.tcl 2>&1 | tee -a $(LOGS)/recover_check_test.log
	grep -q '^recover_check: FAIL setup .* below its floor' $(LOGS)/recover_check_test.log
	grep -q '^recover_check: FAIL .* RVT cells below the setup margin' $(LOGS)/recover_check_test.log

# The final stage also writes the DEF, netlist and SPEF beside the database
$(FLOW_OUT)/6_final.odb: $(FLOW_OUT)/finish.digest
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_final.log

$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/gds.digest
	$(PYTHON_EXE) flow/gds.py $(FLOW_OUT)/6_final.def $@ 2>&1 | tee $(LOGS)/6_final_gds.log

# ----------------------------------------------------------------------------
# Sign-off and the project's own checks
# ----------------------------------------------------------------------------

# The verdict line as the sign-off command printed it in its log, with a
# status that is zero only for SIGNOFF PASS
define verdict
verdict=$$(grep -E '^SIGNOFF [A-Z]+ ' $(LOGS)/signoff_full.log 2>/dev/null | tail -1); \
if [ -z "$$verdict" ]; then verdict="signoff: no verdict in $(LOGS)/signoff_full.log, not signed off"; fi; \
case "$$verdict" in "SIGNOFF PASS "*) signed=1 ;; *) signed=0 ;; esac
endef

# Every check runs even after an earlier one has failed. The recipe ends on
# the sign-off verdict, and the target passes only on SIGNOFF PASS with every
# project check passed.
signoff: $(FLOW_OUT)/6_final.gds
	@failed=""; \
	for check in signoff-full check-opens check-opens-test clock-report scan-shift xcheck stage-slack vt-share exception-count check-floorplan check-floorplan-test views views-check; do \
	  $(MAKE) --no-print-directory $$check STAGE=6_final || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; else echo "signoff: every project check passed"; fi; \
	$(verdict); \
	echo "$$verdict"; \
	[ -z "$$failed" ] && [ $$signed = 1 ]

signoff-verdict:
	@$(verdict); \
	echo "$$verdict"; \
	[ $$signed = 1 ]

signoff-full: $(FLOW_OUT)/6_final.gds
	signoff run signoff/hrpd.toml --record --out $(SIGNOFF_OUT) -j $(THREADS) 2>&1 | tee $(LOGS)/signoff_full.log

clock-report: $(FLOW_OUT)/6_final.odb
	$(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/clock_report.log

scan-shift: $(FLOW_OUT)/6_final.odb
	tclsh scripts/scan_shift.tcl $(FLOW_OUT)/6_final.v $(FLOW_OUT)/scan_chains.txt 2>&1 | tee $(LOGS)/scan_shift.log

xcheck:
	@mkdir -p $(LOGS)
	tclsh scripts/xcheck.tcl 2>&1 | tee $(LOGS)/xcheck.log

# Each check must fail on a known bad input: a netlist with one chain cut,
# and a simulation whose core reset never comes
scan-shift-test: $(FLOW_OUT)/6_final.odb
	tclsh scripts/test_scan_shift.tcl $(FLOW_OUT)/6_final.v $(FLOW_OUT)/scan_chains.txt 2>&1 | tee $(LOGS)/scan_shift_test.log

xcheck-test:
	@mkdir -p $(LOGS)
	! tclsh scripts/xcheck.tcl +skip_core_reset 2>&1 | tee $(LOGS)/xcheck_test.log
	grep -q '^xcheck: pa_valid unknown' $(LOGS)/xcheck_test.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Timing models by mode and corner. ASAP7 has one set of extraction rules,
# so the SS and FF parasitics are the same file.
VIEW_CORNERS := func:ss func:ff shift:ss

# The tool's model carries no derate. Flat timing with the hand-off SDC and
# the wrapper on that model measure each arc, and the correction writes the
# late and early models from the difference, a session for each step.
views: $(FLOW_OUT)/6_final.gds
	mkdir -p $(VIEWS_OUT) $(LOGS)
	cp $(FLOW_OUT)/6_final.gds $(VIEWS_OUT)/hrpd.gds
	cp $(FLOW_OUT)/6_final.spef $(VIEWS_OUT)/hrpd_ss.spef
	cp $(FLOW_OUT)/6_final.spef $(VIEWS_OUT)/hrpd_ff.spef
	for mode in func shift; do \
	  VIEW_MODE=$$mode $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_$$mode.log || exit 1; \
	done
	for view in $(VIEW_CORNERS); do \
	  name=hrpd_$${view/:/_}; \
	  export VIEW_MODE=$${view%:*} VIEW_CORNER=$${view#*:}; \
	  $(OPENROAD) flow/views_model.tcl 2>&1 | tee $(LOGS)/views_model_$${view/:/_}.log || exit 1; \
	  VIEW_ARCS=1 VIEWS_CHECK_OUT=$(FLOW_OUT)/views_model sta -no_init -no_splash -exit scripts/views_flat.tcl \
	    > $(LOGS)/views_model_flat_$$name.log 2>&1 || { tail -3 $(LOGS)/views_model_flat_$$name.log; exit 1; }; \
	  VIEW_ARCS=1 VIEWS_CHECK_OUT=$(FLOW_OUT)/views_model VIEW_LIBERTY=$(FLOW_OUT)/views_model/$$name.raw.lib VIEW_LIBERTY_MIN= \
	    $(OPENROAD) scripts/views_wrapper.tcl > $(LOGS)/views_model_wrapper_$$name.log 2>&1 \
	    || { tail -3 $(LOGS)/views_model_wrapper_$$name.log; exit 1; }; \
	  tclsh flow/views_model_correct.tcl 2>&1 | tee $(LOGS)/views_model_correct_$$name.log || exit 1; \
	done

# Each model pair, the late model for setup and the early one for hold, is
# read in a wrapper and must give every port's setup and hold slack within
# 1 ps of flat timing with the hand-off SDC, the way sign-off times the
# block. The correction meets it exactly at the wrapper's drivers and loads,
# so the bound also holds the models to no padding.
VIEWS_OPTIMISM_PS  := 1
VIEWS_PESSIMISM_PS := 1

views-check:
	@mkdir -p $(LOGS)
	@failed=""; \
	for view in $(VIEW_CORNERS); do \
	  name=hrpd_$${view/:/_}; \
	  export VIEW_MODE=$${view%:*} VIEW_CORNER=$${view#*:}; \
	  $(OPENROAD) scripts/views_wrapper.tcl > $(LOGS)/views_wrapper_$$name.log 2>&1 \
	    || { tail -3 $(LOGS)/views_wrapper_$$name.log; failed="$$failed $$name:wrapper"; continue; }; \
	  sta -no_init -no_splash -exit scripts/views_flat.tcl > $(LOGS)/views_flat_$$name.log 2>&1 \
	    || { tail -3 $(LOGS)/views_flat_$$name.log; failed="$$failed $$name:flat"; continue; }; \
	  tclsh scripts/compare_port_slack.tcl $(VIEWS_CHECK_OUT)/$$name.flat.tsv $(VIEWS_CHECK_OUT)/$$name.wrapper.tsv \
	    -optimism $(VIEWS_OPTIMISM_PS) -pessimism $(VIEWS_PESSIMISM_PS) 2>&1 | tee $(LOGS)/views_compare_$$name.log \
	    || failed="$$failed $$name:compare"; \
	done; \
	$(PYTHON_EXE) scripts/gds_readback.py $(VIEWS_OUT)/hrpd.gds 2>&1 | tee $(LOGS)/views_gds.log || failed="$$failed gds"; \
	if [ -n "$$failed" ]; then echo "views-check: failed:$$failed"; exit 1; fi; \
	echo "views-check: every view read back and matched flat timing"

# The comparison must fail on a model with one arc 5 ps optimistic, for
# output setup and for input hold, and on one with an arc 5 ps pessimistic
views-check-test:
	@mkdir -p $(LOGS)
	tclsh scripts/test_views_check.tcl $(VIEWS_OPTIMISM_PS) $(VIEWS_PESSIMISM_PS) 2>&1 | tee $(LOGS)/views_check_test.log

# ----------------------------------------------------------------------------
# Power profile
# ----------------------------------------------------------------------------

# Power of one bench case on any stage database, simulated on that stage's
# netlist. A routed database needs its extracted SPEF in POWER_SPEF. The
# database is only read, so a stage is never rebuilt for it.
POWER_STAGE ?= 4_1_cts
POWER_CASE  ?= workload
POWER_DB    ?= $(FLOW_OUT)/$(POWER_STAGE).odb
POWER_SPEF  ?=
POWER_OUT   ?= $(FLOW_OUT)/power/$(POWER_STAGE)

.PHONY: power-profile power-profile-test

power-profile:
	@mkdir -p $(POWER_OUT)
	POWER_OUT=$(POWER_OUT) scripts/power_profile.sh $(POWER_DB) $(POWER_CASE) $(POWER_SPEF) \
	  2>&1 | tee $(POWER_OUT)/power_profile_$(POWER_CASE).log

# The profile must fail on a missing case, a SAIF that it can't parse, a
# gate-level run that fails (one expected code changed) and too few
# annotated pins. The last two reuse the simulation and activity of a
# power-profile run on the same database.
POWER_TEST := $(POWER_OUT)/test

power-profile-test:
	@mkdir -p $(POWER_TEST)/bad_case
	! POWER_OUT=$(POWER_OUT) scripts/power_profile.sh $(POWER_DB) no_such_case \
	  > $(POWER_TEST)/missing_case.log 2>&1
	grep -q 'FAIL: no case file' $(POWER_TEST)/missing_case.log
	printf '(SAIFILE\n(DURATION 1000)\n(TIMESCALE 1ps)\n(INSTANCE power_profile_tb ((\n' > $(POWER_TEST)/bad.saif
	! $(PYTHON_EXE) scripts/power_profile.py activity $(POWER_TEST)/bad.saif $(POWER_TEST)/bad.txt \
	  > $(POWER_TEST)/bad_saif.log 2>&1
	grep -q 'FAIL: SAIF ends inside an open group' $(POWER_TEST)/bad_saif.log
	cp tests/cases/$(POWER_CASE)/*.hex $(POWER_TEST)/bad_case/
	awk 'NR == 5000 { digit = substr($$0, length($$0) - 1, 1) == "0" ? "1" : "0"; \
	  $$0 = substr($$0, 1, length($$0) - 2) digit substr($$0, length($$0)) } 1' \
	  tests/cases/$(POWER_CASE)/expect_core.hex > $(POWER_TEST)/bad_case/expect_core.hex
	! POWER_OUT=$(POWER_OUT) scripts/power_profile.sh $(POWER_DB) \
	  $$(realpath --relative-to=tests/cases $(POWER_TEST)/bad_case) > $(POWER_TEST)/bad_run.log 2>&1
	grep -q 'FAIL: gate-level run of .* did not pass' $(POWER_TEST)/bad_run.log
	head -1000 $(POWER_OUT)/$(POWER_CASE)/activity.txt > $(POWER_TEST)/short_activity.txt
	! POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_TEST)/short_activity.txt \
	  POWER_RESULTS=$(POWER_TEST) $(OPENROAD) scripts/power_profile.tcl > $(POWER_TEST)/short_activity.log 2>&1
	grep -q 'FAIL: .* above 5%' $(POWER_TEST)/short_activity.log
	@echo "power-profile-test: every bad input failed"

# Port endpoints of the ECO's last view against sign-off's own figures
.PHONY: port-agreement
port-agreement:
	$(PYTHON_EXE) scripts/port_agreement.py $$(ls -t $(FLOW_OUT)/*.ports.tsv | head -1) $(SIGNOFF_OUT)/timing 2>&1 | tee $(LOGS)/port_agreement.log

# ============================================================================
# opens.mk  Open-net check on routed databases
# ============================================================================

FLOW_OUT         ?= build/flow
LOGS             ?= $(FLOW_OUT)/logs
OPENROAD_PYTHON  := openroad -no_init -no_splash -python
OPENS_STAGE      := $(or $(STAGE),6_final)
OPENS_TEST_STAGE ?= 5_2_route
OPENS_TEST_NET   ?= clk
OPENS_TEST_OUT   ?= $(FLOW_OUT)/opens_test
OPENS_TEST_CUT   := $(OPENS_TEST_OUT)/$(OPENS_TEST_STAGE)_cut.odb

.PHONY: check-opens check-opens-test

check-opens: $(FLOW_OUT)/$(OPENS_STAGE).odb
	@mkdir -p $(LOGS)
	$(OPENROAD_PYTHON) scripts/check_opens.py $< > $(LOGS)/check_opens.log 2>&1; \
	  status=$$?; cat $(LOGS)/check_opens.log; exit $$status

# ----------------------------------------------------------------------------
# Test on a cut copy
# ----------------------------------------------------------------------------

# The routed stage must pass whole and fail once one segment of
# OPENS_TEST_NET is removed, with that net and no other reported open
check-opens-test: $(FLOW_OUT)/$(OPENS_TEST_STAGE).odb
	@mkdir -p $(LOGS) $(OPENS_TEST_OUT)
	$(OPENROAD_PYTHON) scripts/check_opens.py $< > $(OPENS_TEST_OUT)/whole.log 2>&1; \
	  status=$$?; cat $(OPENS_TEST_OUT)/whole.log; exit $$status
	$(OPENROAD_PYTHON) scripts/cut_net_wire.py $< $(OPENS_TEST_NET) $(OPENS_TEST_CUT) > $(OPENS_TEST_OUT)/cut.log 2>&1; \
	  status=$$?; cat $(OPENS_TEST_OUT)/cut.log; exit $$status
	status=0; $(OPENROAD_PYTHON) scripts/check_opens.py $(OPENS_TEST_CUT) > $(OPENS_TEST_OUT)/cut_check.log 2>&1 || status=$$?; \
	  cat $(OPENS_TEST_OUT)/cut_check.log; test $$status -eq 1
	grep -qF 'open $(OPENS_TEST_NET) (' $(OPENS_TEST_OUT)/cut_check.log
	grep -q '^check_opens: [0-9]* signal nets checked, 1 open ' $(OPENS_TEST_OUT)/cut_check.log
	status=0; $(OPENROAD_PYTHON) scripts/check_opens.py $(OPENS_TEST_OUT)/missing.odb > $(OPENS_TEST_OUT)/missing.log 2>&1 || status=$$?; \
	  cat $(OPENS_TEST_OUT)/missing.log; test $$status -eq 2
	@echo "check_opens_test: PASS" | tee $(LOGS)/check_opens_test.log

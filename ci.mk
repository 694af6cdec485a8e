# ============================================================================
# ci.mk  Checks that run on every landing
# ============================================================================

CI_OUT     ?= build/ci
FLOW_HOME  ?= /opt/orfs/flow
RTL_LIST   := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
LAG_VALUES := 1 2 3 4 5

.PHONY: ci model-test elaborate cases-check signoff-function check-floorplan-test

ci: model-test elaborate cases-check signoff-function ci-flow signoff-early check-floorplan check-floorplan-test

# Reference model unit tests
model-test:
	python3 -m pytest -q model/test_model.py

# Every N_LAG value from 1 to 5 elaborates in both tools
elaborate:
	mkdir -p $(CI_OUT)
	set -e; for lags in $(LAG_VALUES); do \
	    verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -GN_LAG=$$lags --top-module hrpd \
	        $(RTL_LIST) tb/models/fakeram_256x64.sv > $(CI_OUT)/lint_$$lags.log 2>&1; \
	    TMPDIR=/tmp yosys -q -l $(CI_OUT)/elaborate_$$lags.log -p "read_slang --top hrpd -G N_LAG=$$lags \
	        --blackboxed-module fakeram_256x64 $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v \
	        $(RTL_LIST); hierarchy -check -top hrpd"; \
	    echo "N_LAG=$$lags elaborates"; \
	done

# The committed case files are what the model and tests/gen_cases.py make
cases-check:
	python3 tests/gen_cases.py
	git diff --exit-code --stat -- tests/cases
	test -z "$$(git status --porcelain -- tests/cases)"

# Bench, coverage and mutants on the RTL
signoff-function:
	signoff run signoff/hrpd.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/signoff_function

# The floorplan check catches each deliberately broken input
check-floorplan-test: $(FLOW_OUT)/$(FLOORPLAN_STAGE).odb
	STAGE=$(FLOORPLAN_STAGE) $(OPENROAD) scripts/test_check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan_test_$(FLOORPLAN_STAGE).log

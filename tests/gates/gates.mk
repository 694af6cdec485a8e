# ============================================================================
# gates.mk  Checks of the clock-gate enables
# ============================================================================

.PHONY: gate-check gate-check-test gate-proofs

GATE_OUT         ?= build/gates
GATE_TEST_OUT    ?= build/gates_test
GATE_PROOFS_OUT  ?= build/gate_proofs

# Gated and ungated design in lock-step on every case
gate-check:
	GATE_OUT=$(GATE_OUT) THREADS=$(THREADS) bash tests/gates/gate_check.sh

# The lock-step check must fail on each broken gate enable
gate-check-test:
	GATE_OUT=$(GATE_TEST_OUT) THREADS=$(THREADS) bash tests/gates/gate_check_test.sh

# Each gated unit against its ungated copy, with bad inputs that must fail
gate-proofs:
	FORMAL_OUT=$(GATE_PROOFS_OUT) bash tests/gates/gate_proofs.sh

# ==============================================================================
# tests.mk  Model, unit and bench targets
# ==============================================================================

PYTHON ?= python3

.PHONY: test model-test unit-test bench-test mutants-test

# ------------------------------------------------------------------------------
# Model and generated files
# ------------------------------------------------------------------------------

model-test:
	$(PYTHON) model/gen_tables.py --check
	$(PYTHON) model/prove_schedule.py
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) model/test_model.py

# ------------------------------------------------------------------------------
# Unit benches
# ------------------------------------------------------------------------------

UNIT_SCRIPTS := $(sort $(wildcard tests/unit/run_*.sh))

unit-test:
	@test -n "$(UNIT_SCRIPTS)" || { echo "unit-test: no unit benches found"; exit 1; }
	set -e; for script in $(UNIT_SCRIPTS); do bash $$script; done

# ------------------------------------------------------------------------------
# Top-level bench through the sign-off command
# ------------------------------------------------------------------------------

bench-test:
	signoff lock
	signoff run signoff/lectoure_dfts.toml --only lock,design,bench,mutants -j 8 --out build/signoff-bench

test: model-test unit-test xcheck bench-test

# ------------------------------------------------------------------------------
# Four-state reset check and scan shift simulation
# ------------------------------------------------------------------------------

.PHONY: xcheck scan-test

xcheck:
	bash tests/xcheck/run_xcheck.sh

# the stitched netlist of the latest layout stage, or SCAN_NETLIST=FILE
scan-test:
	bash tests/scan/run_scan.sh $(SCAN_NETLIST)

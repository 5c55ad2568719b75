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
	signoff validate signoff/lectoure_dfts_b.toml
	signoff run signoff/lectoure_dfts.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff-bench

test: model-test unit-test xcheck whitebox-test bench-test compat-test flat-single-test

# ------------------------------------------------------------------------------
# Revisions A1 and B1 on the RTL
# ------------------------------------------------------------------------------

# The locked testbench on the patched RTL must fail exactly on the CTRL
# read-back of the register run, and the patched one must pass every run.
.PHONY: compat-test flat-single-test
compat-test: flat-single-sources
	bash tests/compat/run_compat.sh build/flat_single/rtl

flat-single-test: flat-single-sources
	bash tests/compat/run_compat.sh --patched build/flat_single/rtl

# ------------------------------------------------------------------------------
# Internal-state bench, on the RTL, the six mutants it stands for and its
# faults
# ------------------------------------------------------------------------------

WHITEBOX_MUTANTS := 2 12 93 97 107 110

.PHONY: whitebox-test
whitebox-test:
	bash tests/whitebox/run_whitebox.sh
	set -e; for mutant in $(WHITEBOX_MUTANTS); do \
	  bash tests/expect_fail.sh build/faults/whitebox_$$mutant.log "mutant $$mutant caught" \
	    bash tests/whitebox/run_whitebox.sh --mutant $$mutant; \
	done
	bash tests/expect_fail.sh build/faults/whitebox_late_phase.log "fault late_phase caught" \
	  bash tests/whitebox/run_whitebox.sh --fault late_phase
	bash tests/expect_fail.sh build/faults/whitebox_drop_trail.log "port 0 clock missed the trailing edge" \
	  bash tests/whitebox/run_whitebox.sh --fault drop_trail
	bash tests/expect_fail.sh build/faults/whitebox_late_gate.log "port 1 clock missed the edge that registers" \
	  bash tests/whitebox/run_whitebox.sh --fault late_gate
	bash tests/expect_fail.sh build/faults/whitebox_reset_trail.log "u_bank_.*port [01] clock missed the trailing edge" \
	  bash tests/whitebox/run_whitebox.sh --fault reset_trail
	bash tests/expect_fail.sh build/faults/whitebox_reset_trail_map.log "u_map_ram.*port 0 clock missed the trailing edge" \
	  bash tests/whitebox/run_whitebox.sh --fault reset_trail_map
	bash tests/expect_fail.sh build/faults/whitebox_tag_stage.log "u_xbar[.].*: tag stage 3 holds .* while valid" \
	  bash tests/whitebox/run_whitebox.sh --fault tag_stage
	bash tests/expect_fail.sh build/faults/whitebox_span_idle.log "u_ctrl[.].*: span digit [0-7] holds .* at a pass start" \
	  bash tests/whitebox/run_whitebox.sh --fault span_idle
	bash tests/expect_fail.sh build/faults/whitebox_config_reset.log \
	  "u_regs[.].*: register (enable|irq_enable|page_size|page_gain|taper).* holds .*, where its load enable gives" \
	  bash tests/whitebox/run_whitebox.sh --fault config_reset
	bash tests/expect_fail.sh build/faults/whitebox_early_capture.log \
	  "u_port_[ab][0-3][.].*: register rd_data holds .*, where its load enable gives" \
	  bash tests/whitebox/run_whitebox.sh --fault early_capture
	bash tests/expect_fail.sh build/faults/whitebox_flip_wait_reset.log \
	  "PAGE_FLIP not raised within [0-9]+ cycles after the core reset with the flip pending" \
	  bash tests/whitebox/run_whitebox.sh --fault flip_wait_reset

# ------------------------------------------------------------------------------
# Four-state reset check and scan shift simulation
# ------------------------------------------------------------------------------

.PHONY: xcheck scan-test

xcheck:
	bash tests/xcheck/run_xcheck.sh

# the stitched netlist of the latest layout stage, or SCAN_NETLIST=FILE
scan-test:
	bash tests/scan/run_scan.sh $(SCAN_NETLIST)

# ------------------------------------------------------------------------------
# Sign-off of the finished layout
# ------------------------------------------------------------------------------

FINAL_DIR := build/lectoure_dfts/results/sky130hd/lectoure_dfts/base

.PHONY: signoff final-checks

final-checks:
	bash tests/xcheck/run_xcheck.sh --netlist $(FINAL_DIR)/6_final.v
	bash tests/scan/run_scan.sh $(FINAL_DIR)/6_final.v
	DEF_FILE=$(FINAL_DIR)/6_final.def CONFIG_FILE=flow/config.mk \
	  openroad -no_init -no_splash -exit flow/check_floorplan.tcl
	$(MAKE) --no-print-directory check-spares SPARES_DEF=$(FINAL_DIR)/6_final.def
	$(PYTHON_EXE) flow/pin_table.py check $(FINAL_DIR)/6_final.def flow/pins_release_1_0.tsv

# Each own check on a bad input: every one must fail, with its own message.
# The four-state check loses the reset of out_valid's flop, the scan
# simulation a scan input in the middle of a chain, and the floorplan check a
# lockup latch and, in a second run, the tie of a spare flop's clock. The
# spare check gets a cluster moved off its grid point.
.PHONY: fault-checks
fault-checks:
	bash tests/expect_fail.sh build/faults/xcheck.log \
	  '^xcheck: [0-9]+ cycles checked, [1-9][0-9]* with an unknown control output' \
	  bash tests/xcheck/run_xcheck.sh --fault
	bash tests/expect_fail.sh build/faults/scan.log '^scan: FAIL$$' \
	  bash tests/scan/run_scan.sh --fault --out build/scan/fault $(FINAL_DIR)/6_final.v
	$(MAKE) --no-print-directory check-floorplan-fault
	bash tests/expect_fail.sh build/faults/floorplan_spare_clock.log \
	  '^FAIL: spare flop spare_\S+ is off the chains but not tied off: CLK on ' \
	  env FAULT=spare_clock DEF_FILE=$(FINAL_DIR)/6_final.def CONFIG_FILE=flow/config.mk \
	  openroad -no_init -no_splash -exit flow/check_floorplan.tcl
	$(MAKE) --no-print-directory check-spares-fault
	mkdir -p build/faults
	sed -E '/^    - axi_clk \+ NET/,/(PLACED|FIXED)/s/(PLACED|FIXED) \( 2154410 242 \)/\1 ( 2154870 242 )/' \
	  $(FINAL_DIR)/6_final.def > build/faults/moved_pin.def
	bash tests/expect_fail.sh build/faults/pin_table.log \
	  'release shape not in the layout: axi_clk' \
	  $(PYTHON_EXE) flow/pin_table.py check build/faults/moved_pin.def flow/pins_release_1_0.tsv

# Own checks of stepping B's final layout, and its fixed items
.PHONY: final-checks-b final-checks-a1 final-checks-b1 eco-checks
final-checks-b:
	$(MAKE) --no-print-directory final-checks FINAL_DIR=build/lectoure_dfts/results/sky130hd/lectoure_dfts/$(ECO_LAST)

# The four-state check and the scan simulation of A1 and B1 run on their own
# netlists, with FLAT_SINGLE's flop on its chain.
final-checks-a1:
	$(MAKE) --no-print-directory final-checks FINAL_DIR=build/lectoure_dfts/results/sky130hd/lectoure_dfts/a1

final-checks-b1:
	$(MAKE) --no-print-directory final-checks FINAL_DIR=build/lectoure_dfts/results/sky130hd/lectoure_dfts/b1

eco-checks:
	status=0; \
	$(MAKE) --no-print-directory check-eco || status=1; \
	$(MAKE) --no-print-directory check-eco-fault || status=1; \
	$(MAKE) --no-print-directory equiv-eco || status=1; \
	$(MAKE) --no-print-directory equiv-eco-fault || status=1; \
	exit $$status

# Whole sign-off runs, one at a time; SIGNOFF_FLAGS=--release for a release
SIGNOFF_FLAGS ?=

.PHONY: signoff-base signoff-b signoff-a1 signoff-b1 own-checks
signoff-base:
	signoff run signoff/lectoure_dfts.toml -j 8 $(SIGNOFF_FLAGS)

signoff-b:
	signoff run signoff/lectoure_dfts_b.toml -D round=$(ECO_LAST) -j 8 $(SIGNOFF_FLAGS)

signoff-a1: metal-eco-a1
	signoff run signoff/lectoure_dfts_a1.toml -j 8 $(SIGNOFF_FLAGS)

signoff-b1: metal-eco-b1
	signoff run signoff/lectoure_dfts_b1.toml -j 8 $(SIGNOFF_FLAGS)

own-checks:
	status=0; \
	$(MAKE) --no-print-directory final-checks || status=1; \
	$(MAKE) --no-print-directory equiv-final || status=1; \
	$(MAKE) --no-print-directory fault-checks || status=1; \
	$(MAKE) --no-print-directory final-checks-b || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory final-checks-a1 || status=1; \
	$(MAKE) --no-print-directory final-checks-b1 || status=1; \
	$(MAKE) --no-print-directory equiv-metal || status=1; \
	$(MAKE) --no-print-directory check-metal-nets || status=1; \
	$(MAKE) --no-print-directory check-metal-nets-fault || status=1; \
	$(MAKE) --no-print-directory compat-test || status=1; \
	$(MAKE) --no-print-directory flat-single-test || status=1; \
	$(MAKE) --no-print-directory flat-single-mutants || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory check-views-fault || status=1; \
	exit $$status

# The command's verdict decides, and the own checks run either way. The ECO
# rounds are built beside the base's whole run, the metal-only change beside
# stepping B's, and the own checks beside A1's. Two whole runs never overlap.
signoff: gds
	signoff lock
	status=0; \
	$(MAKE) --no-print-directory -k -j2 signoff-base eco || status=1; \
	$(MAKE) --no-print-directory -k -j2 signoff-b metal-eco || status=1; \
	$(MAKE) --no-print-directory -k -j2 signoff-a1 own-checks || status=1; \
	$(MAKE) --no-print-directory signoff-b1 || status=1; \
	$(MAKE) --no-print-directory timing-review-all || status=1; \
	exit $$status

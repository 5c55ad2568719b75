# ==============================================================================
# checks.mk  Fixed items and disturbed count of the ECO rounds
# ==============================================================================

ECO_LAST      ?= eco$(lastword $(ECO_ROUNDS))
ECO_LIMIT     ?= 4.0
ECO_RESULTS   ?= $(BUILD_DIR)/results/sky130hd/$(DESIGN)
ECO_BASE_DEF  ?= $(ECO_RESULTS)/base/6_final.def
ECO_LAST_DEF  ?= $(ECO_RESULTS)/$(ECO_LAST)/6_final.def
ECO_CHECK_DIR ?= $(PROJECT_DIR)/build/eco-checks
ECO_INPUTS    ?= $(ECO_CHECK_DIR)/inputs
ECO_CHECK      = $(PYTHON_EXE) $(PROJECT_DIR)/eco/check_eco.py

.PHONY: check-eco check-eco-fault eco-check-inputs eco-check-controls

# ------------------------------------------------------------------------------
# Last round against the base
# ------------------------------------------------------------------------------

check-eco:
	mkdir -p $(ECO_CHECK_DIR)
	set -o pipefail; $(ECO_CHECK) compare --limit $(ECO_LIMIT) $(ECO_BASE_DEF) $(ECO_LAST_DEF) \
	  | tee $(ECO_CHECK_DIR)/$(ECO_LAST).log

# ------------------------------------------------------------------------------
# Runs on edited copies of the base
# ------------------------------------------------------------------------------

# The base against itself and a legal ECO (four cells resized, two moved, one
# buffer added, fill moved) must pass with exact figures. Each bad layout must
# then fail on its own check and on no other. The moved clock sink may sit on
# a clock gate's own output net, which keeps the name that synthesis gave it,
# and the resize of 5% rounds up to whole cells, so its share is 5.00x%. A
# base without spares gives no spare_moved.def, and that fault run then fails.
ECO_FAULTS := macro_moved stripe_shortened clock_sink_moved clock_function spare_moved mass_resize \
              truncated missing

ECO_EXPECT_macro_moved       := ^    u_map_ram\.u_sram moved from
ECO_VERDICT_macro_moved      := ^eco-check: FAIL \(macros\)$$
ECO_EXPECT_stripe_shortened  := ^      missing  ROUTED met5 3200 \+ SHAPE STRIPE
ECO_VERDICT_stripe_shortened := ^eco-check: FAIL \(power grid\)$$
ECO_EXPECT_clock_sink_moved  := ^    clock sink \S+/CLK moved from net \S+ to net \S+
ECO_VERDICT_clock_sink_moved := ^eco-check: FAIL \(clock tree\)$$
ECO_EXPECT_clock_function    := ^    tree cell \S+ changed function
ECO_VERDICT_clock_function   := ^eco-check: FAIL \(clock tree\)$$
ECO_EXPECT_spare_moved       := ^    spare spare_\S+ moved from
ECO_VERDICT_spare_moved      := ^eco-check: FAIL \(spares\)$$
ECO_EXPECT_mass_resize       := ^    5\.00[0-9]% is above the limit of 4\.0%
ECO_VERDICT_mass_resize      := ^eco-check: FAIL \(disturbed\)$$
ECO_EXPECT_truncated         := ^eco-check: FAIL, the file ends inside
ECO_VERDICT_truncated        := $(ECO_EXPECT_truncated)
ECO_EXPECT_missing           := ^eco-check: FAIL, cannot read
ECO_VERDICT_missing          := $(ECO_EXPECT_missing)

check-eco-fault: eco-check-controls $(addprefix eco-check-fault-,$(ECO_FAULTS))
	@echo "check-eco-fault: both controls passed and all $(words $(ECO_FAULTS)) bad layouts failed"

# The base DEF must never be a prerequisite here: the Makefile has a rule for
# it, and a newer source would rebuild the frozen layout.
eco-check-inputs:
	$(ECO_CHECK) test-inputs $(ECO_BASE_DEF) $(ECO_INPUTS)

eco-check-controls: eco-check-inputs
	$(ECO_CHECK) compare $(ECO_BASE_DEF) $(ECO_BASE_DEF) > $(ECO_CHECK_DIR)/base.log
	grep -q '^eco-check disturbed: PASS, 0 of ' $(ECO_CHECK_DIR)/base.log
	$(ECO_CHECK) compare $(ECO_BASE_DEF) $(ECO_INPUTS)/sample.def > $(ECO_CHECK_DIR)/sample.log
	grep -q '^eco-check clock tree: PASS, .* 1 resized, 0 moved$$' $(ECO_CHECK_DIR)/sample.log
	grep -q '^eco-check disturbed: PASS, 6 of ' $(ECO_CHECK_DIR)/sample.log
	grep -q '^eco-check spares: PASS, ' $(ECO_CHECK_DIR)/sample.log
	grep -q '^    resized 4, moved 2, added 1, removed 0, counted once each: 6$$' $(ECO_CHECK_DIR)/sample.log
	@echo "eco-check-controls: the base and the legal ECO passed with the expected figures"

eco-check-fault-%: eco-check-inputs
	bash $(PROJECT_DIR)/tests/expect_fail.sh $(ECO_CHECK_DIR)/$*.log '$(ECO_EXPECT_$*)' \
	  $(ECO_CHECK) compare $(ECO_BASE_DEF) $(ECO_INPUTS)/$*.def
	@grep -E -q '$(ECO_VERDICT_$*)' $(ECO_CHECK_DIR)/$*.log \
	  || { echo "eco-check-fault-$*: failed, but not on its own check alone"; exit 1; }

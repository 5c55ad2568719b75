# ==============================================================================
# power.mk  Sign-off power of both revisions by group, unit and SRAM port
# ==============================================================================

# The whole sign-off runs of make signoff and the layouts that they read
POWER_BASE_RUN ?= $(PROJECT_DIR)/build/signoff/$(DESIGN)
POWER_BASE_DEF ?= $(RESULTS_DIR)/6_final.def
POWER_B_RUN    ?= $(PROJECT_DIR)/build/signoff/$(DESIGN)_b
POWER_B_DEF    ?= $(BUILD_DIR)/results/sky130hd/$(DESIGN)/$(ECO_LAST)/6_final.def
POWER_A1_RUN   ?= $(PROJECT_DIR)/build/signoff/$(DESIGN)_a1
POWER_A1_DEF   ?= $(BUILD_DIR)/results/sky130hd/$(DESIGN)/a1/6_final.def
POWER_B1_RUN   ?= $(PROJECT_DIR)/build/signoff/$(DESIGN)_b1
POWER_B1_DEF   ?= $(BUILD_DIR)/results/sky130hd/$(DESIGN)/b1/6_final.def
POWER_ORIGIN   ?= $(PROJECT_DIR)/build/cell-origin/lists
POWER_OUT      ?= $(PROJECT_DIR)/build/power

POWER_GROUPS = $(PYTHON_EXE) $(PROJECT_DIR)/flow/power_groups.py --origin $(POWER_ORIGIN)

.PHONY: power-report power-report-fault

power-report:
	mkdir -p $(POWER_OUT)
	$(POWER_GROUPS) --run $(POWER_BASE_RUN) --def $(POWER_BASE_DEF) --name "base (12.5 ns)" \
	  > $(POWER_OUT)/base.txt
	$(POWER_GROUPS) --run $(POWER_B_RUN) --def $(POWER_B_DEF) --name "stepping B (12.0 ns)" \
	  > $(POWER_OUT)/stepping_b.txt
	$(POWER_GROUPS) --run $(POWER_A1_RUN) --def $(POWER_A1_DEF) --name "A1 (12.5 ns)" \
	  > $(POWER_OUT)/a1.txt
	$(POWER_GROUPS) --run $(POWER_B1_RUN) --def $(POWER_B1_DEF) --name "B1 (12.0 ns)" \
	  > $(POWER_OUT)/b1.txt
	@grep -A8 '^TOTAL' $(POWER_OUT)/base.txt $(POWER_OUT)/stepping_b.txt $(POWER_OUT)/a1.txt $(POWER_OUT)/b1.txt \
	  | grep -E 'rebuilt|report.json'

# The same on a copy of the base's run whose instances.tsv has one line cut
# short: it must fail, and on that line.
POWER_FAULT_RUN := $(POWER_OUT)/fault/run

power-report-fault:
	rm -rf $(POWER_FAULT_RUN)
	mkdir -p $(POWER_FAULT_RUN)/power $(POWER_FAULT_RUN)/activity
	cp $(POWER_BASE_RUN)/report.json $(POWER_FAULT_RUN)/
	cp $(POWER_BASE_RUN)/power/power.tcl $(POWER_BASE_RUN)/power/macro*.lib $(POWER_FAULT_RUN)/power/
	cp $(POWER_BASE_RUN)/activity/activity.tcl $(POWER_BASE_RUN)/activity/run.log $(POWER_FAULT_RUN)/activity/
	awk -F'\t' 'NR == 5000 { print $$1 "\t" $$2 "\t" $$3; next } { print }' \
	  $(POWER_BASE_RUN)/power/instances.tsv > $(POWER_FAULT_RUN)/power/instances.tsv
	bash $(PROJECT_DIR)/tests/expect_fail.sh $(POWER_OUT)/fault/power_groups.log \
	  "instances.tsv line 5000: expected 6 tab-separated fields, found 3" \
	  $(POWER_GROUPS) --run $(POWER_FAULT_RUN) --def $(POWER_BASE_DEF) --name "base, damaged"

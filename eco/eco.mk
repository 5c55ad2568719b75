# ==============================================================================
# eco.mk  Timing ECO rounds of stepping B on the base's routed database
# ==============================================================================

ECO_PERIOD  := 12.0
ECO_HOME    := $(BUILD_DIR)/results/sky130hd/$(DESIGN)
ECO_SLACK   := $(PROJECT_DIR)/build/eco
ECO_ROUNDS  := $(sort $(patsubst $(PROJECT_DIR)/eco/round%.tcl,%,$(wildcard $(PROJECT_DIR)/eco/round*.tcl)))
ECO_LAST    ?= eco$(lastword $(ECO_ROUNDS))
ECO_SOURCES := $(addprefix $(PROJECT_DIR)/eco/,setup.tcl finish.tcl clock_skew.tcl) \
               $(PROJECT_DIR)/tools/eco_settings.tcl $(PROJECT_DIR)/flow/route_setup.tcl \
               $(PROJECT_DIR)/constraints/func.sdc

.PHONY: eco eco-slack
eco: $(ECO_HOME)/$(ECO_LAST)/6_final.gds
eco-slack: $(ECO_SLACK)/$(ECO_LAST)/parasitics/ss_100C_1v60.spef

# ------------------------------------------------------------------------------
# Sign-off extraction and timing of each database
# ------------------------------------------------------------------------------

# The sign-off command's slack group extracts the layout and times it in both
# modes. Its parasitics are the start of the next round.
$(ECO_SLACK)/base/parasitics/ss_100C_1v60.spef: $(RESULTS_DIR)/6_final.gds
	mkdir -p $(ECO_SLACK)
	signoff run signoff/$(DESIGN).toml --only slack -j 4 --out $(ECO_SLACK)/base \
	  > $(ECO_SLACK)/base.log 2>&1 || true
	tail -3 $(ECO_SLACK)/base.log
	test -f $@ -a -f $(@D)/ff_n40C_1v95.spef

$(ECO_SLACK)/eco%/parasitics/ss_100C_1v60.spef: $(ECO_HOME)/eco%/6_final.gds
	mkdir -p $(ECO_SLACK)
	signoff run signoff/$(DESIGN)_b.toml -D round=eco$* --only slack -j 4 --out $(ECO_SLACK)/eco$* \
	  > $(ECO_SLACK)/eco$*.log 2>&1 || true
	tail -3 $(ECO_SLACK)/eco$*.log
	test -f $@ -a -f $(@D)/ff_n40C_1v95.spef

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------

# Round N starts from round N-1, and round 1 from the base. Rounds are
# numbered from 1 without gaps.
eco_start = $(if $(filter 1,$(1)),base,eco$(word $(1),0 $(ECO_ROUNDS)))

define ECO_ROUND
$(ECO_HOME)/eco$(1)/6_1_fill.odb: $(PROJECT_DIR)/eco/round$(1).tcl $(ECO_SOURCES) \
    $(ECO_HOME)/$(call eco_start,$(1))/6_final.gds \
    $(ECO_SLACK)/$(call eco_start,$(1))/parasitics/ss_100C_1v60.spef
	rm -rf $(ECO_HOME)/eco$(1)
	mkdir -p $(ECO_HOME)/eco$(1)
	PROJECT_DIR=$(PROJECT_DIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	  SRAM_LIB_FILES="$(VIEW_LIBS)" FILL_CELLS="$(ECO_FILL_CELLS)" CORE_PERIOD=$(ECO_PERIOD) \
	  ECO_START_ODB=$(ECO_HOME)/$(call eco_start,$(1))/6_final.odb ECO_SDC_FILE=$(SDC_FILE) \
	  ECO_SLOW_SPEF=$(ECO_SLACK)/$(call eco_start,$(1))/parasitics/ss_100C_1v60.spef \
	  ECO_FAST_SPEF=$(ECO_SLACK)/$(call eco_start,$(1))/parasitics/ff_n40C_1v95.spef \
	  ECO_TOOL_SETTINGS=$(PROJECT_DIR)/tools/eco_settings.tcl ECO_OUT_DIR=$(ECO_HOME)/eco$(1) \
	  $(PNR_CMD) $(PROJECT_DIR)/eco/round$(1).tcl > $(ECO_HOME)/eco$(1)/round.log 2>&1 \
	  || { tail -20 $(ECO_HOME)/eco$(1)/round.log; exit 1; }
	grep -A12 "^=== start of round" $(ECO_HOME)/eco$(1)/round.log | head -14
	grep -A12 "^=== end of round" $(ECO_HOME)/eco$(1)/round.log

$(ECO_HOME)/eco$(1)/6_final.gds: $(ECO_HOME)/eco$(1)/6_1_fill.odb $(PROJECT_DIR)/flow/gds_pins.py
	cp $(ECO_HOME)/eco$(1)/6_1_fill.sdc $(ECO_HOME)/eco$(1)/6_final.sdc
	$(ORFS) -j1 FLOW_VARIANT=eco$(1) $(ORFS_KEEP) do-6_report
	$(ORFS) -j1 FLOW_VARIANT=eco$(1) $(ORFS_KEEP) do-gds
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/gds_pins.py $(ECO_HOME)/eco$(1)/6_1_merged.gds $$@
endef

ECO_FILL_CELLS := sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

$(foreach round,$(ECO_ROUNDS),$(eval $(call ECO_ROUND,$(round))))

# ------------------------------------------------------------------------------
# Picture of the last round
# ------------------------------------------------------------------------------

.PHONY: eco-image
eco-image: $(BUILD_DIR)/$(DESIGN)_b_routed.png

$(BUILD_DIR)/$(DESIGN)_b_routed.png: $(ECO_HOME)/$(ECO_LAST)/6_final.gds
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO_HOME)/$(ECO_LAST)/6_final.def \
	  IMAGE_FILE=$(BUILD_DIR)/$(DESIGN)_b_routed_full.png SHOW_ROUTES=1 \
	  openroad -no_init -no_splash -exit $(PROJECT_DIR)/flow/image.tcl
	magick $(BUILD_DIR)/$(DESIGN)_b_routed_full.png -resize 1200x $@

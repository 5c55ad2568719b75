# ==============================================================================
# review.mk  Timing review of a level's final database
# ==============================================================================

# Extraction of the sign-off runs of make signoff
REVIEW_BASE_SPEF_DIR ?= $(PROJECT_DIR)/build/signoff/$(DESIGN)/parasitics
REVIEW_B_SPEF_DIR    ?= $(PROJECT_DIR)/build/signoff/$(DESIGN)_b/parasitics
REVIEW_B_ODB          = $(BUILD_DIR)/results/sky130hd/$(DESIGN)/$(ECO_LAST)/6_final.odb

REVIEW_ODB      ?= $(RESULTS_DIR)/6_final.odb
REVIEW_PERIOD   ?= 12.5
REVIEW_SPEF_DIR ?= $(REVIEW_BASE_SPEF_DIR)
REVIEW_NAME     ?= base
REVIEW_THREADS  ?= 4

REVIEW_DIR       := $(PROJECT_DIR)/build/timing-review
REVIEW_REPORT     = $(REVIEW_DIR)/$(REVIEW_NAME).rpt
REVIEW_LOG        = $(REVIEW_DIR)/$(REVIEW_NAME).log
REVIEW_SLOW      := ss_100C_1v60
REVIEW_FAST      := ff_n40C_1v95
REVIEW_SLOW_LIBS  = $(CELL_LIBS)/sky130_fd_sc_hd__$(REVIEW_SLOW).lib $(SRAM_LIBS)
REVIEW_FAST_LIBS  = $(CELL_LIBS)/sky130_fd_sc_hd__$(REVIEW_FAST).lib $(SRAM_LIBS)
REVIEW_INPUTS     = $(REVIEW_ODB) $(REVIEW_SPEF_DIR)/$(REVIEW_SLOW).spef $(REVIEW_SPEF_DIR)/$(REVIEW_FAST).spef \
                    $(sort $(REVIEW_SLOW_LIBS) $(REVIEW_FAST_LIBS))

.PHONY: timing-review timing-review-base timing-review-b timing-review-a1 timing-review-b1 timing-review-all

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

timing-review-base:
	$(MAKE) --no-print-directory timing-review REVIEW_ODB=$(RESULTS_DIR)/6_final.odb REVIEW_PERIOD=12.5 \
	  REVIEW_SPEF_DIR=$(REVIEW_BASE_SPEF_DIR) REVIEW_NAME=base

timing-review-b:
	$(MAKE) --no-print-directory timing-review REVIEW_ODB=$(REVIEW_B_ODB) REVIEW_PERIOD=$(ECO_PERIOD) \
	  REVIEW_SPEF_DIR=$(REVIEW_B_SPEF_DIR) REVIEW_NAME=stepping_b

timing-review-a1:
	$(MAKE) --no-print-directory timing-review REVIEW_ODB=$(BUILD_DIR)/results/sky130hd/$(DESIGN)/a1/6_final.odb \
	  REVIEW_PERIOD=12.5 REVIEW_SPEF_DIR=$(PROJECT_DIR)/build/signoff/$(DESIGN)_a1/parasitics REVIEW_NAME=a1

timing-review-b1:
	$(MAKE) --no-print-directory timing-review REVIEW_ODB=$(BUILD_DIR)/results/sky130hd/$(DESIGN)/b1/6_final.odb \
	  REVIEW_PERIOD=$(ECO_PERIOD) REVIEW_SPEF_DIR=$(PROJECT_DIR)/build/signoff/$(DESIGN)_b1/parasitics REVIEW_NAME=b1

timing-review-all:
	status=0; \
	for level in base b a1 b1; do \
	  $(MAKE) --no-print-directory timing-review-$$level || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# One level
# ------------------------------------------------------------------------------

timing-review: NUM_CORES = $(REVIEW_THREADS)

# The inputs are checked rather than made prerequisites, so that make never
# rebuilds a released database or starts an extraction.
timing-review:
	@for file in $(REVIEW_INPUTS); do \
	  test -f $$file || { echo "timing-review: missing $$file"; exit 1; }; \
	done
	mkdir -p $(REVIEW_DIR)
	rm -f $(REVIEW_REPORT) $(REVIEW_REPORT).part
	ODB_FILE=$(REVIEW_ODB) CORE_PERIOD=$(REVIEW_PERIOD) LEVEL=$(REVIEW_NAME) \
	  SLOW_CORNER=$(REVIEW_SLOW) SLOW_SPEF=$(REVIEW_SPEF_DIR)/$(REVIEW_SLOW).spef SLOW_LIB_FILES="$(REVIEW_SLOW_LIBS)" \
	  FAST_CORNER=$(REVIEW_FAST) FAST_SPEF=$(REVIEW_SPEF_DIR)/$(REVIEW_FAST).spef FAST_LIB_FILES="$(REVIEW_FAST_LIBS)" \
	  FUNC_SDC=$(PROJECT_DIR)/constraints/func.sdc SHIFT_SDC=$(PROJECT_DIR)/constraints/shift.sdc \
	  REPORT_FILE=$(REVIEW_REPORT).part \
	  $(PNR_CMD) $(PROJECT_DIR)/flow/timing_review.tcl > $(REVIEW_LOG) 2>&1 \
	  || { tail -n 20 $(REVIEW_LOG); exit 1; }
	mv $(REVIEW_REPORT).part $(REVIEW_REPORT)
	@grep '^timing_review:' $(REVIEW_LOG)

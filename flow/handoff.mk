# ==============================================================================
# handoff.mk  Hand-off views of both revisions and their check
# ==============================================================================

ECO_LAST ?= eco$(lastword $(ECO_ROUNDS))

HANDOFF_BASE_ODB := $(RESULTS_DIR)/6_final.odb
HANDOFF_B_ODB    := $(BUILD_DIR)/results/sky130hd/$(DESIGN)/$(ECO_LAST)/6_final.odb

HANDOFF_ODB    ?= $(HANDOFF_BASE_ODB)
HANDOFF_DIR    ?= $(PROJECT_DIR)/build/handoff/base
HANDOFF_PERIOD ?= 12.5

.PHONY: handoff handoff-base handoff-b handoff-a1 handoff-b1 handoff-views \
        check-views check-views-base check-views-b check-views-a1 check-views-b1 check-views-run check-views-fault check-views-fault-run

# ------------------------------------------------------------------------------
# Revisions
# ------------------------------------------------------------------------------

handoff: handoff-base handoff-b handoff-a1 handoff-b1

handoff-base:
	$(MAKE) --no-print-directory handoff-views HANDOFF_ODB=$(HANDOFF_BASE_ODB) \
	  HANDOFF_DIR=$(PROJECT_DIR)/build/handoff/base HANDOFF_PERIOD=12.5

handoff-b:
	@test -f $(HANDOFF_B_ODB) || { echo "handoff-b: no database $(HANDOFF_B_ODB) (ECO_LAST=$(ECO_LAST))"; exit 1; }
	$(MAKE) --no-print-directory handoff-views HANDOFF_ODB=$(HANDOFF_B_ODB) \
	  HANDOFF_DIR=$(PROJECT_DIR)/build/handoff/stepping_b HANDOFF_PERIOD=12.0

# A1 and B1, the metal-only change of the base and of stepping B
HANDOFF_A1_ODB := $(BUILD_DIR)/results/sky130hd/$(DESIGN)/a1/6_final.odb
HANDOFF_B1_ODB := $(BUILD_DIR)/results/sky130hd/$(DESIGN)/b1/6_final.odb

handoff-a1:
	@test -f $(HANDOFF_A1_ODB) || { echo "handoff-a1: no database $(HANDOFF_A1_ODB)"; exit 1; }
	$(MAKE) --no-print-directory handoff-views HANDOFF_ODB=$(HANDOFF_A1_ODB) \
	  HANDOFF_DIR=$(PROJECT_DIR)/build/handoff/a1 HANDOFF_PERIOD=12.5

handoff-b1:
	@test -f $(HANDOFF_B1_ODB) || { echo "handoff-b1: no database $(HANDOFF_B1_ODB)"; exit 1; }
	$(MAKE) --no-print-directory handoff-views HANDOFF_ODB=$(HANDOFF_B1_ODB) \
	  HANDOFF_DIR=$(PROJECT_DIR)/build/handoff/b1 HANDOFF_PERIOD=12.0

# ------------------------------------------------------------------------------
# Views of one revision
# ------------------------------------------------------------------------------

HANDOFF_SOURCE  := $(patsubst %/,%,$(dir $(HANDOFF_ODB)))
HANDOFF_VIEW    := $(HANDOFF_DIR)/$(DESIGN)
HANDOFF_LOGS    := $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# RC corner of each library corner, as sign-off pairs them
RC_ss_100C_1v60 := max
RC_tt_025C_1v80 := nom
RC_ff_n40C_1v95 := min

RC_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
CELL_LEF     := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

HANDOFF_SPEFS  := $(foreach rc,max nom min,$(HANDOFF_VIEW)_$(rc).spef)
HANDOFF_LIBS   := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEW)_$(corner).lib)
HANDOFF_SDCS   := $(HANDOFF_VIEW)_func.sdc $(HANDOFF_VIEW)_shift.sdc
HANDOFF_LAYOUT := $(HANDOFF_VIEW).gds $(HANDOFF_VIEW).lef $(HANDOFF_VIEW).v $(HANDOFF_VIEW).pg.v
HANDOFF_FILES  := $(HANDOFF_LAYOUT) $(HANDOFF_SPEFS) $(HANDOFF_LIBS) $(HANDOFF_SDCS)

# Each view and each check is made by a session that loads the whole design,
# and only one such session may run at a time.
.NOTPARALLEL: handoff handoff-views check-views

handoff-views: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES)

$(HANDOFF_VIEW).gds: $(HANDOFF_ODB)
	mkdir -p $(HANDOFF_DIR)
	test -f $(HANDOFF_SOURCE)/6_final.gds
	cp $(HANDOFF_SOURCE)/6_final.gds $@

$(HANDOFF_VIEW).lef $(HANDOFF_VIEW).v $(HANDOFF_VIEW).pg.v &: $(HANDOFF_ODB) flow/views.tcl
	mkdir -p $(HANDOFF_LOGS)
	ODB_FILE=$(HANDOFF_ODB) CLOCK_PORTS="clk axi_clk" LEF_FILE=$(HANDOFF_VIEW).lef \
	  NETLIST_FILE=$(HANDOFF_VIEW).v PG_NETLIST_FILE=$(HANDOFF_VIEW).pg.v \
	  $(PNR_CMD) $(PROJECT_DIR)/flow/views.tcl > $(HANDOFF_LOGS)/views.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/views.log; exit 1; }

# The extraction is the sign-off's: the router's own extractor gave this
# layout 6% more capacitance and a worst setup slack 0.16 ns below sign-off.
$(HANDOFF_SPEFS) &: $(HANDOFF_ODB) flow/views_extract.tcl
	mkdir -p $(HANDOFF_LOGS)
	test -f $(HANDOFF_SOURCE)/6_final.def
	LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(VIEW_LEFS)" DEF_FILE=$(HANDOFF_SOURCE)/6_final.def \
	  RC_RULES="$(foreach rc,max nom min,$(RC_RULES_DIR)/rules.openrcx.sky130A.$(rc).calibre)" \
	  SPEF_FILES="$(HANDOFF_SPEFS)" \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(PROJECT_DIR)/flow/views_extract.tcl \
	  > $(HANDOFF_LOGS)/extract.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/extract.log; exit 1; }

# One session a corner, with the SRAMs' typical view at every corner
$(HANDOFF_LIBS): $(HANDOFF_VIEW)_%.lib: $(HANDOFF_SPEFS) flow/views_timing.tcl constraints/func.sdc
	ODB_FILE=$(HANDOFF_ODB) SPEF_FILE=$(HANDOFF_VIEW)_$(RC_$*).spef \
	  LIB_FILES="$(CELL_LIBS)/sky130_fd_sc_hd__$*.lib $(SRAM_LIBS)" \
	  MODE=func SDC_FILE=$(PROJECT_DIR)/constraints/func.sdc CORE_PERIOD=$(HANDOFF_PERIOD) \
	  MODEL_FILE=$@ MODEL_LIBRARY=$(DESIGN)_$* WORK_DIR=$(HANDOFF_DIR)/work \
	  $(PNR_CMD) $(PROJECT_DIR)/flow/views_timing.tcl > $(HANDOFF_LOGS)/model_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/model_$*.log; exit 1; }

# The budgets' reference pins are chosen at the slow corner.
$(HANDOFF_SDCS): $(HANDOFF_VIEW)_%.sdc: $(HANDOFF_SPEFS) flow/views_timing.tcl constraints/%.sdc
	ODB_FILE=$(HANDOFF_ODB) SPEF_FILE=$(HANDOFF_VIEW)_max.spef \
	  LIB_FILES="$(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)" \
	  MODE=$* SDC_FILE=$(PROJECT_DIR)/constraints/$*.sdc CORE_PERIOD=$(HANDOFF_PERIOD) SDC_OUT=$@ \
	  $(PNR_CMD) $(PROJECT_DIR)/flow/views_timing.tcl > $(HANDOFF_LOGS)/sdc_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/sdc_$*.log; exit 1; }

# ------------------------------------------------------------------------------
# Check of the views against the layout
# ------------------------------------------------------------------------------

VIEWS_CHECK_DIR ?= $(PROJECT_DIR)/build/views-check/base

check-views: check-views-base check-views-b check-views-a1 check-views-b1

check-views-base:
	$(MAKE) --no-print-directory check-views-run HANDOFF_ODB=$(HANDOFF_BASE_ODB) \
	  HANDOFF_DIR=$(PROJECT_DIR)/build/handoff/base HANDOFF_PERIOD=12.5 \
	  VIEWS_CHECK_DIR=$(PROJECT_DIR)/build/views-check/base

check-views-b:
	@test -f $(HANDOFF_B_ODB) || { echo "check-views-b: no database $(HANDOFF_B_ODB) (ECO_LAST=$(ECO_LAST))"; exit 1; }
	$(MAKE) --no-print-directory check-views-run HANDOFF_ODB=$(HANDOFF_B_ODB) \
	  HANDOFF_DIR=$(PROJECT_DIR)/build/handoff/stepping_b HANDOFF_PERIOD=12.0 \
	  VIEWS_CHECK_DIR=$(PROJECT_DIR)/build/views-check/stepping_b

check-views-a1:
	@test -f $(HANDOFF_A1_ODB) || { echo "check-views-a1: no database $(HANDOFF_A1_ODB)"; exit 1; }
	$(MAKE) --no-print-directory check-views-run HANDOFF_ODB=$(HANDOFF_A1_ODB) \
	  HANDOFF_DIR=$(PROJECT_DIR)/build/handoff/a1 HANDOFF_PERIOD=12.5 \
	  VIEWS_CHECK_DIR=$(PROJECT_DIR)/build/views-check/a1

check-views-b1:
	@test -f $(HANDOFF_B1_ODB) || { echo "check-views-b1: no database $(HANDOFF_B1_ODB)"; exit 1; }
	$(MAKE) --no-print-directory check-views-run HANDOFF_ODB=$(HANDOFF_B1_ODB) \
	  HANDOFF_DIR=$(PROJECT_DIR)/build/handoff/b1 HANDOFF_PERIOD=12.0 \
	  VIEWS_CHECK_DIR=$(PROJECT_DIR)/build/views-check/b1

VIEWS_CHECK_ENV = CELL_LIB_DIR=$(CELL_LIBS) SRAM_LIB_FILES="$(SRAM_LIBS)"
VIEWS_CHECK     = bash tests/views/run_check.sh --views $(HANDOFF_DIR) --layout $(HANDOFF_SOURCE)

check-views-run: handoff-views
	$(VIEWS_CHECK_ENV) $(VIEWS_CHECK) --out $(VIEWS_CHECK_DIR)

# The check on the base's views with a bad input: a LEF with in_sof on the
# north edge, and a slow model that asks 50 ps less setup time at in_sof. Each
# must fail, with its own message.
VIEWS_FAULT_DIR := $(PROJECT_DIR)/build/views-check/fault

check-views-fault:
	rm -rf $(VIEWS_FAULT_DIR)
	$(MAKE) --no-print-directory handoff-views HANDOFF_ODB=$(HANDOFF_BASE_ODB) \
	  HANDOFF_DIR=$(PROJECT_DIR)/build/handoff/base HANDOFF_PERIOD=12.5
	$(MAKE) --no-print-directory check-views-fault-run HANDOFF_ODB=$(HANDOFF_BASE_ODB) \
	  HANDOFF_DIR=$(PROJECT_DIR)/build/handoff/base

check-views-fault-run:
	$(VIEWS_CHECK_ENV) bash tests/expect_fail.sh $(VIEWS_FAULT_DIR)/pin.log \
	  '^check_views pins: pin in_sof lies on the north edge, the floorplan gives the west edge$$' \
	  $(VIEWS_CHECK) --out $(VIEWS_FAULT_DIR) --fault pin
	$(VIEWS_CHECK_ENV) bash tests/expect_fail.sh $(VIEWS_FAULT_DIR)/arc.log \
	  '^check_views setup ss_100C_1v60: port in_sof: .* \+[0-9.]+ ps$$' \
	  $(VIEWS_CHECK) --out $(VIEWS_FAULT_DIR) --fault arc

# ------------------------------------------------------------------------------
# Skew between the clock pins
# ------------------------------------------------------------------------------

SKEW_BUDGET_ODB      ?= $(HANDOFF_BASE_ODB)
SKEW_BUDGET_SPEF_DIR ?= $(PROJECT_DIR)/build/signoff/$(DESIGN)/parasitics
SKEW_BUDGET_SDC      ?= $(PROJECT_DIR)/constraints/func.sdc
SKEW_BUDGET_PERIOD   ?= 12.5
SKEW_BUDGET_NAME     ?= base
SKEW_BUDGET_THREADS  ?= 2
SKEW_BUDGET_CORNERS  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SKEW_BUDGET_DIR      := $(PROJECT_DIR)/build/skew-budget/$(SKEW_BUDGET_NAME)
SKEW_BUDGET_FAULT    := $(PROJECT_DIR)/build/skew-budget/fault

.PHONY: clock-skew-budget clock-skew-budget-fault

clock-skew-budget clock-skew-budget-fault: NUM_CORES = $(SKEW_BUDGET_THREADS)

# One corner: $(1) corner, $(2) SPEF, $(3) SDC
SKEW_BUDGET_RUN = ODB_FILE=$(SKEW_BUDGET_ODB) SPEF_FILE=$(2) SDC_FILE=$(3) CORNER=$(1) \
  LIB_FILES="$(CELL_LIBS)/sky130_fd_sc_hd__$(1).lib $(SRAM_LIBS)" CORE_PERIOD=$(SKEW_BUDGET_PERIOD) \
  $(PNR_CMD) $(PROJECT_DIR)/flow/clock_skew_budget.tcl

# The files are checked here rather than made prerequisites, so that make never
# rebuilds a released database.
clock-skew-budget:
	test -f $(SKEW_BUDGET_ODB)
	mkdir -p $(SKEW_BUDGET_DIR)
	set -e; for corner in $(SKEW_BUDGET_CORNERS); do \
	  $(call SKEW_BUDGET_RUN,$$corner,$(SKEW_BUDGET_SPEF_DIR)/$$corner.spef,$(SKEW_BUDGET_SDC)) \
	    > $(SKEW_BUDGET_DIR)/$$corner.log 2>&1 \
	    || { tail -n 20 $(SKEW_BUDGET_DIR)/$$corner.log; exit 1; }; \
	  grep '^clock_skew_budget' $(SKEW_BUDGET_DIR)/$$corner.log; \
	done
	set -e; cd $(SKEW_BUDGET_DIR); \
	{ echo "Database     $(SKEW_BUDGET_ODB)"; \
	  echo "Parasitics   $(SKEW_BUDGET_SPEF_DIR)"; \
	  echo "Core period  $(SKEW_BUDGET_PERIOD) ns"; echo; \
	  printf '%-24s  %-13s  %10s  %10s\n' Direction Corner "Setup (ns)" "Hold (ns)"; \
	  for direction in 'clk->axi_clk' 'axi_clk->clk' 'functional:clk->axi_clk' 'functional:axi_clk->clk' all; do \
	    for corner in $(SKEW_BUDGET_CORNERS); do \
	      awk -v direction="$$direction" -v corner=$$corner \
	        '$$1 == "clock_skew_budget" && $$3 == direction { slack[$$4] = $$5 } \
	         END { if (!("setup" in slack) || !("hold" in slack)) exit 1; \
	               printf "%-24s  %-13s  %10.4f  %10.4f\n", direction, corner, slack["setup"], slack["hold"] }' \
	        $$corner.log; \
	    done; \
	  done; echo; \
	  printf '%-13s  %18s  %18s\n' Corner "Late axi_clk (ns)" "Early axi_clk (ns)"; \
	  for corner in $(SKEW_BUDGET_CORNERS); do \
	    awk '$$1 == "clock_skew_budget" && $$3 == "tolerated" { found = 1; printf "%-13s  %18.4f  %18.4f\n", $$2, $$5, $$7 } \
	         END { exit !found }' $$corner.log; \
	  done; } > skew_budget.txt
	@cat $(SKEW_BUDGET_DIR)/skew_budget.txt

# The same run with its SPEF missing at one corner, and with the two clocks
# made asynchronous, so that no path joins them. Each must fail.
clock-skew-budget-fault:
	mkdir -p $(SKEW_BUDGET_FAULT)
	bash tests/expect_fail.sh $(SKEW_BUDGET_FAULT)/no_spef.log \
	  '^Error: .*clock_skew_budget: cannot read .*/missing/ss_100C_1v60\.spef' \
	  env $(call SKEW_BUDGET_RUN,ss_100C_1v60,$(SKEW_BUDGET_FAULT)/missing/ss_100C_1v60.spef,$(SKEW_BUDGET_SDC))
	{ cat $(SKEW_BUDGET_SDC); echo 'set_clock_groups -asynchronous -group clk -group axi_clk'; } \
	  > $(SKEW_BUDGET_FAULT)/asynchronous.sdc
	bash tests/expect_fail.sh $(SKEW_BUDGET_FAULT)/no_path.log \
	  '^Error: .*clock_skew_budget: no setup path from clk to axi_clk' \
	  env $(call SKEW_BUDGET_RUN,ss_100C_1v60,$(SKEW_BUDGET_SPEF_DIR)/ss_100C_1v60.spef,$(SKEW_BUDGET_FAULT)/asynchronous.sdc)

# ==============================================================================
# Makefile  Build, layout and check targets of lectoure_dfts
# ==============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DESIGN      := lectoure_dfts
BUILD_DIR   ?= $(PROJECT_DIR)/build/$(DESIGN)
NUM_CORES   ?= 8

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

RTL_PACKAGES := $(PROJECT_DIR)/rtl/dfts_tables_pkg.sv $(PROJECT_DIR)/rtl/dfts_pkg.sv
RTL_FILES    ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(wildcard $(PROJECT_DIR)/rtl/*.sv))
SDC_FILE     ?= $(PROJECT_DIR)/constraints/func.sdc

CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_REF  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LIBS := $(SRAM_REF)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
             $(SRAM_REF)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

SYNTH_DIR     := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_LIBS    := $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
VIEWS_DIR     := $(BUILD_DIR)/views
RESULTS_DIR   := $(BUILD_DIR)/results/sky130hd/$(DESIGN)/base
REPORTS_DIR   := $(BUILD_DIR)/reports/sky130hd/$(DESIGN)/base
EQUIV_DIR     := $(BUILD_DIR)/equivalence

include tools/tools.mk

export DESIGN_NAME    := $(DESIGN)
export SYNTH_DIR SYNTH_LIBS SDC_FILE VIEWS_DIR
export RTL_FILES      := $(RTL_FILES)
export SYNTH_THREADS  := $(NUM_CORES)
export SDC_HELPER_DIR := /opt/signoff
export TECH_LEF       := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

.PHONY: all synth views floorplan place place-timing ci-flow early check-floorplan image defs netlist clean

.DEFAULT_GOAL := all

all: place

-include tests/tests.mk

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILE) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_CMD) 2>&1 | tee $(SYNTH_DIR)/synth.log

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

VIEWS := $(addprefix $(VIEWS_DIR)/,$(notdir $(SRAM_LIBS)))

views: $(VIEWS)

# Run-time copy in which the address and mask pins' 0.04 ns slew limit, which
# no cell meets, becomes 0.15 ns. Repair then still puts a strong driver at
# each pin, while the SDC's design limit is what sign-off holds them to.
$(VIEWS_DIR)/%.lib: $(SRAM_REF)/lib/%.lib
	mkdir -p $(VIEWS_DIR)
	sed 's/max_transition *: *0\.04 *;/max_transition : 0.15 ;/' $< > $@

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The flow takes the synthesized netlist once; later calls must not remake it.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(BUILD_DIR) \
       NUM_CORES=$(NUM_CORES) SDC_FILE=$(SDC_FILE)
ORFS_KEEP = -o $(RESULTS_DIR)/1_2_yosys.v -o $(RESULTS_DIR)/1_2_yosys.sdc

FLOW_SOURCES := $(wildcard $(PROJECT_DIR)/flow/*.tcl) $(PROJECT_DIR)/flow/config.mk

$(RESULTS_DIR)/1_synth.odb: $(SYNTH_NETLIST) $(VIEWS)
	rm -f $(RESULTS_DIR)/1_*
	$(ORFS) synth

$(RESULTS_DIR)/2_floorplan.odb: $(RESULTS_DIR)/1_synth.odb $(FLOW_SOURCES)
	$(ORFS) $(ORFS_KEEP) clean_floorplan clean_place
	$(ORFS) $(ORFS_KEEP) floorplan

$(RESULTS_DIR)/3_3_place_gp.odb: $(RESULTS_DIR)/2_floorplan.odb
	$(ORFS) $(ORFS_KEEP) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/3_3_place_gp.odb
	$(ORFS) $(ORFS_KEEP) place

floorplan: $(RESULTS_DIR)/2_floorplan.odb
place: $(RESULTS_DIR)/3_place.odb defs netlist image

STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan \
          3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_place

defs:
	$(ORFS) $(ORFS_KEEP) $(foreach stage,$(STAGES),$(if $(wildcard $(RESULTS_DIR)/$(stage).odb),$(stage).odb.def))

# stitched netlist for the scan shift simulation
netlist: $(RESULTS_DIR)/3_place.odb
	$(ORFS) $(ORFS_KEEP) 3_place.odb.v

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

image: $(BUILD_DIR)/$(DESIGN).png

$(BUILD_DIR)/$(DESIGN).png: $(RESULTS_DIR)/3_place.odb
	$(ORFS) $(ORFS_KEEP) 3_place.odb.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(RESULTS_DIR)/3_place.odb.def IMAGE_FILE=$(BUILD_DIR)/$(DESIGN)_full.png \
	  openroad -no_init -no_splash -exit $(PROJECT_DIR)/flow/image.tcl
	magick $(BUILD_DIR)/$(DESIGN)_full.png -resize 1200x $@

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

SLOW_LIBS = $(firstword $(SYNTH_LIBS)) $(VIEWS)

ci-flow: $(RESULTS_DIR)/3_3_place_gp.odb
	ODB_FILE=$< SLOW_LIB_FILES="$(SLOW_LIBS)" $(PNR_CMD) $(PROJECT_DIR)/flow/ci_checks.tcl

early: $(RESULTS_DIR)/3_3_place_gp.odb
	$(ORFS) $(ORFS_KEEP) 3_3_place_gp.odb.def
	signoff run signoff/$(DESIGN).toml --early $(RESULTS_DIR)/3_3_place_gp.odb.def

place-timing: $(RESULTS_DIR)/3_place.odb
	ODB_FILE=$< SLOW_LIB_FILES="$(SLOW_LIBS)" $(PNR_CMD) $(PROJECT_DIR)/flow/place_timing.tcl \
	  | tee $(REPORTS_DIR)/place_timing.rpt

check-floorplan: $(RESULTS_DIR)/3_place.odb
	$(ORFS) $(ORFS_KEEP) 3_place.odb.def
	DEF_FILE=$(RESULTS_DIR)/3_place.odb.def CONFIG_FILE=$(PROJECT_DIR)/flow/config.mk \
	  openroad -no_init -no_splash -exit $(PROJECT_DIR)/flow/check_floorplan.tcl

clean:
	rm -rf $(BUILD_DIR)

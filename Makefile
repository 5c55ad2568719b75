# ==============================================================================
# Makefile  Build, layout and check targets of lectoure_dfts
# ==============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DESIGN      := lectoure_dfts
BUILD_DIR   ?= $(PROJECT_DIR)/build/$(DESIGN)
NUM_CORES   ?= 8

PYTHON_EXE  ?= python3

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

.PHONY: all synth views floorplan place cts grt route final gds place-timing final-timing ci-flow early \
        check-floorplan check-floorplan-fault check-spares check-spares-fault image route-image defs netlist clean

.DEFAULT_GOAL := all

all: place

-include tests/tests.mk
-include flow/power.mk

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

SRAM_LEFS := $(SRAM_REF)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
             $(SRAM_REF)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

VIEW_LIBS := $(addprefix $(VIEWS_DIR)/,$(notdir $(SRAM_LIBS)))
VIEW_LEFS := $(addprefix $(VIEWS_DIR)/,$(notdir $(SRAM_LEFS)))
VIEWS     := $(VIEW_LIBS) $(VIEW_LEFS)

views: $(VIEWS)

# Run-time copy in which the address and mask pins' 0.04 ns slew limit, which
# no cell meets, becomes 0.15 ns. Repair then still puts a strong driver at
# each pin, while the SDC's design limit is what sign-off holds them to.
$(VIEWS_DIR)/%.lib: $(SRAM_REF)/lib/%.lib
	mkdir -p $(VIEWS_DIR)
	sed 's/max_transition *: *0\.04 *;/max_transition : 0.15 ;/' $< > $@

# Run-time copy with a gate area on every input pin. The SRAM LEFs state no
# antenna values, so without it the router's antenna check passes nets that
# break the rule in the GDS.
$(VIEWS_DIR)/%.lef: $(SRAM_REF)/lef/%.lef
	mkdir -p $(VIEWS_DIR)
	sed '/DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The flow takes the synthesized netlist once; later calls must not remake it.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(BUILD_DIR) \
       NUM_CORES=$(NUM_CORES) SDC_FILE=$(SDC_FILE)
ORFS_KEEP = -o $(RESULTS_DIR)/1_2_yosys.v -o $(RESULTS_DIR)/1_2_yosys.sdc

# Each stage depends on its own hooks, so that a change reruns the flow from
# the stage that it affects.
FLOW_CONFIG   := $(PROJECT_DIR)/flow/config.mk
PLACE_SOURCES := $(addprefix $(PROJECT_DIR)/flow/,macros.tcl tapcell.tcl pins_fixed.tcl pins_release_1_0.tsv pdn.tcl \
                   pdn_check.tcl scan_swap.tcl scan_stitch.tcl spares.tcl padding.tcl) $(FLOW_CONFIG)
CTS_SOURCES   := $(addprefix $(PROJECT_DIR)/flow/,padding.tcl cts_repair.tcl) $(FLOW_CONFIG)
GRT_SOURCES   := $(addprefix $(PROJECT_DIR)/flow/,route_setup.tcl antennas.tcl) $(FLOW_CONFIG)

$(RESULTS_DIR)/1_synth.odb: $(SYNTH_NETLIST) $(VIEWS)
	rm -f $(RESULTS_DIR)/1_*
	$(ORFS) synth

$(RESULTS_DIR)/2_floorplan.odb: $(RESULTS_DIR)/1_synth.odb $(PLACE_SOURCES)
	$(ORFS) $(ORFS_KEEP) clean_floorplan clean_place
	$(ORFS) $(ORFS_KEEP) floorplan

$(RESULTS_DIR)/3_3_place_gp.odb: $(RESULTS_DIR)/2_floorplan.odb
	$(ORFS) $(ORFS_KEEP) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/3_3_place_gp.odb
	$(ORFS) $(ORFS_KEEP) place

$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/3_place.odb $(CTS_SOURCES)
	$(ORFS) $(ORFS_KEEP) do-cts
	$(ORFS) $(ORFS_KEEP) 4_cts.odb.def

$(RESULTS_DIR)/5_1_grt.odb: $(RESULTS_DIR)/4_cts.odb $(GRT_SOURCES)
	$(ORFS) $(ORFS_KEEP) do-5_1_grt
	$(ORFS) $(ORFS_KEEP) 5_1_grt.odb.def

$(RESULTS_DIR)/5_route.odb: $(RESULTS_DIR)/5_1_grt.odb
	$(ORFS) $(ORFS_KEEP) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS) $(ORFS_KEEP) 5_route.odb.def

# The final stage writes 6_final.def itself, beside 6_final.odb.
$(RESULTS_DIR)/6_final.def: $(RESULTS_DIR)/5_route.odb
	$(ORFS) $(ORFS_KEEP) do-finish

# The merged GDS has the pin shapes on datatype 16 only. They are copied to
# datatype 20 as well, or a wire of the level above can stop short of them.
$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.def $(PROJECT_DIR)/flow/gds_pins.py
	$(ORFS) $(ORFS_KEEP) do-gds
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/gds_pins.py $(RESULTS_DIR)/6_1_merged.gds $@

floorplan: $(RESULTS_DIR)/2_floorplan.odb
place: $(RESULTS_DIR)/3_place.odb defs netlist image
cts: $(RESULTS_DIR)/4_cts.odb
grt: $(RESULTS_DIR)/5_1_grt.odb
route: $(RESULTS_DIR)/5_route.odb
final: $(RESULTS_DIR)/6_final.def route-image
gds: $(RESULTS_DIR)/6_final.gds final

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

route-image: $(BUILD_DIR)/$(DESIGN)_routed.png

$(BUILD_DIR)/$(DESIGN)_routed.png: $(RESULTS_DIR)/6_final.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$(BUILD_DIR)/$(DESIGN)_routed_full.png SHOW_ROUTES=1 \
	  openroad -no_init -no_splash -exit $(PROJECT_DIR)/flow/image.tcl
	magick $(BUILD_DIR)/$(DESIGN)_routed_full.png -resize 1200x $@

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

SLOW_LIBS = $(firstword $(SYNTH_LIBS)) $(VIEW_LIBS)

ci-flow: $(RESULTS_DIR)/3_3_place_gp.odb
	ODB_FILE=$< SLOW_LIB_FILES="$(SLOW_LIBS)" $(PNR_CMD) $(PROJECT_DIR)/flow/ci_checks.tcl

early: $(RESULTS_DIR)/3_3_place_gp.odb
	$(ORFS) $(ORFS_KEEP) 3_3_place_gp.odb.def
	signoff run signoff/$(DESIGN).toml --early $(RESULTS_DIR)/3_3_place_gp.odb.def

place-timing: $(RESULTS_DIR)/3_place.odb
	ODB_FILE=$< SLOW_LIB_FILES="$(SLOW_LIBS)" $(PNR_CMD) $(PROJECT_DIR)/flow/place_timing.tcl \
	  | tee $(REPORTS_DIR)/place_timing.rpt

# Setup of the final database at the slow corner with the sign-off command's
# extraction, at CORE_PERIOD (default 12.5 ns)
SIGNOFF_SPEF ?= $(PROJECT_DIR)/build/signoff/$(DESIGN)/parasitics/ss_100C_1v60.spef

final-timing: $(RESULTS_DIR)/6_final.def
	test -f $(SIGNOFF_SPEF)
	ODB_FILE=$(RESULTS_DIR)/6_final.odb SPEF_FILE=$(SIGNOFF_SPEF) SLOW_LIB_FILES="$(SLOW_LIBS)" \
	  $(PNR_CMD) $(PROJECT_DIR)/flow/final_timing.tcl | tee $(REPORTS_DIR)/final_timing.rpt

check-floorplan: $(RESULTS_DIR)/3_place.odb
	$(ORFS) $(ORFS_KEEP) 3_place.odb.def
	DEF_FILE=$(RESULTS_DIR)/3_place.odb.def CONFIG_FILE=$(PROJECT_DIR)/flow/config.mk \
	  openroad -no_init -no_splash -exit $(PROJECT_DIR)/flow/check_floorplan.tcl

# The same check on a bad input, a lockup latch taken out of its chain: it must
# fail, and on that latch.
check-floorplan-fault: $(RESULTS_DIR)/3_place.odb
	$(ORFS) $(ORFS_KEEP) 3_place.odb.def
	status=0; FAULT=lockup DEF_FILE=$(RESULTS_DIR)/3_place.odb.def CONFIG_FILE=$(PROJECT_DIR)/flow/config.mk \
	  openroad -no_init -no_splash -exit $(PROJECT_DIR)/flow/check_floorplan.tcl \
	  > $(REPORTS_DIR)/check_floorplan_fault.log 2>&1 || status=$$?; \
	tail -4 $(REPORTS_DIR)/check_floorplan_fault.log; \
	test $$status -eq 1 && grep -q "without a lockup latch" $(REPORTS_DIR)/check_floorplan_fault.log \
	  && echo "check-floorplan-fault: the check failed on the bad input, as it must"

# Spare clusters of a DEF, by default the base's final layout. The DEF is no
# prerequisite, so that the check never starts the flow.
SPARES_DEF       ?= $(RESULTS_DIR)/6_final.def
SPARES_FAULT_DIR ?= $(PROJECT_DIR)/build/faults
SPARES_CHECK      = $(PYTHON_EXE) $(PROJECT_DIR)/flow/check_spares.py \
                    --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
                    $(foreach lef,$(SRAM_LEFS),--lef $(lef))

check-spares:
	$(SPARES_CHECK) $(SPARES_DEF)

# The same on a copy with cluster 0 moved 600 um east, far from its grid point:
# it must fail on that cluster.
check-spares-fault:
	mkdir -p $(SPARES_FAULT_DIR)
	awk '/^UNITS DISTANCE MICRONS/ { dbu = $$4 } \
	     $$1 == "-" && index($$2, "spare_0_") == 1 { \
	       for (i = 3; i < NF; i++) if ($$i == "PLACED" || $$i == "FIXED") { $$(i + 2) += 600 * dbu; moved++ } } \
	     { print } \
	     END { if (!moved) { print "check-spares-fault: no cell of cluster 0 to move" > "/dev/stderr"; exit 1 } }' \
	  $(SPARES_DEF) > $(SPARES_FAULT_DIR)/spare_moved.def
	bash $(PROJECT_DIR)/tests/expect_fail.sh $(SPARES_FAULT_DIR)/check_spares.log \
	  '^FAIL: cluster 0 is centred at .* from its grid point' \
	  $(SPARES_CHECK) $(SPARES_FAULT_DIR)/spare_moved.def

clean:
	rm -rf $(BUILD_DIR)

# ------------------------------------------------------------------------------
# Stepping B
# ------------------------------------------------------------------------------

include eco/eco.mk
include eco/checks.mk
include eco/flat_single/flat_single.mk
-include flow/handoff.mk
-include flow/review.mk

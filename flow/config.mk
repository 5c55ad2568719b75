# ==============================================================================
# config.mk  Layout settings for lectoure_dfts on sky130hd
# ==============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_DIR   ?= $(PROJECT_DIR)/build/lectoure_dfts/views
SRAM_REF    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_LIBS   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export DESIGN_NAME     = lectoure_dfts
export DESIGN_NICKNAME = lectoure_dfts
export PLATFORM        = sky130hd

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc

# The SRAM LEFs are run-time copies with a gate area on each input pin, which
# lets antenna repair see the macros' inputs.
export ADDITIONAL_LEFS = $(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                         $(VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export ADDITIONAL_GDS  = $(SRAM_REF)/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
                         $(SRAM_REF)/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds

# The SRAM timing views are run-time copies in which the 0.04 ns pin slew
# limit, which no cell meets and which stops design repair, becomes 0.15 ns.
# The SDC holds those pins to the design limit.
SRAM_LIBS = $(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
            $(VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES  = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline 5378.78 x 1536.80 um (3.5:1). The core is inset 40.8 um north and
# south, where the SRAM write ports are wired, and 10.12 um east and west.
export DIE_AREA  = 0 0 5378.78 1536.80
export CORE_AREA = 10.12 40.8 5368.66 1496.00

export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export IO_PLACER_H       = met3
export IO_PLACER_V       = met2
export MACRO_PLACE_HALO  = 10 10

export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export TAPCELL_TCL         = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_DIR)/flow/pdn_check.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scan_swap.tcl

# Pins are drawn at their release 1.0 shapes and fixed, so the pin placer
# leaves them.
export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/pins_fixed.tcl
export PIN_TABLE           = $(PROJECT_DIR)/flow/pins_release_1_0.tsv

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl

# Spare cell clusters join the placed logic before its legalization.
export POST_GLOBAL_PLACE_TCL         = $(PROJECT_DIR)/flow/spares.tcl

export PLACE_DENSITY   = 0.40

# The placer holds the routing demand to 85% of the capacity, so that the tree
# and the repair buffers still find tracks at the centre of the channel.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.85

export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/padding.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The leaf slew aim at the slow corner equals the 150 ps limit that applies at
# the typical corner, where the routed tree then reads about 105 ps. Only the
# root nets get the double-spaced rule, which leaves met3 at the channel
# centre to the signals. Leaf clusters of up to 32 sinks within 120 um keep
# the branches behind the east clock gates three levels shallower, which
# takes about 1 mW and 0.3 ns of latency off the tree.
export CTS_ARGS = -max_slew 0.15 -apply_ndr root_only \
                  -sink_clustering_size 32 -sink_clustering_max_diameter 120

export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/padding.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC_FILE          = $(PROJECT_DIR)/constraints/func.sdc

export HOLD_SLACK_MARGIN  = 0.15
export SETUP_SLACK_MARGIN = 0.0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/antennas.tcl
export PRE_DETAIL_ROUTE_TCL  = $(PROJECT_DIR)/flow/padding.tcl

# Antenna repair runs in the global-route hook with a ratio margin, in place of
# the flow's own pass without one.
export SKIP_ANTENNA_REPAIR = 1

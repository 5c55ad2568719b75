# ==============================================================================
# tools.mk  Tool commands behind the make targets
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_EXE := $(shell command -v gatesyn)

# inputs come from the variables that the Makefile exports
SYNTH_CMD = $(SYNTH_EXE) $(PROJECT_DIR)/tools/synth.tcl

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

export OPENROAD_EXE        := $(shell command -v laypnr)
export SYNTH_NETLIST_FILES  = $(SYNTH_NETLIST)

# one Tcl session on a database of the flow
PNR_CMD = $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(NUM_CORES)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQUIV_EXE := $(shell command -v eqcheck)

comma := ,
space := $(subst ,, )
EQUIV_LIBS = $(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))

# Proves the netlist of database $(1) equal to the RTL, in folder $(2); $(3)
# and $(4) name other RTL files and their synthesis folder. The scan outputs
# come off both sides, since the RTL ties them low. The checker refuses inputs
# in its working folder and paths through links, so the inputs go one folder
# below.
define EQUIV_RUN
	rm -rf $(2)
	mkdir -p $(2)/in
	$(SYNTH_EXE) ref --top $(DESIGN) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(2)/in/reference.v \
	  --findings $(2)/in/findings.txt $(or $(3),$(RTL_FILES))
	cp -r $(or $(4),$(SYNTH_DIR))/stages $(2)/in/stages
	ODB_FILE=$(1) NETLIST_FILE=$(2)/in/netlist.v $(PNR_CMD) $(PROJECT_DIR)/flow/eq_netlist.tcl
	sed "s|@LIBERTY@|$(EQUIV_LIBS)|" $(PROJECT_DIR)/tools/eqcheck.yaml > $(2)/job.yaml
	cd $(2) && $(EQUIV_EXE) --config job.yaml
endef

# the placed netlist of the CI flow, and the final netlist
.PHONY: equiv equiv-final
equiv: $(RESULTS_DIR)/3_3_place_gp.odb
	$(call EQUIV_RUN,$<,$(EQUIV_DIR))

equiv-final: $(RESULTS_DIR)/6_final.def
	$(call EQUIV_RUN,$(RESULTS_DIR)/6_final.odb,$(EQUIV_DIR)-final)

# A1 and B1 against the patched RTL, registers free. The databases are
# checked, not rebuilt.
.PHONY: equiv-metal
equiv-metal:
	test -f $(FS_SYNTH) -a -f $(ECO_HOME)/a1/6_final.odb -a -f $(ECO_HOME)/b1/6_final.odb
	$(call EQUIV_RUN,$(ECO_HOME)/a1/6_final.odb,$(EQUIV_DIR)-a1,$(FS_RTL),$(FS_DIR)/synth)
	$(call EQUIV_RUN,$(ECO_HOME)/b1/6_final.odb,$(EQUIV_DIR)-b1,$(FS_RTL),$(FS_DIR)/synth)

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

SIM_EXE := $(shell command -v poppy)

# four-state simulation of the reset check; the scripts append -f FILE
export SIM_FOURSTATE = $(SIM_EXE) sim --threads 2 --build-threads 2

# compiled two-state simulation with Verilator's options, for the unit
# benches, the internal-state bench and the scan shift simulation
export SIM_TWOSTATE = $(SIM_EXE) verilate

# ------------------------------------------------------------------------------
# Tool versions
# ------------------------------------------------------------------------------

.PHONY: tool-versions
tool-versions:
	@$(SYNTH_EXE) --version
	@$(OPENROAD_EXE) --version
	@$(SIM_EXE) --version
	@$(EQUIV_EXE) --version

# ------------------------------------------------------------------------------
# Equivalence of the ECO rounds
# ------------------------------------------------------------------------------

# Each round's final netlist against the base's, register by register and with
# scan in. The checker refuses paths through links, so the job runs in the real
# build folder.
ECO_EQUIV_LIBS = $(foreach lib,$(SYNTH_LIBS),--lib $(lib))
define ECO_EQUIV_RUN
	dir=$$(realpath -m $(PROJECT_DIR)/build)/eco-equiv/$(1); rm -rf $$dir; mkdir -p $$dir/in; \
	cp $(ECO_HOME)/base/6_final.v $$dir/in/golden.v; cp $(2) $$dir/in/candidate.v; \
	cd $$dir && $(EQUIV_EXE) in/golden.v in/candidate.v --top $(DESIGN) $(ECO_EQUIV_LIBS) \
	  --paired --clock clk --clock axi_clk --threads 4 --wall 1200 \
	  --report report.json --log eqcheck.log > run.log 2>&1; status=$$?; \
	  grep -m1 -E "^[A-Z-]+ [(]mode" run.log; tail -8 run.log; exit $$status
endef

.PHONY: equiv-eco equiv-eco-fault
# Both run on the rounds as built: make eco comes first.
equiv-eco:
	set -e; $(foreach round,$(ECO_ROUNDS),($(call ECO_EQUIV_RUN,eco$(round),$(ECO_HOME)/eco$(round)/6_final.v));)

# The last round with one NAND2 made a NOR2 must be refused
equiv-eco-fault:
	mkdir -p build/eco-equiv
	sed '0,/sky130_fd_sc_hd__nand2_1 /s//sky130_fd_sc_hd__nor2_1 /' $(ECO_HOME)/$(ECO_LAST)/6_final.v \
	  > build/eco-equiv/bad_netlist.v
	bash tests/expect_fail.sh build/eco-equiv/fault.log '^NOT-EQUIVALENT' \
	  bash -c '$(call ECO_EQUIV_RUN,fault,$(realpath -m build)/eco-equiv/bad_netlist.v)'

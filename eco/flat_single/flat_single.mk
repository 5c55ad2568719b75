# ==============================================================================
# flat_single.mk  Revisions A1 and B1 by the metal-only change
# ==============================================================================

FS_HOME    := $(PROJECT_DIR)/eco/flat_single
FS_DIR     := $(PROJECT_DIR)/build/flat_single
FS_PATCHES := $(FS_HOME)/rtl.patch $(wildcard $(FS_HOME)/tb.patch)
FS_SYNTH   := $(FS_DIR)/synth/$(DESIGN).v
FS_RTL     := $(addprefix $(FS_DIR)/,$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

.PHONY: metal-eco flat-single-sources flat-single-synth metal-eco-a1 metal-eco-b1

metal-eco: metal-eco-a1 metal-eco-b1
flat-single-sources: $(FS_DIR)/design.json
flat-single-synth: $(FS_SYNTH)

# ------------------------------------------------------------------------------
# Patched copies of the RTL, testbench and design file
# ------------------------------------------------------------------------------

# The copy's design file names the copied files, so that sign-off of A1 and
# B1 reads the patched RTL and bench.
$(FS_DIR)/design.json: design.json $(FS_PATCHES) $(wildcard rtl/*.sv tb/*.sv tests/cases/*)
	rm -rf $(FS_DIR)/rtl $(FS_DIR)/tb $(FS_DIR)/tests $(FS_DIR)/source
	mkdir -p $(FS_DIR)/source/tests
	cp -r rtl tb $(FS_DIR)/source/
	cp -r tests/cases $(FS_DIR)/source/tests/
	cp design.json $(FS_DIR)/source/
	set -e; for patch in $(FS_PATCHES); do patch -s -p1 -d $(FS_DIR)/source < $$patch; done
	mv $(FS_DIR)/source/rtl $(FS_DIR)/source/tb $(FS_DIR)/source/tests $(FS_DIR)/
	sed -E 's#"(rtl|tb|tests)/#"build/flat_single/\1/#' $(FS_DIR)/source/design.json > $@
	rm -rf $(FS_DIR)/source

$(FS_RTL): $(FS_DIR)/design.json

# Synthesis of the patched RTL, the netlist that sign-off of A1 and B1 proves
# the layouts equal to
$(FS_SYNTH): $(FS_DIR)/design.json tools/synth.tcl $(SDC_FILE)
	mkdir -p $(FS_DIR)/synth
	SYNTH_DIR=$(FS_DIR)/synth RTL_FILES="$(FS_RTL)" $(SYNTH_CMD) > $(FS_DIR)/synth/synth.log 2>&1 \
	  || { tail -20 $(FS_DIR)/synth/synth.log; exit 1; }
	test -s $@

# ------------------------------------------------------------------------------
# Metal-only change of a routed database
# ------------------------------------------------------------------------------

FS_SOURCES := $(FS_HOME)/metal_eco.tcl $(FS_HOME)/check_nets.py $(PROJECT_DIR)/flow/route_setup.tcl
FS_CHECK_NETS = $(PYTHON_EXE) $(FS_HOME)/check_nets.py

# A1 from the base, B1 from the last timing round. The script holds every
# other net while the router runs, and the final DEF is compared with the
# start by shape, so that a wire moved outside the change fails the stage.
define METAL_ECO
$(ECO_HOME)/$(1)/6_1_fill.odb: $(ECO_HOME)/$(2)/6_final.gds $(FS_SOURCES)
	rm -rf $(ECO_HOME)/$(1)
	mkdir -p $(ECO_HOME)/$(1)
	PROJECT_DIR=$(PROJECT_DIR) ECO_START_ODB=$(ECO_HOME)/$(2)/6_final.odb ECO_OUT_DIR=$(ECO_HOME)/$(1) \
	  $$(PNR_CMD) $(FS_HOME)/metal_eco.tcl > $(ECO_HOME)/$(1)/metal_eco.log 2>&1 \
	  || { tail -20 $(ECO_HOME)/$(1)/metal_eco.log; exit 1; }
	$(FS_CHECK_NETS) $(ECO_HOME)/$(2)/6_final.def $(ECO_HOME)/$(1)/6_1_fill.def $(ECO_HOME)/$(1)/metal_eco.log \
	  > $(ECO_HOME)/$(1)/check_nets.log || { tail -20 $(ECO_HOME)/$(1)/check_nets.log; exit 1; }
	tail -1 $(ECO_HOME)/$(1)/check_nets.log
	cp $(ECO_HOME)/$(2)/6_final.sdc $(ECO_HOME)/$(1)/6_1_fill.sdc
	grep -E "^(spare|used|buffered|FLAT_SINGLE|moved|antenna|===)" $(ECO_HOME)/$(1)/metal_eco.log

$(ECO_HOME)/$(1)/6_final.gds: $(ECO_HOME)/$(1)/6_1_fill.odb $(PROJECT_DIR)/flow/gds_pins.py
	cp $(ECO_HOME)/$(1)/6_1_fill.sdc $(ECO_HOME)/$(1)/6_final.sdc
	$(ORFS) -j1 FLOW_VARIANT=$(1) $(ORFS_KEEP) do-6_report
	$(ORFS) -j1 FLOW_VARIANT=$(1) $(ORFS_KEEP) do-gds
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/gds_pins.py $(ECO_HOME)/$(1)/6_1_merged.gds $$@

metal-eco-$(1): $(ECO_HOME)/$(1)/6_final.gds $(FS_SYNTH)
endef

# The final DEFs of A1 and B1 against their starts, and the same check on a
# copy of A1 with one wire of a net outside the change moved, which must fail
# on that net.
.PHONY: check-metal-nets check-metal-nets-fault
check-metal-nets:
	$(FS_CHECK_NETS) $(ECO_HOME)/base/6_final.def $(ECO_HOME)/a1/6_final.def $(ECO_HOME)/a1/metal_eco.log
	$(FS_CHECK_NETS) $(ECO_HOME)/$(ECO_LAST)/6_final.def $(ECO_HOME)/b1/6_final.def $(ECO_HOME)/b1/metal_eco.log

check-metal-nets-fault:
	mkdir -p $(FS_DIR)/faults
	awk '/^NETS / { inside = 1 } inside && /^    - net[0-9]+ / { name = $$2 } \
	     inside && name != "" && !done && /NEW met1 \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)/ \
	       { sub(/\( [0-9]+ \* \)/, "( 1 * )"); done = 1 } \
	     /;$$/ { name = "" } { print }' $(ECO_HOME)/a1/6_final.def > $(FS_DIR)/faults/moved_wire.def
	bash $(PROJECT_DIR)/tests/expect_fail.sh $(FS_DIR)/faults/check_nets.log \
	  '^    changed but not rerouted by the change: net[0-9]+$$' \
	  $(FS_CHECK_NETS) $(ECO_HOME)/base/6_final.def $(FS_DIR)/faults/moved_wire.def $(ECO_HOME)/a1/metal_eco.log

# The router's result depends on its thread count, so it is pinned to the
# count that built the layouts of record.
$(ECO_HOME)/a1/6_1_fill.odb $(ECO_HOME)/b1/6_1_fill.odb: NUM_CORES = 8

$(eval $(call METAL_ECO,a1,base))
$(eval $(call METAL_ECO,b1,$(ECO_LAST)))

# ------------------------------------------------------------------------------
# Mutants of the FLAT_SINGLE logic
# ------------------------------------------------------------------------------

FS_MUTANT_DIR ?= $(FS_DIR)/mutants

.PHONY: flat-single-mutants

# The unmutated RTL first, then each mutant through the patched testbench's
# regs and flat_single runs
flat-single-mutants: $(FS_DIR)/design.json
	bash $(FS_HOME)/run_mutants.sh --rtl $(FS_DIR)/rtl --out $(FS_MUTANT_DIR)

# ------------------------------------------------------------------------------
# Masks that the change touches
# ------------------------------------------------------------------------------

# Each drawing layer of A1 and B1 against its start's GDS, by XOR
.PHONY: metal-masks
metal-masks:
	mkdir -p $(FS_DIR)
	$(PYTHON_EXE) $(FS_HOME)/mask_diff.py $(ECO_HOME)/base/6_final.gds $(ECO_HOME)/a1/6_final.gds \
	  | tee $(FS_DIR)/masks_a1.txt
	$(PYTHON_EXE) $(FS_HOME)/mask_diff.py $(ECO_HOME)/$(ECO_LAST)/6_final.gds $(ECO_HOME)/b1/6_final.gds \
	  | tee $(FS_DIR)/masks_b1.txt

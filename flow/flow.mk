# ============================================================================
# flow.mk
# Physical flow targets
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
FLOW_CORES   ?= 8
PYTHON_EXE   ?= python3
FLOW_WORK    := $(abspath $(BUILD))/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/qbox_chip/base
PLACED_ODB   := $(FLOW_RESULTS)/3_place.odb
FINAL_ODB    := $(FLOW_RESULTS)/6_final.odb

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
         FLOW_HOME=$(FLOW_HOME) \
         WORK_HOME=$(FLOW_WORK) \
         NUM_CORES=$(FLOW_CORES)

.PHONY: flow-inputs synth floorplan place check-place check-floorplan picture cts shift-repair route eco finish gds handoff handoff-files

# Setup repair on the legal placement; CI leaves it out (PLACE_REPAIR=0)
PLACE_REPAIR ?= 1
ORFS += QBOX_PLACE_REPAIR=$(PLACE_REPAIR)

# ORFS copies the SDC into its results folder, and the SDC sources its
# neighbours from beside it, so they are copied there as well.
flow-inputs:
	mkdir -p $(FLOW_RESULTS)
	$(if $(wildcard constraints/*.tcl),cp $(wildcard constraints/*.tcl) $(FLOW_RESULTS)/)

synth: flow-inputs
	$(ORFS) synth

floorplan: flow-inputs
	$(ORFS) floorplan

# Placement, then the checks that stop CI
place: flow-inputs
	$(ORFS) place
	$(MAKE) --no-print-directory check-place

# Clock trees, routing and the final database
# The shift repair runs once for each tree database (its stamp is newer)
SHIFT_STAMP := $(FLOW_RESULTS)/4_2_shift_repair.done

cts: flow-inputs
	$(ORFS) cts
	@if [ ! -f $(SHIFT_STAMP) ] || [ $(FLOW_RESULTS)/4_1_cts.odb -nt $(SHIFT_STAMP) ]; then \
	  $(MAKE) --no-print-directory shift-repair && touch $(SHIFT_STAMP); \
	fi

# Shift-mode setup and hold repair on the tree database (flow/shift_repair.tcl)
shift-repair:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_repair.tcl RUN_LOG_NAME_STEM=4_2_shift_repair

route: cts
	$(ORFS) route

# Timing ECO on the routed database (flow/eco.tcl), shift-mode hold first,
# then the func mode, whose setup repair sees the shift-mode hold buffers.
# Not part of the chain: its detailed routing on the r12 database diverged
# (731,931 violations at 80% of the first pass, against 15,446 at the end of
# the first pass of a whole route) and was stopped, so the stage is open
# (runs/r11_route.rst). Run it by hand on a copy of a routed database.
eco:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_shift_extract QBOX_ECO_MODE=shift QBOX_ECO_STEP=extract
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_shift QBOX_ECO_MODE=shift QBOX_ECO_STEP=repair
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_func_extract QBOX_ECO_MODE=func QBOX_ECO_STEP=extract
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_func QBOX_ECO_MODE=func QBOX_ECO_STEP=repair

# ORFS's finish stage merges the GDS, so the PHY's abstract GDS comes first
PHY_GDS    := $(abspath $(BUILD))/gds/phy_1000bx.gds
SEALED_GDS := $(FLOW_RESULTS)/6_final_sealed.gds

$(PHY_GDS): views/phy_1000bx.lef scripts/gen_phy_gds.py
	mkdir -p $(dir $@)
	$(PYTHON_EXE) scripts/gen_phy_gds.py views/phy_1000bx.lef -o $@

finish: route $(PHY_GDS)
	$(ORFS) finish

# Seal ring and fill on the final GDS. Density is judged by the sign-off's
# drc, which runs the kit's density rules.
gds: finish
	$(PYTHON_EXE) scripts/finish_gds.py $(FLOW_RESULTS)/6_final.gds -o $(SEALED_GDS) \
	  --work $(abspath $(BUILD))/gds/finish

# Hand-off set of the finished chip: the sealed GDS, the final netlist, DEF
# and SPEF, the constraints of both modes and the PHY views, with a SHA-256
# manifest. The chip is the package's only die, so no abstract or timing
# model of the chip itself is made.
HANDOFF := $(abspath $(BUILD))/handoff

handoff: gds
	$(MAKE) --no-print-directory handoff-files

handoff-files:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/views $(HANDOFF)/constraints
	cp $(SEALED_GDS) $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.spef $(HANDOFF)/
	cp constraints/qbox_func.sdc constraints/qbox_shift.sdc constraints/qbox_common.tcl $(HANDOFF)/constraints/
	cp views/phy_1000bx.lef views/phy_1000bx_slow.lib views/phy_1000bx_typ.lib views/phy_1000bx_fast.lib $(PHY_GDS) $(HANDOFF)/views/
	cd $(HANDOFF) && find . -type f ! -name MANIFEST.sha256 | sort | xargs sha256sum > MANIFEST.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST.sha256) files in $(HANDOFF)"

check-place:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_9_check_place

# Floorplan and scan targets on the placed database
check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_9_check_floorplan

# Layout picture of the placed chip for runs/
picture:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=3_9_picture \
	  PICTURE=$(CURDIR)/runs/qbox_chip_place.png

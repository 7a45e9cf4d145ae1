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

.PHONY: flow-inputs synth floorplan place check-place check-floorplan picture cts shift-repair route eco eco-steps eco-setup finish gds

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

# Hold ECO on the routed database (flow/eco.tcl), the shift mode first,
# then the func mode, each against OpenRCX parasitics at the slow, typical
# and fast corners. It runs once for each routed database (its stamp is
# newer) and writes 5_2_route.odb back, so the finish stage starts again
# from the fill cells. Its design and setup repair (QBOX_ECO_KIND = full,
# func mode) routed worse than it started on r12 and r13, with setup at
# -0.86 ns over hundreds of endpoints. On r20's routed database, with 5
# endpoints at -0.29 ns and the design misses of a few nets, it inserted 22
# buffers and 11 hold buffers and read -0.160 ns once routed, the SRAM pins
# within their limit (flow/eco.tcl), so the chain runs it again.
# With a 0.05 ns margin, the shift step on r14b's routed database repaired
# -0.152 ns to +0.050 ns (98 buffers) and read -0.01 ns at the slow corner
# once routed, so the hold margin is 0.1 ns; the setup margin and the
# design repair's 10% below Liberty's limits are those of the r20 trial.
ECO_STAMP   := $(FLOW_RESULTS)/5_4_eco.done
ECO_CORNERS := slow typ fast
ECO_KIND    ?= full
ECO_SETUP_MARGIN ?= 0.05
FLOW_LOGS   := $(FLOW_WORK)/logs/ihp-sg13g2/qbox_chip/base
ECO_ORFS     = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl CORNERS="$(ECO_CORNERS)" \
                 QBOX_ECO_KIND=$(ECO_KIND) QBOX_ECO_HOLD_MARGIN=0.1 QBOX_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
                 QBOX_ECO_DESIGN_MARGIN=10

# A second pass of the hold kind follows. On r26 the func step's hold repair
# reached +0.10 ns by its estimate but read -0.02 ns once its repairs were
# routed, and the sign-off read -0.007 ns (func) and -0.035 ns (shift) at the
# fast corner; the second pass on a copy of that database left hold at
# +0.065 ns in the sign-off's slack, setup unchanged.
eco: route
	@if [ ! -f $(ECO_STAMP) ] || [ $(FLOW_RESULTS)/5_2_route.odb -nt $(ECO_STAMP) ]; then \
	  $(MAKE) --no-print-directory eco-steps && \
	  $(MAKE) --no-print-directory eco-steps ECO_KIND=hold ECO_PASS=_hold && \
	  $(MAKE) --no-print-directory eco-setup && touch $(ECO_STAMP); \
	fi

# Setup passes of the full kind follow while the func step's own extraction
# of the routed database (the last 'worst slack max' of its log) reads setup
# below zero, at most two. On r27 the first pass's setup repair reached
# +0.034 ns by its estimate and read -0.07 ns once routed; after the hold
# pass the sign-off read -0.0527 ns at the slow corner (one endpoint, in the
# port 3 egress). A setup pass with the 0.05 ns margin on a copy of r27's
# database (r27s) reached +0.052 ns by its estimate and read -0.03 ns once
# routed. The estimate of the repaired nets runs 0.08 to 0.10 ns ahead of
# their routed timing, so these passes repair to a margin of 0.2 ns.
ECO_SETUP_PASSES := 1 2
ECO_LATE_MARGIN  := 0.2
eco-setup:
	@log=$(FLOW_LOGS)/5_4_eco_func_hold.log; \
	for pass in $(ECO_SETUP_PASSES) end; do \
	  wns=$$(sed -n 's/^worst slack max //p' $$log | tail -n 1); \
	  if ! awk -v w="$$wns" 'BEGIN { exit !(w ~ /^-?[0-9]+\.[0-9]+$$/) }'; then \
	    echo "eco-setup: no worst setup slack read in $$log"; exit 1; \
	  fi; \
	  if awk -v w="$$wns" 'BEGIN { exit !(w >= 0) }'; then \
	    echo "eco-setup: func setup $$wns ns after $$(basename $$log); no further pass"; exit 0; \
	  fi; \
	  if [ $$pass = end ]; then \
	    echo "eco-setup: func setup still $$wns ns after $$(basename $$log); the sign-off judges it"; exit 0; \
	  fi; \
	  echo "eco-setup: func setup $$wns ns after $$(basename $$log); setup pass $$pass"; \
	  $(MAKE) --no-print-directory eco-steps ECO_KIND=full ECO_PASS=_setup$$pass ECO_SETUP_MARGIN=$(ECO_LATE_MARGIN) || exit 1; \
	  log=$(FLOW_LOGS)/5_4_eco_func_setup$$pass.log; \
	done

# The full kind first removes the rebuffer chain links that leave no net over
# QBOX_CHAIN_SPAN_UM (flow/eco.tcl, step chains), then the repairs follow.
ECO_PASS ?=

eco-steps:
	$(if $(filter full,$(ECO_KIND)),$(ECO_ORFS) RUN_LOG_NAME_STEM=5_4_eco_chains QBOX_ECO_MODE=func QBOX_ECO_STEP=chains)
	$(ECO_ORFS) RUN_LOG_NAME_STEM=5_4_eco_shift_extract$(ECO_PASS) QBOX_ECO_MODE=shift QBOX_ECO_STEP=extract
	$(ECO_ORFS) RUN_LOG_NAME_STEM=5_4_eco_shift$(ECO_PASS) QBOX_ECO_MODE=shift QBOX_ECO_STEP=repair
	$(ECO_ORFS) RUN_LOG_NAME_STEM=5_4_eco_func_extract$(ECO_PASS) QBOX_ECO_MODE=func QBOX_ECO_STEP=extract
	$(ECO_ORFS) RUN_LOG_NAME_STEM=5_4_eco_func$(ECO_PASS) QBOX_ECO_MODE=func QBOX_ECO_STEP=repair

# ORFS's finish stage merges the GDS, so the PHY's abstract GDS comes first
PHY_GDS    := $(abspath $(BUILD))/gds/phy_1000bx.gds
SEALED_GDS := $(FLOW_RESULTS)/6_final_sealed.gds

$(PHY_GDS): views/phy_1000bx.lef scripts/gen_phy_gds.py
	mkdir -p $(dir $@)
	$(PYTHON_EXE) scripts/gen_phy_gds.py views/phy_1000bx.lef -o $@

finish: eco $(PHY_GDS)
	$(ORFS) finish

# Seal ring and fill on the final GDS. Density is judged by the sign-off's
# drc, which runs the kit's density rules.
gds: finish
	$(PYTHON_EXE) scripts/finish_gds.py $(FLOW_RESULTS)/6_final.gds -o $(SEALED_GDS) \
	  --work $(abspath $(BUILD))/gds/finish

check-place:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_9_check_place

# Floorplan and scan targets on the placed database
check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_9_check_floorplan

# Layout picture of the placed chip for runs/
picture:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=3_9_picture \
	  PICTURE=$(CURDIR)/runs/qbox_chip_place.png

# ============================================================================
# handoff.mk
# Hand-off views of the finished chip
# ============================================================================

# `make handoff` builds the sealed GDS first. `make handoff-files` works on
# an existing result folder, for example
#   make handoff-files BUILD=/path/to/build FLOW_RESULTS=/path/to/results
HANDOFF      ?= $(abspath $(BUILD))/handoff
HANDOFF_WORK ?= $(abspath $(BUILD))/handoff_work
HANDOFF_JOBS ?= 2
PDK_ROOT     ?= /opt/pdk

.PHONY: handoff-views handoff-readback

handoff: gds
	$(MAKE) --no-print-directory handoff-files

# ----------------------------------------------------------------------------
# Corners and their libraries
# ----------------------------------------------------------------------------

HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES   := func shift

STDCELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
KIT_LIB     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF    := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
SRAM_NAMES  := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

corner_libs = $(STDCELL_LIB)/sg13g2_stdcell_$(1).lib \
              $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_$(2).lib \
              $(foreach sram,$(SRAM_NAMES),$(KIT_LIB)/sg13g2_sram/lib/$(sram)_$(3).lib) \
              $(CURDIR)/views/phy_1000bx_$(4).lib

# The kit's SRAMs have no fast view at -40 C, so their -55 C view is taken
LIBS_slow_1p08V_125C := $(call corner_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C,slow)
LIBS_typ_1p20V_25C   := $(call corner_libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C,typ)
LIBS_fast_1p32V_m40C := $(call corner_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C,fast)

# Wire capacitance against the typical extraction, as the sign-off scales it
CAP_slow_1p08V_125C := 1.12
CAP_typ_1p20V_25C   := 1.0
CAP_fast_1p32V_m40C := 0.88

# ----------------------------------------------------------------------------
# Hand-off set
# ----------------------------------------------------------------------------

HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/qbox_chip_$(mode)_$(corner).lib))
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/qbox_chip_$(corner).spef)
HANDOFF_SDC  := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/qbox_chip_$(mode).sdc)
HANDOFF_PHY  := $(addprefix $(HANDOFF)/phy/,phy_1000bx.lef phy_1000bx_slow.lib phy_1000bx_typ.lib \
                  phy_1000bx_fast.lib phy_1000bx_model.sv phy_1000bx.gds)
CHIP_VIEWS   := $(HANDOFF_WORK)/chip_views.done

handoff-files: $(PHY_GDS)
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)/phy $(HANDOFF_WORK)
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-views
	$(MAKE) --no-print-directory handoff-readback
	cd $(HANDOFF) && find . -type f ! -name MANIFEST.sha256 | sort | xargs sha256sum > MANIFEST.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST.sha256) files in $(HANDOFF)"

handoff-views: $(HANDOFF)/qbox_chip.gds $(HANDOFF)/qbox_chip.def $(CHIP_VIEWS) $(HANDOFF_SPEF) \
               $(HANDOFF_SDC) $(HANDOFF_LIBS) $(HANDOFF_PHY) $(HANDOFF)/README

$(HANDOFF)/qbox_chip.gds: $(SEALED_GDS)
	cp $< $@

$(HANDOFF)/qbox_chip.def: $(FLOW_RESULTS)/6_final.def
	cp $< $@

# Abstract, netlists and the pad-to-lead list from the final database, then
# the list against the lead table of the Lockyer-QBOX specification
$(CHIP_VIEWS): $(FINAL_ODB)
	VIEWS_ODB=$(FINAL_ODB) VIEWS_OUT=$(HANDOFF) VIEWS_LIBS="$(LIBS_typ_1p20V_25C)" \
	  openroad -no_init -no_splash -threads 1 -exit scripts/handoff/chip_views.tcl \
	  > $(HANDOFF_WORK)/chip_views.log 2>&1 || { tail -20 $(HANDOFF_WORK)/chip_views.log; exit 1; }
	@grep '^chip_views:' $(HANDOFF_WORK)/chip_views.log
	$(PYTHON_EXE) scripts/handoff/check_leads.py $(HANDOFF)/qbox_chip_leads.csv --table doc/specification.rst \
	  | tee $(HANDOFF_WORK)/check_leads.log; exit $${PIPESTATUS[0]}
	touch $@

# The flow's extraction of the final database is the typical corner
$(HANDOFF)/qbox_chip_%.spef: $(FLOW_RESULTS)/6_final.spef
	$(PYTHON_EXE) scripts/handoff/scale_spef.py $< --cap-scale $(CAP_$*) -o $@

$(HANDOFF)/qbox_chip_%.sdc: constraints/qbox_%.sdc constraints/qbox_common.tcl
	$(PYTHON_EXE) scripts/handoff/inline_sdc.py $< -o $@

# The models are written from constraints without set_driving_cell, so that
# the board's own driver applies where they are used
$(HANDOFF_WORK)/qbox_chip_%_model.sdc: constraints/qbox_%.sdc constraints/qbox_common.tcl
	$(PYTHON_EXE) scripts/handoff/inline_sdc.py $< -o $@ --drop set_driving_cell

define timing_model
$(HANDOFF)/qbox_chip_$(1)_$(2).lib: $(HANDOFF)/qbox_chip_$(2).spef $(HANDOFF_WORK)/qbox_chip_$(1)_model.sdc
	MODEL_ODB=$(FINAL_ODB) MODEL_SPEF=$(HANDOFF)/qbox_chip_$(2).spef \
	  MODEL_SDC=$(HANDOFF_WORK)/qbox_chip_$(1)_model.sdc MODEL_LIBS="$(LIBS_$(2))" \
	  MODEL_NAME=qbox_chip_$(1)_$(2) MODEL_LIB=$$@ \
	  openroad -no_init -no_splash -threads 1 -exit scripts/handoff/timing_model.tcl \
	  > $(HANDOFF_WORK)/model_$(1)_$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/model_$(1)_$(2).log; exit 1; }
	@grep '^timing_model:' $(HANDOFF_WORK)/model_$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call timing_model,$(mode),$(corner)))))

$(HANDOFF)/phy/phy_1000bx%: views/phy_1000bx%
	cp $< $@

$(HANDOFF)/phy/phy_1000bx_model.sv: tb/phy_1000bx_model.sv
	cp $< $@

$(HANDOFF)/phy/phy_1000bx.gds: $(PHY_GDS)
	cp $< $@

$(HANDOFF)/README: scripts/handoff/README.txt
	{ cat $<; echo; echo "Built from   $(FLOW_RESULTS)"; \
	  echo "Commit       $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . || echo ', with changes not committed')"; } > $@

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# Each view is read once by the tool that will use it. This shows that the
# views load and time, and is no sign-off check.
HANDOFF_PINS = $$(cut -d, -f3 $(HANDOFF)/qbox_chip_leads.csv | tail -n +2 | grep -vx unused | sort -u | wc -l)

handoff-readback:
	@for corner in $(HANDOFF_CORNERS); do \
	  READBACK_LIB=$(HANDOFF)/qbox_chip_func_$$corner.lib READBACK_WORK=$(HANDOFF_WORK) \
	    sta -no_splash -exit scripts/handoff/readback_model.tcl > $(HANDOFF_WORK)/readback_model_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/readback_model_$$corner.log; exit 1; }; \
	  grep -E '^readback:|slack \(' $(HANDOFF_WORK)/readback_model_$$corner.log; \
	done
	@READBACK_TECH_LEF=$(TECH_LEF) READBACK_LEF=$(HANDOFF)/qbox_chip.lef READBACK_PINS=$(HANDOFF_PINS) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/handoff/readback_lef.tcl > $(HANDOFF_WORK)/readback_lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/readback_lef.log; exit 1; }
	@grep '^readback:' $(HANDOFF_WORK)/readback_lef.log
	@READBACK_LIBS="$(LIBS_slow_1p08V_125C)" READBACK_NETLIST=$(HANDOFF)/qbox_chip.v \
	  READBACK_SPEF=$(HANDOFF)/qbox_chip_slow_1p08V_125C.spef READBACK_SDC=$(HANDOFF)/qbox_chip_func.sdc \
	  sta -no_splash -exit scripts/handoff/readback_netlist.tcl > $(HANDOFF_WORK)/readback_netlist.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/readback_netlist.log; exit 1; }
	@grep -E '^readback:|^worst slack|unannotated' $(HANDOFF_WORK)/readback_netlist.log

# ============================================================================
# handoff.mk
# Hand-off views of the finished chip
# ============================================================================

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


# ============================================================================
# config.mk
# ORFS settings of the flat chip qbox_chip
# ============================================================================

export DESIGN_NAME  = qbox_chip
export PLATFORM     = ihp-sg13g2
export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export PDK_ROOT    ?= /opt/pdk

KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_IO   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
SRAMS    = RM_IHPSG13_1P_256x64_c2_bm_bist \
           RM_IHPSG13_1P_256x16_c2_bm_bist \
           RM_IHPSG13_1P_512x64_c2_bm_bist
PADS     = In Out4mA Out16mA Out30mA TriOut4mA TriOut16mA TriOut30mA \
           InOut4mA InOut16mA InOut30mA Analog Vdd Vss IOVdd IOVss

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

ifeq ($(origin VERILOG_FILES),undefined)
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
endif
export SDC_FILE      ?= $(PROJECT_DIR)/constraints/qbox_func.sdc

# ----------------------------------------------------------------------------
# Views: kit SRAMs, kit pads, project PHY
# ----------------------------------------------------------------------------

# The platform's own pad Liberty lacks sg13g2_IOPadAnalog, so the kit's is
# read instead, with the platform's pad LEF, GDS and bond pad.
export LOAD_ADDITIONAL_FILES = 0

export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(KIT_SRAM)/lef/$(m).lef) \
                         $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                         $(PROJECT_DIR)/views/phy_1000bx.lef
# The PHY's GDS is an abstract made from its LEF (scripts/gen_phy_gds.py),
# written beside the flow's work folder (flow/flow.mk)
export ADDITIONAL_GDS  = $(foreach m,$(SRAMS),$(KIT_SRAM)/gds/$(m).gds) \
                         $(PLATFORM_DIR)/gds/sg13g2_io.gds \
                         $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                         $(abspath $(WORK_HOME)/../gds/phy_1000bx.gds)

export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(KIT_SRAM)/lib/$(m)_slow_1p08V_125C.lib) \
                              $(KIT_IO)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                              $(PROJECT_DIR)/views/phy_1000bx_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(KIT_SRAM)/lib/$(m)_fast_1p32V_m55C.lib) \
                              $(KIT_IO)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                              $(PROJECT_DIR)/views/phy_1000bx_fast.lib
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(KIT_SRAM)/lib/$(m)_typ_1p20V_25C.lib) \
                              $(KIT_IO)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                              $(PROJECT_DIR)/views/phy_1000bx_typ.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)

export CORNERS = slow fast

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND   = slang
export SYNTH_HIER_SEPARATOR = /
export SYNTH_BLACKBOXES     = phy_1000bx
export ABC_AREA             = 1
export REMOVE_ABC_BUFFERS   = 1
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_keep.tcl

# Pads are instantiated by name only. Left usable, ABC takes input pads as
# buffers, which the placer then cannot legalize.
export DONT_USE_CELLS       = $(addprefix sg13g2_IOPad,$(PADS))

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The core is sized for 53% starting utilization: 1.78 mm2 of placed cells
# after scan replacement and 1.57 mm2 of SRAMs and PHYs need 6.33 mm2, a
# 2520 um square. Each side adds a 40 um gap for the core ring, a 180 um pad
# cell, a 70 um bond pad and the 70 um seal-ring offset, so the die is
# 3240 um, above the 2240 um that the pad ring alone needs.
export DIE_AREA  = 0 0 3240 3240
export CORE_AREA = 360 360 2880 2880

export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/pads.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export TAPCELL_TCL         = $(PROJECT_DIR)/flow/rows.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl
export MAKE_TRACKS         = $(PROJECT_DIR)/flow/tracks.tcl

export MACRO_PLACE_HALO    = 40 40
export DONT_BUFFER_PORTS   = 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Scan-replaced flops: timing-driven placement stays off on this platform
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_DIR)/flow/place.tcl

# Cells fill about 46% of the rows left between the macros. At the
# platform's 0.65 they gathered in the middle of the core, 300 um and more
# from the SRAM pins, so the target is held near the real fill.
export PLACE_DENSITY          = 0.55

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The trunk and H-tree of clk_core are drawn by the hook, which also names
# the nets that the tree builder may buffer (CTS_ARGS).
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/post_cts.tcl
export QBOX_FUNC_SDC          = $(PROJECT_DIR)/constraints/qbox_func.sdc

# Setup and hold margins over the corner-scaled estimates (flow/parasitics.tcl).
# With 0.05 ns of hold margin, r11 still missed hold by up to 0.047 ns at
# the egress SRAM data pins after routing.
export SETUP_SLACK_MARGIN     = 0.1
export HOLD_SLACK_MARGIN      = 0.1
export TNS_END_PERCENT        = 100

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# TopMetal1 and TopMetal2 carry power only
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Layer capacity is set just before global routing, so that the placer
# keeps the platform's figures.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/pre_grt.tcl

# On r17 the global router's 30 congestion rounds (the flow's default) left
# 6 gcells over capacity by one, all on Metal2 inside the top of a PHY
# keep-out, where two nets on each side (wire and slew buffers of repair_design
# just above and below the keep-out) cross from the rows on one side of the
# PHY to the other; r16's global route had needed 18 rounds. The router gets
# 100 rounds, and what it leaves goes to the detailed router, whose
# violations the route stage and the sign-off's drc count.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -allow_congestion -verbose

# Timing is repaired after the tree against placement parasitics, and the
# design and timing once more against global-route parasitics. r09 and r10
# left the global-route round out, and on r10 drive-1 gates on long routed
# nets missed setup by up to 1.3 ns (a sg13g2_nor3_1 at 187 fF and 3.6 ns of
# slew), which the placement estimate had put lower. ORFS's own round
# (SKIP_INCREMENTAL_REPAIR = 0) ran setup and hold in one call and stalled in
# its hold step on r14, so the round is the hook's, setup before hold.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(PROJECT_DIR)/flow/grt_repair.tcl

# Rebuffer chain links (flow/rebuffer.tcl) go after the setup repair at
# global route and at the start of the timing ECO wherever the net left
# behind spans no more than this (Manhattan, um). On r21's routed database
# 85 links met it at 30 um, 89 at 60 um and 93 at 100 um; removing the 93
# read the same worst slack and TNS (-0.09 and -0.31 ns, from -0.17 and
# -0.83 ns, placement estimate for the merged nets) as removing the 70 whose
# driver and load both lay within 30 um of the link. The ECO's setup repair
# comes after both and can size up a cell that now drives a longer net.
export QBOX_CHAIN_SPAN_UM = 100

# Antenna diodes go in after global routing (up to three rounds, in
# flow/grt_repair.tcl after its timing repair) and after detailed routing
# (up to two, since every round there reroutes the chip).
# One round each left 5 nets over the ratio on r09, these rounds 1 on r10.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export QBOX_ANTENNA_ITER_GRT        = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
# The first round after global routing and after each ECO step's detailed
# routing repairs to the LEF's cumulative ratio less this margin (percent,
# flow/antenna_margin.tcl): the kit's deck reads some gates' areas from the
# GDS smaller than their LEF areas, so an exact repair leaves no margin.
export QBOX_ANTENNA_MARGIN          = 10
# Nets that a repair may set dont_touch when it stops on one whose global
# route it cannot read (RSZ-0074, flow/rsz_retry.tcl), in one command
export QBOX_RSZ_RETRIES             = 5
# The SRAM outputs' capacitance limit (fF), which the sign-off holds them
# to; the SRAM views give it in farads in a pF library (flow/cap_drivers.tcl)
export QBOX_SRAM_OUT_CAP_FF         = 64
# Diodes beside every SRAM and PHY pin and every cell input that they drive
# (flow/macro_diodes.tcl): within this distance of a block pin (the rows
# stop MACRO_PLACE_HALO from each block) or of a load cell
export QBOX_DIODE_HALO_UM  = 40
export QBOX_DIODE_BLOCK_UM = 80
export QBOX_DIODE_GATE_UM  = 30
# The ten SRAMs and two PHYs
export QBOX_DIODE_BLOCKS   = 12
# The serial lanes, drawn at the floorplan as special wires, become their
# nets' routed wiring once detailed routing is done (flow/lanes.tcl)
export PRE_FILLCELL_TCL = $(PROJECT_DIR)/flow/lanes.tcl

# Plain fill only: the kit's decap cells break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The stock metrics take minutes a stage at this size; the hooks print the
# slack that the run records use.
export SKIP_REPORT_METRICS = 1

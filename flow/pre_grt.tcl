# ============================================================================
# pre_grt.tcl
# Before global routing: nets across a PHY, then layer capacity
# ============================================================================

# The shift-mode repair after the tree adds hold buffers, so nets across a
# PHY are looked for once more (flow/phy_shadow.tcl).
source $::env(PROJECT_DIR)/flow/phy_shadow.tcl
::qbox_phy_shadow_legal grt

source $::env(PROJECT_DIR)/flow/fastroute.tcl

# ============================================================================
# readback_netlist.tcl
# Final netlist and SPEF loaded together
# ============================================================================

# Run as: sta -exit scripts/handoff/readback_netlist.tcl, with READBACK_LIBS,
# READBACK_NETLIST, READBACK_SPEF and READBACK_SDC set.

foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design qbox_chip
read_spef $::env(READBACK_SPEF)

set ::clock_tree_built 1
read_sdc $::env(READBACK_SDC)

report_parasitic_annotation
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "readback: [file tail $::env(READBACK_NETLIST)] with [file tail $::env(READBACK_SPEF)]"

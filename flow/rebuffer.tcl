# ============================================================================
# rebuffer.tcl
# Removal of chained rebuffer cells after timing repair
# ============================================================================

# repair_timing can string dozens of single-fanout rebuffer cells along a
# side path and then give up on it; the r06 placement and the r09 tree
# repair left such chains of up to 35 cells (4 ns). A rebuffer cell that
# drives one load and is driven by another rebuffer cell is such a link.

proc ::rebuffer_chains {} {
  set block [ord::get_db_block]
  set chain {}
  foreach inst [$block getInsts] {
    if { ![string match rebuffer* [$inst getName]] } {
      continue
    }
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if { $input == "NULL" || $output == "NULL" } {
      continue
    }
    set driver [$input getFirstOutput]
    set loads [llength [$output getITerms]]
    if { $loads != 2 || $driver == "NULL" } {
      continue
    }
    if { [string match rebuffer* [[$driver getInst] getName]] } {
      lappend chain [$inst getName]
    }
  }
  return $chain
}

# remove_buffers with no argument, or one that matches nothing, strips every
# buffer, the clock tree too: it is called only with a non-empty list of
# matched cells.
proc ::remove_rebuffer_chains { label } {
  set chain [::rebuffer_chains]
  set cells [get_cells -quiet $chain]
  puts "$label removes [llength $cells] chained rebuffer cells"
  if { [llength $chain] > 0 && [llength $cells] == [llength $chain] } {
    remove_buffers {*}$cells
  } elseif { [llength $chain] > 0 } {
    utl::error FLW 70 "$label: [llength $chain] chained rebuffer cells found, [llength $cells] matched"
  }
}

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

# The links of rebuffer chains that add a cell's delay and no reach: each
# chain is walked from its first cell, and a link goes when the cell before
# it that stays (the anchor) lies within max_um of the link's load
# (Manhattan, origin to origin), so that no net left behind spans more than
# max_um. A chain that repeats a long wire keeps a cell every max_um.
proc ::rebuffer_single_load { inst } {
  set load "NULL"
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      set load [$iterm getInst]
    }
  }
  return $load
}

proc ::rebuffer_chains_near { max_um } {
  set block [ord::get_db_block]
  set max_dbu [expr {round($max_um * [$block getDbUnitsPerMicron])}]
  set links [dict create]
  foreach name [::rebuffer_chains] {
    dict set links $name 1
  }
  set near {}
  dict for {name _} $links {
    set inst [$block findInst $name]
    set head [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
    if { [dict exists $links [$head getName]] } {
      continue
    }
    # inst is the first link after a cell that stays
    lassign [$head getLocation] ax ay
    set cell $inst
    while { 1 } {
      set load [::rebuffer_single_load $cell]
      if { $load eq "NULL" } {
        break
      }
      lassign [$load getLocation] lx ly
      if { abs($lx - $ax) + abs($ly - $ay) <= $max_dbu } {
        lappend near [$cell getName]
      } else {
        lassign [$cell getLocation] ax ay
      }
      if { ![dict exists $links [$load getName]] } {
        break
      }
      set cell $load
    }
  }
  return $near
}

proc ::remove_rebuffer_chains_near { label max_um } {
  set chain [::rebuffer_chains_near $max_um]
  set cells [get_cells -quiet $chain]
  puts "$label removes [llength $cells] chained rebuffer cells (no net left over $max_um um)"
  if { [llength $chain] > 0 && [llength $cells] == [llength $chain] } {
    remove_buffers {*}$cells
  } elseif { [llength $chain] > 0 } {
    utl::error FLW 71 "$label: [llength $chain] chained rebuffer cells found, [llength $cells] matched"
  }
  return [llength $cells]
}

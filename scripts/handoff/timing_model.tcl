# ============================================================================
# timing_model.tcl
# Liberty timing model of the chip at one corner and mode
# ============================================================================

# Run as: openroad -no_init -exit scripts/handoff/timing_model.tcl, with
# MODEL_ODB, MODEL_SPEF, MODEL_SDC, MODEL_LIBS, MODEL_NAME and MODEL_LIB set.
# Each session loads one corner only, so that the model cannot take the
# delays of another corner.

foreach name {MODEL_ODB MODEL_SPEF MODEL_SDC MODEL_LIBS MODEL_NAME MODEL_LIB} {
  if { ![info exists ::env($name)] } {
    puts "timing_model: $name is not set"
    exit 1
  }
}

if { [catch {

  # Libraries and layout
  foreach lib $::env(MODEL_LIBS) {
    read_liberty $lib
  }
  read_db $::env(MODEL_ODB)
  read_spef $::env(MODEL_SPEF)

  # Constraints with propagated clocks
  set ::clock_tree_built 1
  read_sdc $::env(MODEL_SDC)

  report_parasitic_annotation
  report_checks -path_delay max -group_path_count 1 -format end
  report_checks -path_delay min -group_path_count 1 -format end

  write_timing_model -library_name $::env(MODEL_NAME) -cell_name qbox_chip $::env(MODEL_LIB)

} error] } {
  puts "timing_model: $error"
  exit 1
}

puts "timing_model: $::env(MODEL_LIB)"

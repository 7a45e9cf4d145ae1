# ============================================================================
# readback_model.tcl
# SPI paths timed against the chip's Liberty model
# ============================================================================

# Run as: sta -exit scripts/handoff/readback_model.tcl, with READBACK_LIB
# (the chip's func-mode model) and READBACK_WORK (scratch folder) set.

read_liberty $::env(READBACK_LIB)

# Board with the chip as its only part
set board [file join $::env(READBACK_WORK) qbox_board.v]
set out [open $board w]
puts $out "module qbox_board (input sck, input csn, input mosi, output miso);"
puts $out "  qbox_chip u_chip (.spi_sck(sck), .spi_csn(csn), .spi_mosi(mosi), .spi_miso(miso));"
puts $out "endmodule"
close $out
read_verilog $board
link_design qbox_board

# Host in mode 0 at 10 MHz, 10 pF on spi_miso
create_clock -name host_sck -period 100.0 [get_ports sck]
# The model's arcs count from its clock pin. With an ideal clock the timer
# takes the model's clock tree path off each arc, so the clock is propagated.
set_propagated_clock [all_clocks]
set_input_delay -clock host_sck -clock_fall -max 40.0 [get_ports {csn mosi}]
set_input_delay -clock host_sck -clock_fall -min 0.0 [get_ports {csn mosi}]
set_output_delay -clock host_sck -max 35.0 [get_ports miso]
set_output_delay -clock host_sck -min 0.0 [get_ports miso]
set_load 10.0 [get_ports miso]

foreach {from to} {mosi {} {} miso} {
  set arguments {}
  if { $from ne "" } {
    lappend arguments -from [get_ports $from]
  }
  if { $to ne "" } {
    lappend arguments -to [get_ports $to]
  }
  foreach delay {max min} {
    if { [llength [find_timing_paths {*}$arguments -path_delay $delay]] == 0 } {
      puts "readback: no $delay path [string trim "from $from to $to"] in the model"
      exit 1
    }
    report_checks {*}$arguments -path_delay $delay -fields {slew cap} -digits 3
  }
}
puts "readback: model [file tail $::env(READBACK_LIB)] times spi_mosi and spi_miso"

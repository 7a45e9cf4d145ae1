# ============================================================================
# qbox_chip.toml
# Sign-off configuration of the flat chip
# ============================================================================

include = "signoff/qbox_chip.limits.toml"
design  = "design.json"
patience = 4

# A kept copy of a run's results is judged with -D results=FOLDER
[vars]
results = "build/flow/results/ihp-sg13g2/qbox_chip/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final_sealed.gds"

# Pad cells by corner
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
[[corner]]
name      = "typ_1p20V_25C"
extra_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/qbox_func.sdc"]
[[mode]]
name = "shift"
sdc  = ["constraints/qbox_shift.sdc"]

# Macros
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[[macro]]
name  = "phy_1000bx"
lef   = "views/phy_1000bx.lef"
lib   = { slow = "views/phy_1000bx_slow.lib", typical = "views/phy_1000bx_typ.lib", fast = "views/phy_1000bx_fast.lib" }
model = ["tb/phy_1000bx_model.sv"]

# Analog ports, output pads and port electrical settings

[[timing.analog_port]]
name   = ["phy1_tx0p", "phy1_tx0n", "phy1_rx0p", "phy1_rx0n", "phy1_tx1p", "phy1_tx1n", "phy1_rx1p", "phy1_rx1n", "phy2_tx0p", "phy2_tx0n", "phy2_rx0p", "phy2_rx0n", "phy2_tx1p", "phy2_tx1n", "phy2_rx1p", "phy2_rx1n"]
reason = "Serial lanes: they join the PHY's lane pins through sg13g2_IOPadAnalog and carry no digital timing (the analog supply ports are on the PHY's supply nets)"

[[timing.macro_pin]]
name   = ["u_pad_spi_miso/pad", "u_pad_scan_out0/pad", "u_pad_scan_out1/pad", "u_pad_scan_out2/pad", "u_pad_scan_out3/pad", "u_pad_sts0/pad", "u_pad_sts1/pad", "u_pad_sts2/pad", "u_pad_sts3/pad", "u_pad_sts4/pad"]
reason = "The 10 pF board load lies above the output pad's Liberty max_capacitance (2.6 pF at the slow corner) but inside its delay tables (up to 30 pF)"

[[timing.port]]
name    = "rst_n"
driver  = "sg13g2_buf_4"

[[timing.port]]
name    = "phy*_refclk"
driver  = "sg13g2_buf_4"

[[timing.port]]
name    = "spi_sck"
driver  = "sg13g2_buf_4"

[[timing.port]]
name    = "scan_clk"
driver  = "sg13g2_buf_4"

[[timing.port]]
name    = "spi_csn"
modes   = ["shift"]
driver  = "sg13g2_buf_4"

[[timing.port]]
name    = "spi_mosi"
modes   = ["shift"]
driver  = "sg13g2_buf_4"

[[timing.port]]
name    = "sts*"
load_ff = 10000

[[timing.port]]
name    = "spi_miso"
modes   = ["shift"]
load_ff = 10000

[[timing.port]]
name    = "scan_in*"
modes   = ["func"]
driver  = "sg13g2_buf_4"

[[timing.port]]
name    = "scan_out*"
modes   = ["func"]
load_ff = 10000

# Clock-domain crossings (Lockyer-QBOX specification, sections 8 Clocks and
# 9 Resets). Names follow the sign-off's dotted hierarchy.
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.g_port[*].u_rx.u_fifo.wr_gray", "u_core.g_port[*].u_rx.u_fifo.rd_gray",
          "u_core.g_port[*].u_tx.u_fifo.wr_gray", "u_core.g_port[*].u_tx.u_fifo.rd_gray",
          "u_core.g_port[*].u_rx.u_fifo.wr_bin", "u_core.g_port[*].u_rx.u_fifo.rd_bin",
          "u_core.g_port[*].u_tx.u_fifo.wr_bin", "u_core.g_port[*].u_tx.u_fifo.rd_bin"]
reason = "Gray-coded FIFO pointers, one bit into each two-stage qbox_sync; synthesis merges each Gray pointer's top bit with the binary pointer's equal top bit, so that bit leaves the binary register"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.g_port[*].u_rx.u_fifo.rd_need", "u_core.g_port[*].u_rx.u_fifo.rd_ack", "u_core.g_port[*].u_rx.u_fifo.wr_request",
          "u_core.g_port[*].u_tx.u_fifo.rd_need", "u_core.g_port[*].u_tx.u_fifo.rd_ack", "u_core.g_port[*].u_tx.u_fifo.wr_request",
          "u_core.u_spi.request_toggle"]
reason = "Level handshakes of the FIFO restart and the SPI request toggle, each a single register into a two-stage qbox_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_core.g_port[*].u_rx.u_fifo.storage", "u_core.g_port[*].u_tx.u_fifo.storage"]
reason = "FIFO words, read through a select from the read pointer, which moves only once the synchronised Gray write pointer shows the word written"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.command_addr", "u_core.u_spi.command_read", "u_core.u_spi.write_data"]
to     = ["u_core.u_spi.bus_addr", "u_core.u_spi.bus_write", "u_core.u_spi.bus_wdata"]
reason = "SPI command and write data, held from bit 8 (read) or bit 40 (write) and taken into the core domain when the synchronised request toggle changes"

[[crossing]]
scheme = "other"
from   = ["u_core.u_regs.bus_rdata"]
to     = ["u_core.u_spi.shift"]
reason = "Read data: the core returns it 3 to 5 core cycles (at most 42 ns) after bit 8 and holds it; the SPI side loads it at bit 16, 8 spi_sck periods (800 ns at the fastest clock) later, on its own bit count; the bench reads registers over SPI at the fastest spi_sck"

[[crossing]]
scheme = "other"
from   = ["u_core.u_clkrst.u_core_reset.synced"]
to     = ["u_core.u_spi.command_addr", "u_core.u_spi.command_read", "u_core.u_spi.request_toggle", "u_core.u_spi.write_data"]
reason = "The core reset clears the SPI's held command and data, which must outlive the chip select; their inputs equal their reset values until bit 8 of the first transfer, so an spi_sck edge near the reset's release leaves them unchanged"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi.bit_count", "u_core.u_spi.shift", "u_core.u_spi.spi_miso"]
modes  = ["func"]
reason = "The SPI shift logic is reset by rst_n low or spi_csn high straight from the pads, with no synchroniser (interface specification, section 5.2); spi_sck runs only while spi_csn is low, and in mode 0 its first rising edge comes half a period after spi_csn falls, so no spi_sck edge meets the release"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "u_core.u_clkrst.port_run"]
modes  = ["func"]
reason = "The chip reset and each port's run request reach only the two-stage reset synchronisers of qbox_clkrst"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronisers, so rst_n reaches every register directly; the tester holds rst_n steady while scan_clk runs"

[[crossing]]
scheme = "other"
from   = ["spi_mosi"]
modes  = ["shift"]
reason = "The SPI is not used in the shift mode: the host keeps spi_csn high and spi_mosi steady while scan_clk runs, as the shift-mode constraints state"

# Scan lockup latches
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "Lockup latches (sg13g2_dllrq_1, reset tied high) between chain segments of different clocks; transparent while their clock is low, so a shifted bit is held for half a cycle"

# Power: each PHY analog rail is fed at the via stacks beside its two pads.
# The core rails are fed on the core ring opposite the centre of each of the
# eight VDD and eight VSS pads (ring centre lines: VDD on TopMetal1 at x 335.5
# and 2904.5 um, on TopMetal2 at y 338.38 and 2901.08 um; VSS at 350.5,
# 2889.5, 353.38 and 2886.08 um); the pad cells and their stubs to the ring
# are left out of the drop.
[power]
sources.VDD = [["TopMetal1", 335.5, 2470.0], ["TopMetal1", 335.5, 970.0], ["TopMetal2", 1470.0, 338.38],
               ["TopMetal1", 2904.5, 970.0], ["TopMetal1", 2904.5, 2470.0], ["TopMetal2", 2470.0, 2901.08],
               ["TopMetal2", 1770.0, 2901.08], ["TopMetal2", 970.0, 2901.08]]
sources.VSS = [["TopMetal1", 350.5, 2370.0], ["TopMetal1", 350.5, 870.0], ["TopMetal2", 1570.0, 353.38],
               ["TopMetal1", 2889.5, 870.0], ["TopMetal1", 2889.5, 2370.0], ["TopMetal2", 2370.0, 2886.08],
               ["TopMetal2", 1670.0, 2886.08], ["TopMetal2", 870.0, 2886.08]]
sources.PHY1_AVDD = [["TopMetal2", 324.25, 1368.49], ["TopMetal2", 324.25, 1968.49]]
sources.PHY1_AVSS = [["TopMetal2", 324.25, 1068.49], ["TopMetal2", 324.25, 2268.49]]
sources.PHY2_AVDD = [["TopMetal2", 2915.75, 1368.49], ["TopMetal2", 2915.75, 1968.49]]
sources.PHY2_AVSS = [["TopMetal2", 2915.75, 1068.49], ["TopMetal2", 2915.75, 2268.49]]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the physical flow"

# Coverage exclusions
# qbox_clkrst asserts a port's receive, core and transmit resets together from
# one request, and shift mode takes them all from rst_n, so neither side of a
# crossing FIFO is ever reset alone. The restart paths below serve that case.
[[coverage.exclude]]
module = "qbox_afifo"
text   = ["end else if (need_sync) begin"]
reason = "A reader-side restart request while the writer runs needs the reader reset alone, which qbox_clkrst never does"

[[coverage.exclude]]
module = "qbox_rx"
text   = ["end else if (flush_end) begin"]
reason = "A flush inside an open frame needs the receive side of the crossing FIFO reset alone, which qbox_clkrst never does"

[[coverage.exclude]]
module = "qbox_tx"
text   = ["if (rd_flush || !rd_valid) begin", "if (rd_flush) begin", "if (rd_valid && !rd_sof) begin"]
reason = "A flush while a frame is sent needs the core side of the transmit FIFO reset alone, which qbox_clkrst never does; the preamble holds its first word, so it cannot run dry, and only a flush leaves a word without sof at the head"

# Kit decks
# The kit's extra rules (its maximal deck: wells, implants, contacts, latch-up)
# are left out, as the release bar leaves them out for a design of over
# 10,000 cells; drc then runs the kit's main deck and its density rules.
# On the r10 GDS the extra deck's partition of general rules ran flat on one
# thread for over 2 h 20 min without finishing, while its latch-up and metal
# partitions found nothing; a whole run did not end within a working session.
[decks]
extra_rules = false

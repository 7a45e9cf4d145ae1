kind = "block"
kit  = "ihp-sg13g2"
cells = 162000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk_rx*"
modes          = ["func"]
period_ns      = 7.999
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk_tx*"
modes          = ["func"]
period_ns      = 7.999
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk_ref*"
modes          = ["func"]
period_ns      = 39.996
uncertainty_ns = [0.05, 0.25]
optional       = true

[[timing.clock]]
name           = "clk_spi"
modes          = ["func"]
period_ns      = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk_scan"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name      = "spi_csn"
modes     = ["func"]
input_ns  = [0.0, 40.0]
driver    = "sg13g2_buf_4"
load_ff   = 10000
against   = "pin"

[[timing.port]]
name      = "spi_mosi"
modes     = ["func"]
input_ns  = [0.0, 40.0]
driver    = "sg13g2_buf_4"
load_ff   = 10000
against   = "pin"

[[timing.port]]
name      = "spi_miso"
modes     = ["func"]
output_ns = [0.0, 35.0]
load_ff   = 10000
against   = "pin"

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10000
against   = "pin"

[[timing.port]]
name      = "scan_en"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10000
against   = "pin"

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 10.0]
load_ff   = 10000
against   = "pin"

[[goal]]
figure = "bench_line_rate_pct"
min    = 100.0

[[goal]]
figure = "bench_max_cross_latency_cycles"
max    = 12

[[goal]]
figure = "die_area_um2"
max    = 10497600

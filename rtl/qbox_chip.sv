// ============================================================================
// qbox_chip.sv
// Chip top: pad ring, PHY macros and core
// ============================================================================

module qbox_chip (
  // Ring 1 PHY, west
  inout  wire       phy1_tx0p,
  inout  wire       phy1_tx0n,
  inout  wire       phy1_rx0p,
  inout  wire       phy1_rx0n,
  inout  wire       phy1_tx1p,
  inout  wire       phy1_tx1n,
  inout  wire       phy1_rx1p,
  inout  wire       phy1_rx1n,
  input  wire       phy1_refclk,

  // Ring 2 PHY, east
  inout  wire       phy2_tx0p,
  inout  wire       phy2_tx0n,
  inout  wire       phy2_rx0p,
  inout  wire       phy2_rx0n,
  inout  wire       phy2_tx1p,
  inout  wire       phy2_tx1n,
  inout  wire       phy2_rx1p,
  inout  wire       phy2_rx1n,
  input  wire       phy2_refclk,

  // SPI and test, south
  input  wire       spi_sck,
  input  wire       spi_csn,
  input  wire       spi_mosi,
  output wire       spi_miso,
  input  wire       scan_clk,
  input  wire       scan_en,
  input  wire       test_mode,
  input  wire [3:0] scan_in,
  output wire [3:0] scan_out,

  // Reset and status, north
  input  wire       rst_n,
  output wire [4:0] sts
);

  // --------------------------------------------------------------------------
  // Core-side nets
  // --------------------------------------------------------------------------

  wire        refclk1;
  wire        refclk2;
  wire        spi_sck_c;
  wire        spi_csn_c;
  wire        spi_mosi_c;
  wire        spi_miso_c;
  wire        scan_clk_c;
  wire        scan_en_c;
  wire        test_mode_c;
  wire [3:0]  scan_in_c;
  wire [3:0]  scan_out_c;
  wire        rst_n_c;
  wire [4:0]  sts_c;

  wire        phy1_clk_core;
  wire [1:0]  phy_tx_clk;
  wire [3:0]  rx_clk;
  wire [31:0] rx_d;
  wire [3:0]  rx_dv;
  wire [3:0]  rx_er;
  wire [3:0]  rx_sync;
  wire [1:0]  tx_clk;
  wire [31:0] tx_d;
  wire [3:0]  tx_en;
  wire [3:0]  tx_er;
  wire        phy_hold;
  wire        phy2_clk_core_unused;

  // --------------------------------------------------------------------------
  // Digital input pads
  // --------------------------------------------------------------------------

  sg13g2_IOPadIn u_pad_phy1_refclk (
    .pad (phy1_refclk),
    .p2c (refclk1)
  );

  sg13g2_IOPadIn u_pad_phy2_refclk (
    .pad (phy2_refclk),
    .p2c (refclk2)
  );

  sg13g2_IOPadIn u_pad_spi_sck (
    .pad (spi_sck),
    .p2c (spi_sck_c)
  );

  sg13g2_IOPadIn u_pad_spi_csn (
    .pad (spi_csn),
    .p2c (spi_csn_c)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_c)
  );

  sg13g2_IOPadIn u_pad_scan_clk (
    .pad (scan_clk),
    .p2c (scan_clk_c)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_c)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_c)
  );

  sg13g2_IOPadIn u_pad_scan_in0 (
    .pad (scan_in[0]),
    .p2c (scan_in_c[0])
  );

  sg13g2_IOPadIn u_pad_scan_in1 (
    .pad (scan_in[1]),
    .p2c (scan_in_c[1])
  );

  sg13g2_IOPadIn u_pad_scan_in2 (
    .pad (scan_in[2]),
    .p2c (scan_in_c[2])
  );

  sg13g2_IOPadIn u_pad_scan_in3 (
    .pad (scan_in[3]),
    .p2c (scan_in_c[3])
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_c)
  );

  // --------------------------------------------------------------------------
  // Output pads
  // --------------------------------------------------------------------------

  sg13g2_IOPadOut30mA u_pad_spi_miso (
    .c2p (spi_miso_c),
    .pad (spi_miso)
  );

  sg13g2_IOPadOut30mA u_pad_scan_out0 (
    .c2p (scan_out_c[0]),
    .pad (scan_out[0])
  );

  sg13g2_IOPadOut30mA u_pad_scan_out1 (
    .c2p (scan_out_c[1]),
    .pad (scan_out[1])
  );

  sg13g2_IOPadOut30mA u_pad_scan_out2 (
    .c2p (scan_out_c[2]),
    .pad (scan_out[2])
  );

  sg13g2_IOPadOut30mA u_pad_scan_out3 (
    .c2p (scan_out_c[3]),
    .pad (scan_out[3])
  );

  sg13g2_IOPadOut30mA u_pad_sts0 (
    .c2p (sts_c[0]),
    .pad (sts[0])
  );

  sg13g2_IOPadOut30mA u_pad_sts1 (
    .c2p (sts_c[1]),
    .pad (sts[1])
  );

  sg13g2_IOPadOut30mA u_pad_sts2 (
    .c2p (sts_c[2]),
    .pad (sts[2])
  );

  sg13g2_IOPadOut30mA u_pad_sts3 (
    .c2p (sts_c[3]),
    .pad (sts[3])
  );

  sg13g2_IOPadOut30mA u_pad_sts4 (
    .c2p (sts_c[4]),
    .pad (sts[4])
  );

  // --------------------------------------------------------------------------
  // Analog pads: serial lanes and PHY analog supply
  // --------------------------------------------------------------------------

  sg13g2_IOPadAnalog u_pad_phy1_tx0p (
    .pad    (phy1_tx0p),
    .padres ()
  );

  sg13g2_IOPadAnalog u_pad_phy1_tx0n (
    .pad    (phy1_tx0n),
    .padres ()
  );

  sg13g2_IOPadAnalog u_pad_phy1_rx0p (
    .pad    (phy1_rx0p),
    .padres ()
  );

  sg13g2_IOPadAnalog u_pad_phy1_rx0n (
    .pad    (phy1_rx0n),
    .padres ()
  );

  sg13g2_IOPadAnalog u_pad_phy1_tx1p (
    .pad    (phy1_tx1p),
    .padres ()
  );

  sg13g2_IOPadAnalog u_pad_phy1_tx1n (
    .pad    (phy1_tx1n),
    .padres ()
  );

  sg13g2_IOPadAnalog u_pad_phy1_rx1p (
    .pad    (phy1_rx1p),
    .padres ()
  );

  sg13g2_IOPadAnalog u_pad_phy1_rx1n (
    .pad    (phy1_rx1n),
    .padres ()
  );

  // Analog supply pads of u_phy1. Like the core supply pads they have no
  // logic port: the layout joins each pad pin to the PHY's avdd or avss
  // supply net, and the supply is no signal of the netlist.
  (* keep *)
  sg13g2_IOPadAnalog u_pad_phy1_avdd0 (
    .pad    (),
    .padres ()
  );

  (* keep *)
  sg13g2_IOPadAnalog u_pad_phy1_avdd1 (
    .pad    (),
    .padres ()
  );

  (* keep *)
  sg13g2_IOPadAnalog u_pad_phy1_avss0 (
    .pad    (),
    .padres ()
  );

  (* keep *)
  sg13g2_IOPadAnalog u_pad_phy1_avss1 (
    .pad    (),
    .padres ()
  );

  sg13g2_IOPadAnalog u_pad_phy2_tx0p (
    .pad    (phy2_tx0p),
    .padres ()
  );

  sg13g2_IOPadAnalog u_pad_phy2_tx0n (
    .pad    (phy2_tx0n),
    .padres ()
  );

  sg13g2_IOPadAnalog u_pad_phy2_rx0p (
    .pad    (phy2_rx0p),
    .padres ()
  );

  sg13g2_IOPadAnalog u_pad_phy2_rx0n (
    .pad    (phy2_rx0n),
    .padres ()
  );

  sg13g2_IOPadAnalog u_pad_phy2_tx1p (
    .pad    (phy2_tx1p),
    .padres ()
  );

  sg13g2_IOPadAnalog u_pad_phy2_tx1n (
    .pad    (phy2_tx1n),
    .padres ()
  );

  sg13g2_IOPadAnalog u_pad_phy2_rx1p (
    .pad    (phy2_rx1p),
    .padres ()
  );

  sg13g2_IOPadAnalog u_pad_phy2_rx1n (
    .pad    (phy2_rx1n),
    .padres ()
  );

  // Analog supply pads of u_phy2, as for u_phy1
  (* keep *)
  sg13g2_IOPadAnalog u_pad_phy2_avdd0 (
    .pad    (),
    .padres ()
  );

  (* keep *)
  sg13g2_IOPadAnalog u_pad_phy2_avdd1 (
    .pad    (),
    .padres ()
  );

  (* keep *)
  sg13g2_IOPadAnalog u_pad_phy2_avss0 (
    .pad    (),
    .padres ()
  );

  (* keep *)
  sg13g2_IOPadAnalog u_pad_phy2_avss1 (
    .pad    (),
    .padres ()
  );

  // --------------------------------------------------------------------------
  // Supply pads
  // --------------------------------------------------------------------------

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_w1 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_w1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_e1 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_e1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n2 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();

  // --------------------------------------------------------------------------
  // PHY 1, west edge
  // --------------------------------------------------------------------------

  phy_1000bx u_phy1 (
    .lane0_txp  (phy1_tx0p),
    .lane0_txn  (phy1_tx0n),
    .lane0_rxp  (phy1_rx0p),
    .lane0_rxn  (phy1_rx0n),
    .lane1_txp  (phy1_tx1p),
    .lane1_txn  (phy1_tx1n),
    .lane1_rxp  (phy1_rx1p),
    .lane1_rxn  (phy1_rx1n),
    .refclk_i   (refclk1),
    .hold_i     (phy_hold),
    .clk_core_o (phy1_clk_core),
    .rx0_clk_o  (rx_clk[0]),
    .rx0_d_o    (rx_d[7:0]),
    .rx0_dv_o   (rx_dv[0]),
    .rx0_er_o   (rx_er[0]),
    .rx0_sync_o (rx_sync[0]),
    .rx1_clk_o  (rx_clk[1]),
    .rx1_d_o    (rx_d[15:8]),
    .rx1_dv_o   (rx_dv[1]),
    .rx1_er_o   (rx_er[1]),
    .rx1_sync_o (rx_sync[1]),
    .tx_clk_o   (phy_tx_clk[0]),
    .tx_clk_i   (tx_clk[0]),
    .tx0_d_i    (tx_d[7:0]),
    .tx0_en_i   (tx_en[0]),
    .tx0_er_i   (tx_er[0]),
    .tx1_d_i    (tx_d[15:8]),
    .tx1_en_i   (tx_en[1]),
    .tx1_er_i   (tx_er[1])
  );

  // --------------------------------------------------------------------------
  // PHY 2, east edge
  // --------------------------------------------------------------------------

  phy_1000bx u_phy2 (
    .lane0_txp  (phy2_tx0p),
    .lane0_txn  (phy2_tx0n),
    .lane0_rxp  (phy2_rx0p),
    .lane0_rxn  (phy2_rx0n),
    .lane1_txp  (phy2_tx1p),
    .lane1_txn  (phy2_tx1n),
    .lane1_rxp  (phy2_rx1p),
    .lane1_rxn  (phy2_rx1n),
    .refclk_i   (refclk2),
    .hold_i     (phy_hold),
    .clk_core_o (phy2_clk_core_unused),
    .rx0_clk_o  (rx_clk[2]),
    .rx0_d_o    (rx_d[23:16]),
    .rx0_dv_o   (rx_dv[2]),
    .rx0_er_o   (rx_er[2]),
    .rx0_sync_o (rx_sync[2]),
    .rx1_clk_o  (rx_clk[3]),
    .rx1_d_o    (rx_d[31:24]),
    .rx1_dv_o   (rx_dv[3]),
    .rx1_er_o   (rx_er[3]),
    .rx1_sync_o (rx_sync[3]),
    .tx_clk_o   (phy_tx_clk[1]),
    .tx_clk_i   (tx_clk[1]),
    .tx0_d_i    (tx_d[23:16]),
    .tx0_en_i   (tx_en[2]),
    .tx0_er_i   (tx_er[2]),
    .tx1_d_i    (tx_d[31:24]),
    .tx1_en_i   (tx_en[3]),
    .tx1_er_i   (tx_er[3])
  );

  // --------------------------------------------------------------------------
  // Core
  // --------------------------------------------------------------------------

  qbox_core u_core (
    .phy1_clk_core (phy1_clk_core),
    .phy_tx_clk    (phy_tx_clk),
    .rx_clk        (rx_clk),
    .rx_d          (rx_d),
    .rx_dv         (rx_dv),
    .rx_er         (rx_er),
    .rx_sync       (rx_sync),
    .tx_clk        (tx_clk),
    .tx_d          (tx_d),
    .tx_en         (tx_en),
    .tx_er         (tx_er),
    .phy_hold      (phy_hold),
    .spi_sck       (spi_sck_c),
    .spi_csn       (spi_csn_c),
    .spi_mosi      (spi_mosi_c),
    .spi_miso      (spi_miso_c),
    .scan_clk      (scan_clk_c),
    .scan_en       (scan_en_c),
    .test_mode     (test_mode_c),
    .scan_in       (scan_in_c),
    .scan_out      (scan_out_c),
    .rst_n         (rst_n_c),
    .sts           (sts_c)
  );

endmodule
